# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Routed correlator tile](runs/acq_tile_route.png)

The tile is signed off. The top is not: its sign-off ends in SIGNOFF OPEN, with
every check passed but the mutants, which `signoff/pending` lists (13 of 20 caught
in control logic against a bar of 14). `make -j2 -k signoff` therefore fails at
`signoff-top`, and release 1.0 is not declared. That target fails unless both
levels end in SIGNOFF PASS, flat timing has no negative slack and every own check
passes.

**r32**, `make -j2 -k signoff` from an empty build folder on bd400b4, whose flow
is this commit's, ran 3 h 21 min with no commit pulled in
(`runs/records/r32-legal-eco-and-hold-rounds.rst`):

- **Tile**: SIGNOFF PASS with all 27 checks (+37.2 ps setup at SS, +10.0 ps hold
  at FF, 7.24 mW at TT), and all seven of the project's own checks pass.
- **Top**: 43,904 cells, a legal placement and no router violation; the routed
  ECO's repair rounds, each on the last extraction, ended hold at +5.0 ps at FF.
  Sign-off failed on slack alone, besides the open mutants: setup -0.74 ps at SS
  on `tap_data[714]` into `u_capture`. The flow read that path at +4.0 ps, since
  it picks the port budgets' reference register with both corners loaded and
  sign-off with each corner alone, and the two registers' arrivals at SS lay
  4.7 ps apart. The flow does not yet mend this. Flat timing passed in all six
  modes and corners, as did the top's six own checks.

**r32a** is the ECO `flow/eco/setup_at_ss_reference.tcl` (e1496b5), run by hand on
r32's routed top, outside the build and CI. It loads the slow corner alone, so
that the reference register is sign-off's, and swapped 19 cells on the paths
under the setup margin to their SLVT twins (no wire changed). make's targets then
ran the top's final stage, views, flat timing and own checks, and sign-off ran by
hand with `--record`, which wrote the figures in `runs/signoff.csv`:

- **Top**: SIGNOFF OPEN kidwelly_acq, 27 passed, open: mutants. Setup +2.1 ps at
  SS, hold +5.0 ps at FF, port skew 36.3 ps at SS, routing, LVS and DRC clean.
- **Flat timing** passes in all six modes and corners (setup +5.6 ps in `func` at
  SS, hold +5.0 ps at FF), and all six of the top's own checks pass.

The RTL is frozen (`doc/plan.rst`, section RTL freeze).

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +37.2 ps at sign-off; top +2.1 ps at sign-off (`tap_data[927]` into `u_capture`); flat +5.6 ps | r32; r32a*; r32a* |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | tile +10.0 ps at FF at sign-off; top +5.0 ps at FF, +6.1 ps at SS at sign-off; flat +5.0 ps at FF, +8.4 ps at SS | r32; r32a*; r32a* |
| clock port skew | port registers within 50 ps of the mean | tile 36.7 ps at SS (sign-off); top 36.3 ps at SS, 25.7 at TT, 23.7 at FF (sign-off) | r32; r32a* |
| clock pin slew | 60 ps at TT (sign-off), 80 ps at every corner (SDC) | tile 47.1 ps at TT (sign-off), and no pin over 80 ps at any corner (`flow/checks/clock_slew.tcl`, 4.9 ps of margin at SS); top 38.9 ps at TT (sign-off), and no pin over 80 ps at any corner (10,443 clock pins, worst 69.3 ps at SS) | r32; r32a* |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, r12 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,375 synthesized, 35,184 routed, at SLOTS = 24 | r32 |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized; 43,904 routed | r04; r32a* |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20, 9,745.9 um2), 52.8% in the floorplan (held there, at most 53%), 54.9% routed | r21 |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 16.8% routed, top 6.5% | r32; r32a* |
| scan chains | at most 300 flops, one clock each | tile 24 chains of 225 or 226; top 23 clk_core chains of 245 or 246 and one clk_cfg chain of 93 | r32; r32a* |
| static IR drop | 1% in the tile, 2% at the top | tile 0.26%; top 0.88% on VDD, 6.1 mV (fed at its 12 M9 pins, with the whole block's power, 106.6 mW at TT) | r32; r32a* |
| tile power | reported | 7.24 mW at TT from the workload | r32 |
| bit slices | every register within 1 um of its site | 2,016 registers, none moved, on the routed tile | r32 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | tile 28 and 14; top 13 of 20 in control logic, 26 of 30 over all (open, the seven survivors argued in `signoff/pending`) | r32; r32a* |
| coverage | 90% of lines and branches | tile 100% lines, 99.0% branches; top 99.8% lines, 99.6% branches | r32; r32a* |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS in `make -j2 -k signoff`; top SIGNOFF OPEN, 27 checks passed and the mutants open (r32 in make: FAIL on setup at SS, -0.74 ps) | r32; r32a* |

The figures marked r32 come from r32's `make -j2 -k signoff` from an empty build
folder on bd400b4 (the tile's sign-off ran again by hand with `--record` on the same
build, which wrote its figures to `runs/signoff.csv`). Those marked r32a* come from
r32's build after the ECO `flow/eco/setup_at_ss_reference.tcl` of e1496b5: make's
targets for the top's final stage, views, flat timing and own checks, and the top's
sign-off by hand with `--record`
(`runs/records/r32-legal-eco-and-hold-rounds.rst`). The rows marked r21 come from
r21's `make signoff`. A star marks a run that took commits pulled in while it ran,
reused another run's stages, or ran its last stages by hand; `runs/runs.rst` says
which, and lists every run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs (the test command), side by side within 15 threads, about 20 minutes. It runs sign-off's function checks, its early checks and a timing view of a small stand-in with the top's clocks and reset bounds (`flow/tests/timing_view.py`), and the routed ECO's legalization of a fixed clock buffer swapped to a larger size beside a placed cell (`flow/tests/eco_legalize.tcl`). Sign-off's checks pass with an item that `signoff/pending` lists as open (the top's mutants), so it is a regression test and not a sign-off |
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
