# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Routed correlator tile](runs/acq_tile_route.png)

The design is **not signed off**, and Release 1.0 is not declared. The last
`make signoff` run is r16 (`runs/records/r16-straight-feeds.rst`), in a clean
checkout of fa4b719 with later commits pulled in before the stages that read them
(f400b55 before the tile's routed ECO, 8a11a6e before the top's placement, ea5c963
and 3693d4e before the top's routed ECO). Its tile passes every check of sign-off
but `record`, whose wire length lay 2.7% from the figure recorded for r13; a
second `signoff run --record` on the same tile gave **SIGNOFF PASS acq_tile**
(+33.5 ps setup at SS, +9.3 ps hold at FF, port skew 41.2 ps at SS) and renewed
`runs/signoff.csv`. Of the project's own checks on that tile, clock slew fails at
17 pins at SS under the lane-best gate, and scan shift needed a model of the
`ICGx3` gate (c822e1e, passes when run again); a trial with the fix of ef8e47e
passed clock slew at every corner. The top's scan feeds now meet their budgets
at the global route (straight repeaters, resistance-aware layer assignment), but
once routed one branch of the centre's clock was 50 ps late on a net that the
detailed router took out of its guide in the central channel, hold fell to
-58.6 ps at FF, and the routed ECO's hold buffers there were routed round a
congested corner: setup ended at -2,311.7 ps at SS. The top has had no sign-off
since r08. r18, a clean `make signoff` of ef8e47e with the later fixes pulled
in, was still running when this was written: its tile passes all seven of the
project's own checks, clock slew at every corner included, and sign-off on every
check but electrical, which failed on 55 scan-enable pins that the routed ECO's
slew session had slowed with a weak buffer (mended in 3693d4e, not yet run).
The RTL is frozen (`doc/plan.rst`, section RTL freeze). Every known miss stands
in `signoff/pending` with its figure and cause.

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +33.5 ps; top -32.1 ps at the global route, -2,311.7 ps after the routed ECO (flow reports; detoured clock and ECO nets in the central channel), -297.6 ps at r08's sign-off, flat -377.0 ps in r08 | r16, fa4b719; r16, 8a11a6e; r08 |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | tile +9.3 ps at FF, +13.8 ps at SS; top -58.6 ps at FF after the detailed route, -10.1 ps at FF after the routed ECO (flow reports), -235.4 ps at r08's sign-off | r16; r08 |
| clock port skew | port registers within 50 ps of the mean | tile 41.2 ps at SS, 30.4 at TT, 26.7 at FF; top clock sinks within 10 ps of their target at SS and FF blended at the tree (placement parasitics), one branch of the centre's subtree 50 ps late once routed | r16 |
| clock pin slew | 60 ps at TT (sign-off), 80 ps at every corner (SDC) | tile 49.0 ps (sign-off); no pin over 80 ps at any corner, worst margin 6.2 ps at SS (`flow/checks/clock_slew.tcl`) | r20, 347d5cf |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, r12 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,375 synthesized, 34,951 routed, at SLOTS = 24 | r20 |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized; 28,696 placed (576 scan-feed repeaters), 42,856 after the tree (12,403 hold buffers), 44,896 after the routed ECO | r04; r16 |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20, 9,745.9 um2), 52.8% in the floorplan (held there, at most 53%), 54.8% routed | r20 |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 16.9% routed, top 6.7% after r13's routed ECO | r20; r13 |
| scan chains | at most 300 flops, one clock each | tile 24 chains of 225 or 226; top 23 clk_core chains of 245 or 246 and one clk_cfg chain of 93 | r20; r08 |
| static IR drop | 1% in the tile, 2% at the top | tile 0.24%; top passes (fed at its 12 M9 pins, tiles' current not included) | r20; r08 |
| tile power | reported | 7.23 mW at TT from the workload | r20 |
| bit slices | every register within 1 um of its site | 2,016 registers, none moved, on the routed tile | r20 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | tile 28 and 14; top 26 and 13 (open, the seven survivors argued in `signoff/pending`) | r20; 5852384 |
| coverage | 90% of lines and branches | tile 100% lines, 99.0% branches; top 99.8% and 99.8% | r20; c2f08c2 |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS (r16's routed tile, `signoff run --record`; in the make run FAIL on record only); top not yet signed off since r08 (FAIL) | r16; r08 |

The tile's figures come from r16's `signoff run` and the project's own checks
(`make checks-acq_tile`: four-state, chains, bit slices, SLVT and floorplan
pass; clock slew fails; scan shift passed when run again with c822e1e). The top's
r16 figures are the flow's own reports (global-route parasitics, then
extraction after routing). The r08 figures come from `signoff run` on the top
routed at commit 7640d30 with the stage scripts run directly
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
