# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Routed correlator tile](runs/acq_tile_route.png)

The design is **not signed off**, and Release 1.0 is not declared. The tile is:
r20, `make signoff` in a clean checkout of 347d5cf (`runs/records/r19-tile-edges.rst`),
gave **SIGNOFF PASS acq_tile** with all 27 checks (+31.6 ps setup at SS, +10.0 ps
hold at FF, port skew 44.9 ps), and all seven of the project's own checks passed on
it, clock slew at every corner included. The top is not yet signed off. r19, `make
signoff` in a clean checkout of 487e12e with 6041039 and 347d5cf pulled in before
the top's stages that read them, was the first top since r08 to reach sign-off: its
detailed route ended with no violation (M7 obstructed beside the tiles' edges), and
sign-off passed placement, grid, design, equiv, bench, coverage, crossings, gatesim,
power, IR drop and corners. It missed setup by 27.0 ps at SS on 20 endpoints and by
30.7 ps on 2 scan outputs, and hold by 3.0 ps at FF on one endpoint, from a clock
tree whose balance had not settled (mended in 08ddfa2). It also missed slew on 17 pins
at the ends of scan_out feeds (up to 459.7 ps against 320 ps; 8eb2fe7 adds a repeater
at the turn, not yet routed), LVS on one short (VDD, VSS, a row feed net and the
inside of tile 0, not yet found), DRC on 167 M6 markers inside the west tiles' east
edges, clocks (port skew 78.6 ps at SS, gather clock-pin slew 98.7 ps at TT),
mutants in control logic (13 of 20), levels (its tile had failed), record (the top's
recorded figures are r08's), and two checks on settings since mended (the tile's LEF
entry, a pending row). r19's tile failed
electrical on a slew-session buffer (mended in 347d5cf). r20's top was still being
routed when this was written. The RTL is frozen (`doc/plan.rst`, section RTL freeze). Every known miss stands
in `signoff/pending` with its figure and cause.

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +31.6 ps; top -27.0 ps at sign-off (20 endpoints; scan outputs -30.7 ps), -7.9 ps at r20's global route (flow report); flat -377.0 ps in r08 | r20, 347d5cf; r19, 487e12e*; r20; r08 |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | tile +10.0 ps at FF, +18.7 ps at SS; top -3.0 ps at FF at sign-off (1 endpoint) | r20; r19 |
| clock port skew | port registers within 50 ps of the mean | tile 44.9 ps (sign-off); top: all 138 balance sinks within 10 ps of their target at SS and FF blended at r20's tree (placement parasitics), r19's sign-off: 78.6 ps at SS (266 of 1,622 over 50 ps, unsettled balance) | r20; r19 |
| clock pin slew | 60 ps at TT (sign-off), 80 ps at every corner (SDC) | tile 49.0 ps (sign-off); no pin over 80 ps at any corner, worst margin 6.2 ps at SS (`flow/checks/clock_slew.tcl`) | r20, 347d5cf |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, r12 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,375 synthesized, 34,951 routed, at SLOTS = 24 | r20 |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized; 44,828 routed (12,305 hold buffers at the tree, 1,076 cells added by the routed ECO); 10,540 hold buffers at r20's tree | r04; r19; r20 |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20, 9,745.9 um2), 52.8% in the floorplan (held there, at most 53%), 54.8% routed | r20 |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 16.9% routed, top 6.7% after r13's routed ECO | r20; r13 |
| scan chains | at most 300 flops, one clock each | tile 24 chains of 225 or 226; top 23 clk_core chains of 245 or 246 and one clk_cfg chain of 93 | r20; r08 |
| static IR drop | 1% in the tile, 2% at the top | tile 0.24%; top passes (fed at its 12 M9 pins, tiles' current not included) | r20; r08 |
| tile power | reported | 7.23 mW at TT from the workload | r20 |
| bit slices | every register within 1 um of its site | 2,016 registers, none moved, on the routed tile | r20 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | tile 28 and 14; top 26 and 13 (open, the seven survivors argued in `signoff/pending`) | r20; 5852384 |
| coverage | 90% of lines and branches | tile 100% lines, 99.0% branches; top 99.8% and 99.8% | r20; c2f08c2 |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS in `make signoff`; top not signed off (r19: FAIL; slack, electrical, DRC, LVS, clocks, mutants, levels and record open or failed, two settings since mended) | r20; r19 |

The tile's figures come from r20's `signoff run` in `make signoff` and the
project's own checks in the same run (four-state, scan shift, chains, bit
slices, SLVT, floorplan and clock slew all pass). The top's r19 figures come from
`signoff run` in r19's `make signoff`, with commits pulled in as
`runs/runs.rst` says (marked *); r20's are the flow's own reports. The r08 figures
come from `signoff run` on the top routed at commit 7640d30 with the stage scripts
run directly (`runs/records/r08-top-first-route.rst`). `runs/runs.rst` lists every run.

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
