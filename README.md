# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Routed correlator tile](runs/acq_tile_route.png)

The design is **not signed off**, and Release 1.0 is not declared.

The tile is signed off. r26, `make -j2 signoff` in a clean clone of main (the
release run's candidate; its tile stages ran at 23ac39a, whose tile inputs are
those of main), gave **SIGNOFF PASS acq_tile** with all 27 checks (+33.2 ps setup at
SS, +9.7 ps hold at FF, port skew 35.2 ps at SS, clock-pin slew 49.1 ps at TT, 7.24
mW at TT), and all seven of the project's own checks pass on it (four-state, scan
shift, chains, bit slices, SLVT 16.8%, clock slew at every corner, floorplan)
(`runs/records/r26-release-candidate.rst`).

The top is not signed off. Its last sign-off, r24's (the top of a `make signoff`
from a clean checkout of 8bc0d95, continued at 9027c91), ended SIGNOFF FAIL, with
DRC, LVS, electrical limits, gate-level simulation and equivalence clean. It failed
electrical only on its pending row, which it found stale (the row is gone), levels
for want of a tile run in its folder, and the record, which still holds r08's
figures. Open: setup -16.0 ps at SS on one scan feed into tile 6, hold -31.4 ps at
FF on one path from the centre stage into row 2, port skew 99.1 ps at SS (3 of
1,621 port registers over 50 ps), clock-pin slew 93.0 ps at TT (80 of 5,730 pins
over 60 ps), and the mutants. The causes read on r24's routes were fixed in the
next runs: scan feeds on low metal (f014975), a gate tapped across a tile
(a38619f), far clusters (c6ee66b), a register alone beside another cluster's
buffer (359394c).

r26's top, with those fixes, on 12 threads, has been through its routed ECO and
not yet through sign-off: global route with no overflow (setup -5.4 ps, hold +4.1
ps); detailed route with **no violations**; on the extracted routes setup -17.2 ps
at SS and hold -30.7 ps at FF (r25: -34.2 and -28.3 ps). The routed clock balance
made setup worse (-67.6 ps) and left 212 of 437 sinks more than 10 ps late: the
routed tree came late against the tree stage's estimates below the long-wire
repair's long wires, and a late sink with no pad cannot come earlier. The ECO's
hold and slew sessions (1,196 cells) and the threshold session (220 cells to SLVT)
then brought the flow's own report to setup 0.0 ps at SS, hold +0.2 ps at FF, no
routing violations. Its views were built and loaded, and its sign-off had run its
timing when r26 was stopped at the end of the session: **the top's slack check
passed** in both modes at SS, TT and FF (setup +0.2 ps at SS, hold +0.2 ps at FF),
failing only on its pending row, which is now gone; electrical, equivalence,
gate-level simulation (20 runs), LVS, IR, power, routing, macros, coverage, design,
grid and bench passed too. Flat timing missed hold (-46.0 ps at SS). The clocks,
DRC and mutant checks had not ended; the top's sign-off is
the next step (`runs/records/r26-release-candidate.rst`). The
mutants bar in control logic (14 of 20) cannot be met at the top: the seven
survivors change no output under any legal input (`signoff/pending`). The RTL is
frozen (`doc/plan.rst`, section RTL freeze). Every known miss stands in
`signoff/pending` with its figure and cause.

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +33.2 ps; top +0.2 ps at sign-off (r26, u_search_best.best_hyp[1]; r24: -16.0 ps); flat -22.6 ps (r26) | r26*; r26*; r26* |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | tile +9.7 ps at FF; top +0.2 ps at FF, +4.8 ps at SS, +5.6 ps at TT at sign-off (r26; r24: -31.4 ps); flat -46.0 ps at SS, -18.0 ps at FF (r26; tap_data and scan inputs, see `signoff/pending`) | r26*; r26*; r26* |
| clock port skew | port registers within 50 ps of the mean | tile 35.2 ps at SS (sign-off); top 99.1 ps at SS at sign-off (3 of 1,621 over 50 ps; u_gather.feed_data[158]), r23: 97.3 ps (17 over) | r26*; r24*; r23* |
| clock pin slew | 60 ps at TT (sign-off), 80 ps at every corner (SDC) | tile 49.1 ps at TT (sign-off), and no pin over 80 ps at any corner (`flow/checks/clock_slew.tcl`, 1.7 ps of margin at SS); top 93.0 ps at TT at sign-off (80 of 5,730 over 60 ps); at TT 51 of 9,881 clock pins over 80 ps on r24's final top, worst 228.3 ps (a tap wire round a tile) | r26*; r24* |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, r12 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,375 synthesized, 35,167 routed, at SLOTS = 24 | r26* |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized; 43,834 routed in r24 (43,586 in r21) | r04; r24*; r21* |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20, 9,745.9 um2), 52.8% in the floorplan (held there, at most 53%), 54.9% routed | r21 |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 16.8% routed, top 6.5% | r26*; r24* |
| scan chains | at most 300 flops, one clock each | tile 24 chains of 225 or 226; top 23 clk_core chains of 245 or 246 and one clk_cfg chain of 93 | r26*; r24* |
| static IR drop | 1% in the tile, 2% at the top | tile 0.25%; top passes (fed at its 12 M9 pins, tiles' current not included) | r21; r21* |
| tile power | reported | 7.24 mW at TT from the workload | r26* |
| bit slices | every register within 1 um of its site | 2,016 registers, none moved, on the routed tile | r26* |
| mutants | 26 of 30 caught, 14 of 20 in control logic | tile 28 and 14; top 13 of 20 in control logic (open, the seven survivors argued in `signoff/pending`) | r21; r21* |
| coverage | 90% of lines and branches | tile 100% lines, 99.0% branches; top 99.8% and 99.8% | r21; c2f08c2 |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS in `make -j2 signoff`; top: r26's sign-off stopped with slack, LVS, gatesim, equivalence, electrical and IR passed (clocks, DRC and mutants not ended); SIGNOFF FAIL at r24's sign-off (electrical on a stale pending row, levels with no tile run in its folder, record on r08's figures; slack, clocks and mutants open; DRC, LVS, gatesim and equivalence clean) | r26*; r24* |

The tile's figures marked r26* come from `signoff run` and the project's own checks
in r26's `make -j2 signoff` (restarted three times with later commits pulled in, the
tile's stages from its detailed route on at 23ac39a); the rows marked r21 come from
r21's `make signoff`. The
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
| `make -j2 -k signoff` | every level from the sources to GDS, `signoff run` on each, flat timing and the project's own checks; `-j2` runs the top's stages (12 threads) beside the tile's sign-off (3 cores), `-k` keeps a failing own check from stopping the other levels |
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
