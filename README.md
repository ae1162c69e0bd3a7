# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Routed correlator tile](runs/acq_tile_route.png)

The design is **not signed off**, and Release 1.0 is not declared. The tile is:
r21, `make signoff` in a clean checkout of 43bc353 (`runs/records/r21-top-grid-and-leaves.rst`),
gave **SIGNOFF PASS acq_tile** with all 27 checks (+40.7 ps setup at SS, +9.9 ps
hold at FF, port skew 37.9 ps), and all seven of the project's own checks passed on
it, clock slew at every corner included. r24, `make signoff` in a clean checkout of
8bc0d95 with its chains now ending at the flops nearest their pins, gave SIGNOFF
PASS acq_tile again (+34.2 ps setup, +9.9 ps hold); its own checks run after the
top and had not run when the session ended. The top is not signed off. r21's top (the
same `make signoff`, with the commits that `runs/runs.rst` lists pulled in before
the stages that read them, its last stages and sign-off in the next session) gave
SIGNOFF FAIL, but DRC, LVS, levels, gate-level simulation and equivalence are clean
at the top now; it fails only on the pending rows that those checks made stale and
on the record, which still holds r08's figures. Its timing and skew misses came
from routing: the tree stage balanced every sink within 10 ps on estimated wires,
and the routed tree came 22 to 80 ps earlier than the estimate, sink by sink,
while the tiles' tree moved only 25 ps. The routed ECO now balances the sinks
again on the extracted routes (d1bc785); r23, that ECO on a copy of r21's route,
gave at sign-off (SIGNOFF FAIL) setup -13.6 ps at SS on 2 tap_data inputs and -34.3 ps on
scan_out[214], hold -0.4 ps at FF on one endpoint, port skew 97.3 ps at SS (17
of 1,622 over 50 ps, from r21's 259), clock-pin slew 106.3 ps at TT and one pin at
322 ps against the 320 ps slew limit (`runs/records/r23-routed-clock-balance.rst`).
Scan chains now end at the flop nearest their scan_out pin, and moved clock sinks
hang on their taps through repeaters; neither has been through a full run yet.
The mutants bar in
control logic (14 of 20) cannot be met at the top: the seven survivors change no
output under any legal input (`signoff/pending`). The RTL is frozen (`doc/plan.rst`,
section RTL freeze). Every known miss stands in `signoff/pending` with its figure
and cause.

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +40.7 ps; top -13.6 ps at sign-off (2 tap_data inputs), scan_out[214] -34.3 ps (r21: -25.0 ps on 85 endpoints, scan_out[214] -26.7 ps); flat -43.6 ps (r21) | r21, 43bc353; r23, d1bc785*; r21* |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | tile +9.9 ps at FF, +20.5 ps at SS; top -0.4 ps at FF at sign-off (1 endpoint; r21: +1.0 ps); flat -7.8 ps at SS, -5.4 ps at FF (r21; tap_data inputs, see `signoff/pending`) | r21; r23*; r21* |
| clock port skew | port registers within 50 ps of the mean | tile 37.9 ps (sign-off); top 97.3 ps at SS at sign-off (17 of 1,622 over 50 ps; u_gather.feed_data[176]), r21: 111.1 ps (259 over) | r21; r23*; r21* |
| clock pin slew | 60 ps at TT (sign-off), 80 ps at every corner (SDC) | tile 49.2 ps (sign-off); no pin over 80 ps at any corner, worst margin 4.0 ps at SS (`flow/checks/clock_slew.tcl`); top 106.3 ps at TT at sign-off (146 of 5,730 over 60 ps); r21: 79 pins over 80 ps at SS, worst 182.0 ps (an unbuffered tap wire) | r21, 43bc353; r23*; r21* |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, r12 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,375 synthesized, 35,074 routed, at SLOTS = 24 | r21 |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized; 43,586 routed in r21 (1,195 cells added by the routed ECO), 43,663 in r23 | r04; r21*; r23* |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20, 9,745.9 um2), 52.8% in the floorplan (held there, at most 53%), 54.9% routed | r21 |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 16.8% routed, top 6.6% | r21; r21* |
| scan chains | at most 300 flops, one clock each | tile 24 chains of 225 or 226; top 23 clk_core chains of 245 or 246 and one clk_cfg chain of 93 | r21; r08 |
| static IR drop | 1% in the tile, 2% at the top | tile 0.25%; top passes (fed at its 12 M9 pins, tiles' current not included) | r21; r21* |
| tile power | reported | 7.23 mW at TT from the workload | r21 |
| bit slices | every register within 1 um of its site | 2,016 registers, none moved, on the routed tile | r21 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | tile 28 and 14; top 13 of 20 in control logic (open, the seven survivors argued in `signoff/pending`) | r21; r21* |
| coverage | 90% of lines and branches | tile 100% lines, 99.0% branches; top 99.8% and 99.8% | r21; c2f08c2 |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS in `make signoff`; top SIGNOFF FAIL (drc, lvs and levels fail on stale pending rows only, record on r08's figures; slack, clocks, electrical and mutants open) | r21; r21*, r23* |

The tile's figures come from r21's `signoff run` in `make signoff` and the
project's own checks in the same run (four-state, scan shift, chains, bit
slices, SLVT, floorplan and clock slew all pass). The top's figures (r21*) come
from `signoff run`, `make flat-timing` and `make checks-kidwelly_acq` on r21's top,
from the same `make signoff` with the commits that `runs/runs.rst` lists pulled in
before the stages that read them, its last stages run in the next session
(`runs/records/r23-routed-clock-balance.rst`). r23* is d1bc785's routed ECO run on a
copy of r21's detailed route, with r21's tile, and its sign-off (same record).
`runs/runs.rst` lists every run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs (the test command), side by side within 15 threads, about 18 minutes |
| `make place-tile`, `make final-tile` | the tile through placement, or to its routed database and GDS, in `build/acq_tile/` |
| `make views-tile`, `make views-top` | a level's hand-off views in `build/views/LEVEL/`: GDS, LEF, netlist, SPEF, SDC per mode and Liberty at SS, TT and FF, each loaded once by its reader, with a manifest |
| `make final-top` | the top to its routed database and GDS, in `build/kidwelly_acq/` |
| `make -k signoff` | every level from the sources to GDS, `signoff run` on each, flat timing and the project's own checks; `-k` keeps a failing own check from stopping the other levels |
| `make checks-acq_tile`, `make checks-kidwelly_acq` | the project's own checks on a level's final layout |
| `make checks-selftest` | feeds each own check a bad input, and passes only if every one fails |
| `python3 model/acq_model.py tests/cases/*` | recomputes every test case with the reference model |
| `python3 model/gen_cases.py` | regenerates the test cases |

`build/` is best made a link to a scratch disk before the first run. Every stage
writes its database under `build/LEVEL/` and is redone when the content of its inputs
changes.

Tools needed: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 with NumPy, `jq`, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off.

## Documents

- `doc/plan.rst`: the specification's plan, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and reset behaviour
- `doc/integration.rst`: notes for the chip's top-level integration
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
