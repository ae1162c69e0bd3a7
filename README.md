# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Routed correlator tile](runs/acq_tile_route.png)

The design is **not signed off**, and Release 1.0 is not declared. The last runs
are r14 and r15 (`runs/records/r14-scan-feeds-and-top-route.rst`). r14 is `make
signoff` in a clean checkout of 1b267b8, with 894c5d2 pulled in before the tile's
routed ECO and the top's placement. Its tile passes every check of sign-off,
slack (+30.4 ps setup at SS, +5.1 ps hold at FF), port skew (48.0 ps at SS),
electrical, DRC, LVS, IR and the functional checks, and ended FAIL only because
two rows of `signoff/pending` had no miss left under them (removed since; the
tile's sign-off has not run again). Of the project's own checks, clock slew fails
at 41 pins at SS; a fix is committed but not yet run in `make signoff`. r15 ran
the top alone from r14's tile at 2c33de7, whose clock balance ends with passes that
only add and take off pads: every top clock sink lies within 14 ps of its target.
The top's setup misses on the tiles' scan feeds (-245.7 ps at the global route):
OpenROAD's global router takes M7 over the tiles as closed, because the tile's
abstract obstructs M6, and routed the feeds round the tiles. 63476fe has the top
read an abstract open on M6 and obstruct M6 over the tiles itself; in a trial
global route the feeds' worst slack went from -125.9 to +19.2 ps. After its routed ECO r15's top stood at -309.4 ps of setup at SS (the feeds),
-8.9 ps of hold at FF and one routing violation, where a feed ran along a tile's
edge; its sign-off had not run when this was written.
The RTL is frozen (`doc/plan.rst`, section RTL freeze). Every known miss stands
in `signoff/pending` with its figure and cause.

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +30.4 ps; top -309.4 ps after the routed ECO (flow report, extracted; scan feeds routed round the tiles, fixed in 63476fe, not yet run), -297.6 ps at r08's sign-off, flat -377.0 ps in r08 | r14; r15, 2c33de7; r08 |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | tile +5.1 ps at FF, +12.4 ps at SS; top -8.9 ps at FF and -15.2 ps at SS after the routed ECO (flow report, extracted), -235.4 ps at r08's sign-off | r14; r15; r08 |
| clock port skew | port registers within 50 ps of the mean | tile 48.0 ps at SS, 35.9 at TT, 29.3 at FF; top clock sinks within 13.6 ps of their target at SS and FF blended at the tree (placement parasitics) | r14; r15 |
| clock pin slew | 60 ps at TT (sign-off), 80 ps at every corner (SDC) | tile 46.6 ps at TT at register pins; 41 pins over 80 ps at SS and 5 at TT, at gated subtree roots and lane-best leaf inputs (open) | r14 |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, r12 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,375 synthesized, 35,505 routed, at SLOTS = 24 | r14 |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized; 28,673 placed (576 scan-feed repeaters), 41,023 after the tree (10,618 hold buffers), 44,582 after the routed ECO | r04; r15 |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20, 9,745.9 um2), 52.8% in the floorplan (held there, at most 53%), 55.2% routed | r14 |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 16.6% routed, top 6.7% after r13's routed ECO | r14; r13 |
| scan chains | at most 300 flops, one clock each | tile 24 chains of 225 or 226; top 23 clk_core chains of 245 or 246 and one clk_cfg chain of 93 | r14; r08 |
| static IR drop | 1% in the tile, 2% at the top | tile 0.29%; top passes (fed at its 12 M9 pins, tiles' current not included) | r14; r08 |
| tile power | reported | 7.26 mW at TT from the workload | r14 |
| bit slices | every register within 1 um of its site | 2,016 registers, none moved, on the routed tile | r14 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | tile 28 and 14; top 26 and 13 (open, the seven survivors argued in `signoff/pending`) | r14; 5852384 |
| coverage | 90% of lines and branches | tile 100% lines, 99.0% branches; top 99.8% and 99.8% | r14; c2f08c2 |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF FAIL in r14 (26 checks pass; electrical fails only on two pending rows with no miss left, removed in 7ae335c); top not yet signed off since r08 (FAIL) | r14; r08 |

The tile's figures come from r14's `signoff run` and the project's own checks
(`make checks-acq_tile`: four-state, scan shift, chains, bit slices, SLVT and
floorplan pass; clock slew fails). The top's r15 figures are the flow's own
reports (placement parasitics at the tree and global route). The r08 figures come
from `signoff run` on the top routed at commit 7640d30 with the stage scripts run
directly (`runs/records/r08-top-first-route.rst`). `runs/runs.rst` lists every run.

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
