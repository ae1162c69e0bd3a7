# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Routed correlator tile](runs/acq_tile_route.png)

The design is **not signed off**. Both levels have been taken through scan
stitching, clock trees, routing and GDS once, and `signoff` has run on each. The
tile's sign-off fails only on clock port skew. The top's first tree leaves the tiles
early, so the top misses setup and hold at the tile edges (flat timing agrees), and
it has one short to VSS and ten routing violations. The RTL is frozen
(`doc/plan.rst`, section RTL freeze). Every known miss stands in `signoff/pending`
with its figure and cause.

![Routed top with its eight tiles](runs/kidwelly_acq_route.png)

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +33.7 ps; top -297.6 ps (scan inputs into tiles clocked early); flat -377.0 ps | r07, 6f02c6f; r08 |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | tile +4.6 ps; top -235.4 ps at FF, -336.3 ps at SS (tile reports into the report stage); flat -228.6 ps at FF | r07; r08 |
| clock port skew | port registers within 50 ps of the mean | tile 71.6 ps at SS, 50.7 ps at TT (open) | r07 |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, c2f08c2 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,032 synthesized, 34,501 routed, at SLOTS = 24 | r03, r07 |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized, 28,132 routed | r04, r08 |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20), 52.5% in the floorplan, 54.3% routed | r07 |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 16.9% routed, top 9.8% after the clock tree | r07; r08 |
| scan chains | at most 300 flops, one clock each | tile 24 chains of 225; top 23 clk_core chains of 245 or 246 and one clk_cfg chain of 93 | r07; r08 |
| static IR drop | 1% in the tile, 2% at the top | passes at both levels (top fed at its 12 M9 pins) | r07; r08 |
| tile power | reported | 6.81 mW at TT from the workload | r07 |
| bit slices | every register within 1 um of its site | 2,016 registers, none moved, on the routed tile | r07 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | tile 28 and 14; top 26 and 13 (open, the seven survivors argued in `signoff/pending`) | c2f08c2 |
| coverage | 90% of lines and branches | top 99.8% lines, 99.8% branches | c2f08c2 |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF OPEN (26 checks pass, clocks open on port skew); top FAIL (slack, clocks, electrical, routing, drc, lvs, gatesim, levels); structure and crossings pass since on the same layout | r07; r08 |

The r07 figures come from `signoff run` on a saved copy of the tile's layout of
commit 6f02c6f; later commits changed the flow scripts, so a rebuild gives a new
tile. The r08 figures come from `signoff run` on the top routed at commit 7640d30
with the stage scripts run directly (`runs/records/r08-top-first-route.rst`), and
the flat figures from `flow/scripts/flat_timing.tcl` on both levels' final netlists
and parasitics. `runs/runs.rst` lists every run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs (the test command) |
| `make place-tile`, `make final-tile` | the tile through placement, or to its routed database and GDS, in `build/acq_tile/` |
| `make views-tile`, `make views-top` | a level's hand-off views: GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF |
| `make final-top` | the top to its routed database and GDS, in `build/kidwelly_acq/` |
| `make signoff` | every level from the sources to GDS, `signoff run` on each, flat timing and the project's own checks |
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
