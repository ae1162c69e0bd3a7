# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Routed correlator tile](runs/acq_tile_route.png)

The design is **not signed off**, and Release 1.0 is not declared.

The tile is: r25, `make signoff` in a clean clone (started at 9027c91, restarted at
e3f11ea during the tile's detailed route, with the later commits that
`runs/runs.rst` lists pulled in before the stages that read them), gave **SIGNOFF
PASS acq_tile** with all 27 checks (+37.2 ps setup at SS, +10.0 ps hold at FF, port
skew 36.7 ps, clock-pin slew 47.1 ps at TT), and all seven of the project's own
checks pass on it (four-state, scan shift, chains, bit slices, SLVT 16.8%, clock
slew at every corner with 4.9 ps of margin at SS, floorplan), run by their make
targets on r25's final tile while its top went on
(`runs/records/r24-routed-feeds-and-taps.rst`).

The top is not signed off. Its last sign-off, r24's (the top of a `make signoff`
from a clean checkout of 8bc0d95, continued at 9027c91), ended SIGNOFF FAIL, with
DRC, LVS, electrical limits, gate-level simulation and equivalence clean. It failed
electrical only on its pending row, which it found stale (the row is gone), levels
for want of a tile run in its folder, and the record, which still holds r08's
figures. Open: setup -16.0 ps at SS on one scan feed into tile 6, hold -31.4 ps at
FF on one path from the centre stage into row 2, port skew 99.1 ps at SS (3 of
1,621 port registers over 50 ps), clock-pin slew 93.0 ps at TT (80 of 5,730 pins
over 60 ps), and the mutants. Each timing and clock miss came from a cause read on
r24's routes and fixed since: the scan feeds ran down the spine on low metal,
because the incremental global routes did not ask for resistance-aware layers
(f014975); a row gate was tapped across a tile, where the top can only cross on M7
north to south (a38619f); the gather and centre clusters hung up to 73 um from
their drivers (c6ee66b); a register sat alone beside another cluster's buffer,
where the routed balance could not pad it (359394c). The routed ECO now also ends
by swapping the cells of paths that miss setup to SLVT while hold holds (e3f11ea)
and buffering the hold misses that its own route left (39b1e8a).

r25's top runs with those fixes and had reached its routed ECO when this was
written: at its detailed route (extracted) setup -34.2 ps and hold -28.3 ps,
against r24's -91.3 and -44.3 ps, with 2 routing violations (one short on M6 at a
tile's edge). Its routed clock balance then overshot, leaving 160 of 427 sinks more
than 10 ps off, 138 of them late, and setup -69.3 ps, hold -42.3 ps ahead of the
ECO's repair: its pads took 20 ps each once routed against the 17 ps planned, and
the balance now plans 20 (d0c5d6a). r25 was stopped in the ECO's hold session, in
a second detailed route after the first stopped on a pin with no access point, so
that this work could land on a quiet machine. The
mutants bar in control logic (14 of 20) cannot be met at the top: the seven
survivors change no output under any legal input (`signoff/pending`). The RTL is
frozen (`doc/plan.rst`, section RTL freeze). Every known miss stands in
`signoff/pending` with its figure and cause.

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +37.2 ps; top -16.0 ps at sign-off (1 endpoint, scan_in[164] into tile 6; r23: -13.6 ps on 2 tap_data inputs, scan_out[214] -34.3 ps); flat -43.6 ps (r21) | r25; r24*; r21* |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | tile +10.0 ps at FF; top -31.4 ps at FF at sign-off (1 endpoint, centre stage into row 2; r23: -0.4 ps); flat -7.8 ps at SS, -5.4 ps at FF (r21; tap_data inputs, see `signoff/pending`) | r25; r24*; r21* |
| clock port skew | port registers within 50 ps of the mean | tile 36.7 ps (sign-off); top 99.1 ps at SS at sign-off (3 of 1,621 over 50 ps; u_gather.feed_data[158]), r23: 97.3 ps (17 over) | r25; r24*; r23* |
| clock pin slew | 60 ps at TT (sign-off), 80 ps at every corner (SDC) | tile 47.1 ps at TT (sign-off), and no pin over 80 ps at any corner (`flow/checks/clock_slew.tcl`, 4.9 ps of margin at SS); top 93.0 ps at TT at sign-off (80 of 5,730 over 60 ps); at TT 51 of 9,881 clock pins over 80 ps on r24's final top, worst 228.3 ps (a tap wire round a tile) | r25; r24* |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, r12 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,375 synthesized, 35,184 routed, at SLOTS = 24 | r25 |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized; 43,834 routed in r24 (43,586 in r21) | r04; r24*; r21* |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20, 9,745.9 um2), 52.8% in the floorplan (held there, at most 53%), 54.9% routed | r21 |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 16.8% routed, top 6.5% | r25; r24* |
| scan chains | at most 300 flops, one clock each | tile 24 chains of 225 or 226; top 23 clk_core chains of 245 or 246 and one clk_cfg chain of 93 | r25; r24* |
| static IR drop | 1% in the tile, 2% at the top | tile 0.25%; top passes (fed at its 12 M9 pins, tiles' current not included) | r21; r21* |
| tile power | reported | 7.24 mW at TT from the workload | r25 |
| bit slices | every register within 1 um of its site | 2,016 registers, none moved, on the routed tile | r25 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | tile 28 and 14; top 13 of 20 in control logic (open, the seven survivors argued in `signoff/pending`) | r21; r21* |
| coverage | 90% of lines and branches | tile 100% lines, 99.0% branches; top 99.8% and 99.8% | r21; c2f08c2 |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS in `make signoff`; top SIGNOFF FAIL at r24's sign-off (electrical on a stale pending row, levels with no tile run in its folder, record on r08's figures; slack, clocks and mutants open; DRC, LVS, gatesim and equivalence clean) | r25; r24* |

The tile's sign-off figures (r25) come from `signoff run` in r25's `make signoff`
and its own checks from their make targets on the same tile; the rows marked r21
come from r21's `make signoff`. The
top's figures marked r24* come from `signoff run` on r24's top and the flow's final
report (`runs/records/r24-routed-feeds-and-taps.rst`); those marked r21* from
`signoff run`, `make flat-timing` and `make checks-kidwelly_acq` on r21's top, and
r23* from d1bc785's routed ECO on a copy of r21's detailed route
(`runs/records/r23-routed-clock-balance.rst`). A star marks a run that took commits
pulled in while it ran, or ran its last stages by hand; `runs/runs.rst` says which,
and lists every run.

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
