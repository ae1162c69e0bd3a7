# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Routed correlator tile](runs/acq_tile_route.png)

The design is **not signed off**, and Release 1.0 is not declared. The last run,
r13 (`make signoff` in a clean checkout, `runs/records/r13-tile-and-top-tree.rst`),
rebuilt the tile at 5b81546 with slew repair 20% inside the limits and a 10 ps
hold margin. The tile passes sign-off's slack (+42.2 ps setup, +8.2 ps hold at
FF), clock port skew, DRC, LVS, IR and every functional check, and fails one item:
46 pins over the slew limit at SS, on eight nets that the routed ECO rerouted with
detours. `flow/scripts/eco_slew.tcl`, committed after r13, repairs them on the
ECO's own extraction (a trial on r13's tile left none), but has not yet run inside
a `make signoff`. At the top, r13 found that the tree builder's own spread, not
only the clock gates, caused the hold floods of r08 and r12, and rebuilt the top's
tree so that every gate and register cluster is balanced at SS and FF; hold repair
at the tree then completed (11,345 buffers). The top routed with no overflow and
no detailed-route violations, and after the routed ECO its hold at FF was -7.6 ps
and its setup at SS -371.2 ps, on the tiles' scan outputs and inputs, which cross
the top in long spans of weak repeaters (wires are now buffered every 100 um). The
ECO resized a locked buffer in place and the final stage stopped on the overlap
(fixed in 4e25d9d), so the top's final stage, sign-off and flat timing of r13 did
not run; the top's sign-off figures below are still those of r08. The RTL is frozen (`doc/plan.rst`, section
RTL freeze). Every known miss stands in `signoff/pending` with its figure and cause.

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +42.2 ps; top -371.2 ps after the routed ECO (flow report, extracted), -297.6 ps at r08's sign-off, flat -377.0 ps in r08 | r13, 5b81546; r13, c17775a; r08 |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | tile +8.2 ps at FF, +13.8 ps at SS; top -7.6 ps at FF after the routed ECO (flow report, extracted), -235.4 ps at r08's sign-off | r13; r13; r08 |
| clock port skew | port registers within 50 ps of the mean | tile 47.9 ps at SS, 36.1 at TT, 29.5 at FF | r13 |
| clock pin slew | 60 ps at TT (sign-off), 80 ps at every corner (SDC) | tile 49.6 ps at TT at register pins; 32 pins over 80 ps at SS, 5 at TT and 1 at FF at gated subtree roots (open) | r13 |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, r12 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,375 synthesized, 35,267 routed, at SLOTS = 24 | r13 |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized; 27,734 placed, 40,849 after the tree and 42,732 after the routed ECO in r13 (13,188 hold buffers); 28,132 routed in r08 | r04; r13; r08 |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20, 9,745.9 um2), 52.8% in the floorplan (held there, at most 53%), 55.0% routed | r13 |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 16.7% routed, top 6.7% after the routed ECO | r13; r13 |
| scan chains | at most 300 flops, one clock each | tile 24 chains of 225 or 226; top 23 clk_core chains of 245 or 246 and one clk_cfg chain of 93 | r13; r08 |
| static IR drop | 1% in the tile, 2% at the top | tile 0.25%; top passes (fed at its 12 M9 pins, tiles' current not included) | r13; r08 |
| tile power | reported | 7.26 mW at TT from the workload | r13 |
| bit slices | every register within 1 um of its site | 2,016 registers, none moved, on the routed tile | r13 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | tile 28 and 14; top 26 and 13 (open, the seven survivors argued in `signoff/pending`) | r13; 5852384 |
| coverage | 90% of lines and branches | tile 100% lines, 99.0% branches; top 99.8% and 99.8% | r13; c2f08c2 |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF FAIL (25 checks pass, electrical fails on slew at SS); top FAIL in r08 | r13; r08 |

The tile's figures come from r13's `signoff run` and the project's own checks
(`make checks-acq_tile`: four-state, scan shift, chains, bit slices, SLVT and
floorplan pass; clock slew fails). The top's r13 figures are the flow's own
report after the routed ECO, on extracted wires. The r08
figures come from `signoff run` on the top routed at commit 7640d30 with the stage
scripts run directly (`runs/records/r08-top-first-route.rst`). `runs/runs.rst` lists every run.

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
