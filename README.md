# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Routed correlator tile](runs/acq_tile_route.png)

The design is **not signed off**. The release run r12 (`make signoff` in a clean
checkout, commits a4b490a to ddd2cfe, `runs/records/r12-release-run.rst`) rebuilt
the tile with its clock tree balanced by `flow/scripts/cts_balance.tcl`. The tile
now passes sign-off's clock port skew, slack, DRC, LVS, IR and every functional
check, and ends `SIGNOFF OPEN` on one item: the scan-enable nets' slew after
routing (362.7 ps against 320 ps at SS). At the top, r12 gave the tiles a clock
tree of their own and delayed the top's registers to meet them, so the tiles' port
registers now come within 13 ps of the top's at FF instead of 100 to 300 ps early;
but the top's own report-row and centre clock gates came up to 185 ps late, and
hold repair stopped at its 15% cap with -91.3 ps left at the tree. The repair on
the global routes then stalled on 2,611 hold endpoints and the run was stopped, so
the top's sign-off figures below are still those of r08. The RTL is frozen
(`doc/plan.rst`, section RTL freeze). Every known miss stands in `signoff/pending`
with its figure and cause.

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +53.1 ps; top -61.3 ps at the tree (flow estimate), -297.6 ps at r08's sign-off, flat -377.0 ps in r08 | r12, d4e4aaa; r12, ddd2cfe; r08 |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | tile +0.5 ps at FF, +8.6 ps at SS; top -91.3 ps at FF at the tree (flow estimate), -235.4 ps at r08's sign-off | r12; r12; r08 |
| clock port skew | port registers within 50 ps of the mean | tile 43.9 ps at SS, 32.7 at TT, 26.8 at FF | r12 |
| clock pin slew | 60 ps at TT (sign-off), 80 ps at every corner (SDC) | tile 50.9 ps at TT at register pins; 39 pins over 80 ps at SS and 6 at TT on gate outputs (open) | r12 |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, r12 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,375 synthesized, 34,546 routed, at SLOTS = 24 | r12 |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized; 27,589 placed and 35,014 after the tree in r12 (5,988 hold and 944 padding buffers); 28,132 routed in r08 | r04; r12; r08 |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20, 9,745.9 um2), 52.8% in the floorplan (held there, at most 53%), 54.4% routed | r12 |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 17.1% routed, top 9.8% after the clock tree | r12; r08 |
| scan chains | at most 300 flops, one clock each | tile 24 chains of 225 or 226; top 23 clk_core chains of 245 or 246 and one clk_cfg chain of 93 | r12; r08 |
| static IR drop | 1% in the tile, 2% at the top | tile 0.24%; top passes (fed at its 12 M9 pins, tiles' current not included) | r12; r08 |
| tile power | reported | 7.16 mW at TT from the workload | r12 |
| bit slices | every register within 1 um of its site | 2,016 registers, none moved, on the routed tile | r12 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | tile 28 and 14; top 26 and 13 (open, the seven survivors argued in `signoff/pending`) | r12; 5852384 |
| coverage | 90% of lines and branches | tile 100% lines, 99.0% branches; top 99.8% and 99.8% | r12; c2f08c2 |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF OPEN (26 checks pass, electrical open on scan-enable slew); top FAIL in r08 | r12; r08 |

The tile's figures come from r12's `signoff run` and the project's own checks
(`make checks-acq_tile`: four-state, scan shift, chains, bit slices, SLVT and
floorplan pass; clock slew fails). The r08 figures come from `signoff run` on the
top routed at commit 7640d30 with the stage scripts run directly
(`runs/records/r08-top-first-route.rst`). `runs/runs.rst` lists every run.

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
