r19 and r20: M7 beside the tile edges, the top balance, and a signed-off tile from make
======================================================================================

r19 is ``make -k -j2 signoff`` in a clean checkout of 487e12e, with ``build/`` a
link to an empty folder. Two later commits were pulled into the checkout while it
ran, each before the first stage that reads what it changes:

- 6041039 (an M7 band inside each tile's west and east edges, ``pdn_top.tcl``),
  before the top's power grid;
- 347d5cf (the routed ECO frees the top's scan feed cells for sizing; the slew
  session shares a strong buffer's many loads with a copy of it), before the
  top's routed ECO. The tile's ECO had run at 487e12e.

r20 is ``make -k -j2 signoff`` in a clean checkout of 347d5cf. 08ddfa2 (the top
balance sheds a late cluster's padding first, ``cts_gate_taps.tcl``) was pulled in
before the top's clock tree; the tile's stages do not read that script, so the
tile of r20 is the tile of 08ddfa2 as well.

Every trial below ran in a scratch folder from a database of r18 or r19, with the
committed scripts of the day.

The tile
--------

.. code-block:: text

   figure                          r18 (ef8e47e*)      r19 (487e12e)       r20 (347d5cf)
   setup at SS, hold at FF         +38.4, +9.6 ps      +39.6, +10.0 ps     +31.6, +10.0 ps
   cells routed, utilization       35,093, 54.9%       35,092, 54.9%       34,951, 54.8%
   slew session                    BUFx16f to BUFx4    BUFx16f to BUFx24   none needed
   pins over a limit after it      55 (453 ps)         18 (327.9 ps)       0
   sign-off                        FAIL electrical     FAIL electrical     SIGNOFF PASS
   own checks                      7 of 7 pass         7 of 7 pass         7 of 7 pass

In r19 the slew session found 10 scan-enable pins of slot 19 over the ``SDFHx1``
limit of 320 ps. Their net (``net1325``) has 55 loads in one bit-slice column, x =
56 um, y = 44 to 58 um, and 9.8 fF of wire. Its ``BUFx16f`` driver put out 28 ps,
and the far pins saw over 320 ps, from the wire's resistance. A ``BUFx24`` in its
place (3693d4e) left 18 pins over, at up to 327.9 ps. With 347d5cf the session gives
a strong buffer with 16 or more loads a copy of itself at the centre of the farther
half of them. Run again on r19's ECO database, it put ``slew_copy_0`` on 27 of the
55 loads. No pin was over a limit, and setup and hold were as before (+39.6 ps at SS,
+10.0 ps at FF).

r20's tile routed differently from r19's from the global route on. The two clock-tree
stages report the same figures, but the global route's M2 resource differs by two
tracks, so the databases were not identical. The scripts of both stages are the same
at 487e12e and 347d5cf. The cause was not found.
r20's slew session found no pin over a limit, and its sign-off passed every check:

.. code-block:: text

   SIGNOFF PASS acq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   setup +31.6 ps (SS), hold +10.0 ps (FF), +18.7 ps (SS); port skew 44.9 ps; clock latency 300.2 ps (SS)
   clock-pin slew 49.0 ps; 34,951 cells, 54.8%; 7.23 mW; IR drop 0.24%; 0 DRC violations
   lines 100%, branches 99.0%; mutants 28 of 30, 14 of 20 in control logic

The project's own checks all passed on it: four-state, scan shift, chains, bit
slices, SLVT (16.9%), floorplan, and clock slew at every corner and mode (worst
margin 6.2 ps at SS, 16.4 at TT, 19.6 at FF).

The top: shorts on M6 at the tiles' east edges
----------------------------------------------

r18's top was in its detailed route at the end of the last session, 18 to 22
violations after 18 iterations. A trial detailed route from its global route (8
threads, 6 iterations, DRC report written) ended on 18 violations: 13 shorts and 2
spacing markers on M6 against the tile obstruction, 3 more on M4 and M5 at one net.
All of them are at the east edge of the western tiles (x = 147.0 um), and none are
at the west edge of the eastern tiles (158.544 um). Each one is the landing of a via
from an M7 track over the tile, 56 to 376 nm inside its edge, down to M6 (for
example ``clknet_leaf_79_clk_core`` at y = 36.0 um, ``net9895`` at 126.5 um).

The global router's cells are 0.57 um wide from the origin. The cell from 146.49 to
147.06 um lies 510 nm over the western tiles, and the router counts all its M7 tracks,
but a via down lands in the channel only from the last of them. At the eastern
tiles the straddling cell lies 84 nm over the tile. A region adjustment on M7 over
those cells did not serve: OpenROAD reduced capacities that the grid's M7 straps had
already taken to zero, and reported ``GRT-0114`` underflows (762) with capacities of
65,532. The fix is an M7 obstruction 0.6 um wide inside each tile's west and east
edges, wider than the router's cell (6041039). A global route of r18's tree with the
bands had no overflow, the same slack (-13.9 ps at SS, -8.3 ps at FF) and 0.9% less
M7 resource.

r19's top, with the bands, finished its detailed route with no violation
(7,709 after the first iteration, then 665, 300, 10 and 0).

The top: scan feeds after the detailed route
--------------------------------------------

On the trial route of r18 (extracted), setup was -77.2 ps at SS on ``scan_out[166]``,
and hold was -23.1 ps at FF. The first span of that feed runs from the ``BUFx6f``
above tile 6's pin at x = 60 um for 87 um east on M6 in the row gap. It then runs
120 um north on M7 to the next repeater (56 fF), with 160 ps of slew and 200 ps at
the next stage. At the global route the path had more than -2.6 ps. The repeaters and
their nets were kept from repair (dont_touch). With 347d5cf the routed ECO frees the
cells, and only the cells, for sizing. An ECO trial on that route freed 960 cells.
After repair_design had buffered 8 long nets (9 buffers), setup repair went to
+0.3 ps at SS with 29 threshold swaps, and hold repair added 602 buffers, to
+5.0 ps at FF. The trial was stopped in its detailed
route, which could not converge over the 18 M6 shorts of its base.

The top: clock balance on r19's placement
-----------------------------------------

r19's top placement (the tile of 487e12e, the M7 bands) had 139 balance sinks. The top
balance swung from +177.2 to -336.7 ps and back through its eight moving passes.
Clusters that came late with only the balance's padding below them found no earlier
tap in the settling passes (37 to 40 a pass), and 39 sinks ended more than 10 ps off
the target (worst +115.3 ps). Hold repair at the tree then stopped at its limit of 30%
buffers (12,305) with -52.8 ps left at FF, and the global route read -80.6 ps at SS and
-45.9 ps at FF.

With 08ddfa2 a late cluster first sheds the padding below its first buffer, which
moves no other sink. A trial tree on r19's placement ended with 1 sink off (+27.1 ps).
The ungated registers came from 575.5 to 610.9 ps at SS, and hold repair put in
10,485 buffers, to -0.4 ps at FF, with setup at -98.4 ps at SS. A global route from
that tree read -16.9 ps at SS and -6.8 ps at FF (r18: -13.9 and -8.3).

r20's top tree, built with 08ddfa2 on its own placement (138 sinks), settled in six
passes with every sink within 10 ps (worst -9.2 ps, target 588.4 ps at SS and 353.1 ps
at FF). Hold repair put in 10,540 buffers, to +0.4 ps at FF, with setup at -84.8 ps at
SS.

r19's top: routed ECO and sign-off
----------------------------------

After the detailed route (no violation) the routed ECO read -56.4 ps of setup at SS
and -28.6 ps of hold at FF. It freed the 960 kept feed cells for sizing and added
1,076 cells; its route ended with no violation. The slew session then found 39 pins
over a limit. It gave 39 feed drivers the next size (``BUFx6f`` to ``BUFx8``), and 17
pins stayed over. The final report read -30.3 ps at SS and -3.0 ps at FF, with 44,828
cells.

Sign-off (``signoff run`` in the make run) passed placement, size, structure, grid,
design, equiv, parasitics, corners, bench, coverage, crossings, gatesim, power and
IR drop. It judged these:

.. code-block:: text

   OPEN  electrical   7 of 13: slew at every corner and mode, 17 pins over at SS (worst wire1138/A 459.7 ps, limit 320 ps)
   OPEN  slack        32 of 36: setup -27.0 ps at SS (20 of 14,902 endpoints, u_pass_control.u_config_fetch.entry_q[86]),
                      output setup -30.7 ps (scan_out[214]), hold -3.0 ps at FF (u_gather.feed_data[189]/SI), func and shift
   FAIL  macros       14 of 15: the tile's LEF in the toml (acq_tile.lef) is not the one the top was made with
   FAIL  routing      6 of 7: nothing fails under the pending routing row, which should go
   OPEN  lvs          6 of 7: one short, VDD to VSS to g_row[2].u_row.feed_data[53] to the inside of g_tile[0].u_tile
   OPEN  mutants      1 of 2: 13 of 20 caught in control logic (1 more proved equivalent)

Later in the same run, exceptions, constrained and sdc passed, and clocks was judged
OPEN (13 of 16). Port registers came up to 78.6 ps from their mean at SS (266 of
1,622 over 50 ps), from the unsettled balance. Clock-pin slew reached 98.7 ps at TT
on the gather flops (107 of 5,730 pins over 60 ps). Last came drc, OPEN with 67
markers of M6.AUX.3 (M6 may not bend) and 100 of M6.S.1 (M6 spacing). All of them
lie in the top's own shapes 0.2 to 4 um inside the west tiles' east edges, at (145.24,
239.72), (146.77, 239.72), (145.91, 487.83) and (142.98, 353.14) um among others.
145.91 um is where the tile's M6 supply pins end in the mirrored tiles. Then levels,
OPEN, since r19's tile had failed its own sign-off, and record, FAIL, since the
top's rows of ``runs/signoff.csv`` are still r08's. The verdict:

.. code-block:: text

   SIGNOFF FAIL kidwelly_acq (not signed off): 19 passed; failed: macros, routing, record;
   open: mutants, drc, lvs, slack, clocks, electrical, levels ``signoff run --only macros`` on r19's top, with the toml naming
the routing abstract (f0a89c7), passed 15 of 15 items. The routing row left
``signoff/pending`` (7efa6ce).

The LVS short was not found. The net it names runs only between tiles 4 and 5, in the
row-2 channel (y = 239.7 um), with no wire near tile 0. The short is therefore
elsewhere on the supply nets, and sign-off wrote no place for it.

r20's top, as far as it had gone
--------------------------------

r20's top (08ddfa2's balance, r20's tile) read -7.9 ps of setup at SS and -8.5 ps of
hold at FF at its global route, the best of any top so far. Its detailed route ended
with no violation. Extracted, setup was -11.8 ps at SS, but hold fell to -63.4 ps at
FF. The misses are the scan-enable pins of ``u_feeder.g_plane[1].select_q``
(``scan_en`` is left free in the flow's constraints). Their gate's clock arrives at
478.6 ps at FF, against a target of 353.1 ps. The gate is tapped early, and its
clock comes down a chain of long-wire buffers that repair put in (``wire9879`` to
``wire9875``). Once routed, that chain carried 50.5 and 35.5 fF, with 94.3 ps in
``wire9875`` and 66.2 ps in the pad after it (``clkbuf_top_pad_209``). So a clock
gate's early tap far from the gate, through the congested west strip, is what the
detailed route lengthens, as the centre's subtree was in r16. The routed ECO added
404 cells; r20 was in the ECO's detailed route when this was written.
