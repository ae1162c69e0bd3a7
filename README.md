# Kidwelly-ACQ

Kidwelly-ACQ is the pilot frame acquisition engine of a 400G coherent DSP. It captures
4,096 symbols of the equalizer tap into six history SRAMs, tests every candidate pilot
configuration of its pattern store against them in eight correlator tiles, and fits
frequency and phase to the best hypothesis. The 64-bit result goes to carrier recovery.
It is built on ASAP7 at 1.0 GHz with its own Yosys and OpenROAD flow, in two levels:
the tile `acq_tile`, hardened once and placed eight times, and the top `kidwelly_acq`.

![Placed top with its eight tiles](runs/kidwelly_acq_place.png)

The design is **not signed off**. It has been synthesized and placed at full size;
clock trees, routing, GDS and the sign-off runs are still to come. Open items stand in
`signoff/pending`.

## Targets and measured results

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | tile +81.0 ps, top +36.1 ps after placement, ideal clocks | r03, 5a3d44d; r05, 37a0fde |
| hold at FF, 8 ps uncertainty | slack >= 0 | tile -9.4 ps, top -15.7 ps before the clock tree (repair after CTS) | r03, r05 |
| throughput | at most 528 cycles a pass | 528 cycles a pass, 176 hypotheses a pass in the workload (192 in a full pass at 24 slots) | bench workload, c0030f1 |
| tile size | about 24,000 cells (ceiling 48,000) | 33,032 synthesized, 31,584 placed, at SLOTS = 24 | r03, 5a3d44d |
| top's own size | about 18,000 cells (ceiling 36,000) | 24,476 synthesized | r04, 5a3d44d |
| tile outline and utilization | near-square at 52% | 90.3 x 107.9 um (1.20), 52.5% in the floorplan, 51.3% placed | r03, 5a3d44d |
| top outline and channels | 2:1, channels at most 12 um | 250.0 x 500.0 um, channels 11.5 and 12.0 um | r05, 37a0fde |
| SLVT share | at most 28% of cells at each level | tile 18.5%, top 9.7%, placed | r03, r05 |
| scan chains | at most 300 flops | 5,401 tile flops for 24 chains; not stitched yet | r03 |
| tap and result budgets | 650 ps in and out | constrained; not measured before the clock tree | |
| register port budgets | 1.8 ns in and out | constrained; not measured before the clock tree | |
| routing layers | tile M1 to M6, top M1 to M7 | set in the flow; not routed yet | |
| static IR drop | 1% in the tile, 2% at the top | not run | |
| bit slices | every register within 1 um of its site | placed FIRM at their sites; the routed check is not written yet | r03 |
| sign-off | SIGNOFF PASS at every level | bench passes at both levels; mutants open (signoff/pending); the other checks not run | c0030f1 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs (the test command) |
| `make place-tile` | the tile from RTL through placement, in `build/acq_tile/` |
| `make place-top` | the top through placement, in `build/kidwelly_acq/` |
| `python3 model/acq_model.py tests/cases/*` | recomputes every test case with the reference model |
| `python3 model/gen_cases.py` | regenerates the test cases |

`build/` is best made a link to a scratch disk before the first run. Every stage
writes its database under `build/LEVEL/` and is redone when the content of its inputs
changes.

Tools needed: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, `jq`, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

## Documents

- `doc/plan.rst`: the specification's plan, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and reset behaviour
- `doc/integration.rst`: notes for the chip's top-level integration
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
