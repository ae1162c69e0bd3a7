# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Routed correlator tile](runs/acq_tile_route.png)

The tile is signed off. The top is not: at this commit `make -j2 -k signoff` builds
it to GDS and writes its hand-off views, but its detailed route leaves three shorts
and flat timing fails. Release 1.0 is not declared, because its run, `make -j2 -k
signoff` on the release commit from an empty build folder, has not passed. That
target fails unless both levels end in SIGNOFF PASS, flat timing has no negative
slack and every own check passes.

**Tile.** r30, `make -j2 -k signoff` from an empty build folder, gave **SIGNOFF PASS
acq_tile** with all 27 checks (+38.1 ps setup at SS, +9.5 ps hold at FF, 7.23 mW at
TT), and all seven of the project's own checks pass on it
(`runs/records/r30-top-views.rst`). r26 and r29 gave the same verdict with +33.2 ps
and +9.7 ps from the same inputs on another machine.

**Top.** r30 is the first run of the present flow to reach the top's final stage and
views. It stopped three times in `views-top`, on faults now mended (the reset
inputs in the timing views, a net named as its instance, and the corners of the
hand-off load check). Its final database reads setup +0.3 ps at SS and hold +1.6 ps
at FF in the flow's report, on 43,065 cells, with six DRC markers: three M6 shorts
of scan feeds into tiles 6 and 7 against VSS and the obstruction over the tiles at
y 251.3 um. Flat timing fails in every mode and corner (setup -0.4 ps at SS, hold
-2.8 ps at FF). The top's whole sign-off has not run on r30. Its timing, layout and
deck checks, run alone, fail on routing and LVS (the shorts), slack (setup -8.7 ps at
SS, hold -3.8 ps at FF) and clocks (port skew 52.5 ps at SS against 50 ps).

The last sign-off of the top was r27's, on a flow from before 46d24d9: SIGNOFF OPEN
kidwelly_acq, 27 checks passed and the mutants open
(`runs/records/r27-routed-balance.rst`). Its figures are the top's rows of
`runs/signoff.csv`, which sign-off's record check compares with. The present flow
has not reproduced them.

Open, each with its figure and cause in `signoff/pending`:

- the shorts (routing, LVS), slack and port skew at the top, as above;
- mutants at the top, 13 of 20 caught in control logic against a bar of 14;
- flat timing of both levels, as above;
- the project's clock-slew check at the top, last run on r27's top.

The RTL is frozen (`doc/plan.rst`, section RTL freeze).

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +38.1 ps at sign-off; top +4.5 ps at r27's sign-off, +0.3 ps in r30's flow report; flat -0.4 ps (`tap_data[1191]` into `u_capture`) | r30*; r27*, r30*; r30* |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | tile +9.5 ps at FF at sign-off; top +1.5 ps at FF at r27's sign-off, +1.6 ps at FF in r30's flow report; flat -2.8 ps at FF, -0.3 ps at SS (`g_row[0]` into `g_row[1]`) | r30*; r27*, r30*; r30* |
| clock port skew | port registers within 50 ps of the mean | tile 35.2 ps at SS (sign-off); top within 50 ps at every corner (sign-off; r26: 37.8 ps at SS), r24: 99.1 ps | r26*; r27*; r24* |
| clock pin slew | 60 ps at TT (sign-off), 80 ps at every corner (SDC) | tile 49.1 ps at TT (sign-off), and no pin over 80 ps at any corner (`flow/checks/clock_slew.tcl`, 1.7 ps of margin at SS); top 41.0 ps at TT at sign-off (u_centre.feed_data[25]) (r26: 74.2 ps, 384 of 5,730 over 60 ps); 20 of 9,169 clock pins over 80 ps at SS, none a register's, worst 154.3 ps (`flow/checks/clock_slew.tcl`, r26: 467) | r26*; r27* |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, r12 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,375 synthesized, 35,167 routed, at SLOTS = 24 | r26* |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized; 43,065 routed | r04; r30* |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20, 9,745.9 um2), 52.8% in the floorplan (held there, at most 53%), 54.9% routed | r21 |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 16.8% routed, top 6.6% | r26*; r27* |
| scan chains | at most 300 flops, one clock each | tile 24 chains of 225 or 226; top 23 clk_core chains of 245 or 246 and one clk_cfg chain of 93 | r26*; r27* |
| static IR drop | 1% in the tile, 2% at the top | tile 0.26%; top 1.03% on VDD, 7.2 mV (fed at its 12 M9 pins, with the whole block's power) | r26*; r27* |
| tile power | reported | 7.24 mW at TT from the workload | r26* |
| bit slices | every register within 1 um of its site | 2,016 registers, none moved, on the routed tile | r26* |
| mutants | 26 of 30 caught, 14 of 20 in control logic | tile 28 and 14; top 13 of 20 in control logic, 26 of 30 over all (open, the seven survivors argued in `signoff/pending`) | r21; r27* |
| coverage | 90% of lines and branches | tile 100% lines, 99.0% branches; top 99.8% and 99.8% | r21; c2f08c2 |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS in `make -j2 -k signoff`; top not signed off at this commit (r30: six DRC markers, flat timing fails, whole sign-off not run); r27's top SIGNOFF OPEN, 27 checks passed and the mutants open | r30*; r30*; r27* |

The figures marked r30* come from r30's `make -j2 -k signoff` from an empty build
folder, which took 23a8833 and c993aef in as it ran (`runs/records/r30-top-views.rst`).
The tile's figures marked r26* come from `signoff run` and the project's own checks
in r26's `make -j2 signoff` (restarted three times with later commits pulled in, the
tile's stages from its detailed route on at 23ac39a); the rows marked r21 come from
r21's `make signoff`. The top's figures marked r27* come from `signoff run
--record`, `make flat-timing` and `make checks-kidwelly_acq` on r27's top, r26's
routed top through the routed ECO of 108df50 (`runs/records/r27-routed-balance.rst`).
A star marks a run that took commits pulled in while it ran, reused another run's
stages, or ran its last stages by hand; `runs/runs.rst` says which, and lists every
run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs (the test command), side by side within 15 threads, about 20 minutes. It runs sign-off's function checks, its early checks and a timing view of a small stand-in with the top's clocks and reset bounds (`flow/tests/timing_view.py`). Sign-off's checks pass with an item that `signoff/pending` lists as open (the top's mutants), so it is a regression test and not a sign-off |
| `make place-tile`, `make final-tile` | the tile through placement, or to its routed database and GDS, in `build/acq_tile/` |
| `make views-tile`, `make views-top` | a level's hand-off views in `build/views/LEVEL/`: GDS, LEF, netlist, SPEF, SDC per mode and Liberty at SS, TT and FF, each loaded once by its reader, with a manifest |
| `make final-top` | the top to its routed database and GDS, in `build/kidwelly_acq/` |
| `make -j2 -k signoff` | every level from the sources to GDS, `signoff run` on each, flat timing and the project's own checks. It fails unless each level ends in SIGNOFF PASS, flat timing has no negative slack in any mode and corner, and every own check passes. `-j2` runs the top's stages (12 threads) beside the tile's sign-off (3 cores), and `-k` lets every level and check run after one fails. The top's sign-off runs even when the tile's fails, and each level's verdict is judged after its run (`signoff-tile`, `signoff-top`) |
| `make flat-timing` | both levels' final netlists and parasitics timed together in `func` and `shift` at SS, TT and FF, in `build/flat/`. It fails when setup or hold slack is negative, or no path is timed, in any mode and corner, after every one has written its summary |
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
