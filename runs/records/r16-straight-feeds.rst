r16 and r17: the open abstract at the top, straight scan feeds and the tile's clock slew
========================================================================================

r16 is ``make -k -j2 signoff`` in a clean checkout of fa4b719, with ``build/`` a link
to an empty folder. Three later commits were pulled into the checkout while it ran,
each before the first stage that reads what it changes:

- f400b55 (the routed ECO's slew session stops when it buffered no net), before the
  tile's routed ECO;
- 8a11a6e (straight scan feeds, and a global route that assigns layers by
  resistance at the top), before the top's placement;
- c822e1e (the scan-shift check's model of the ``ICGx3`` gate) was committed after
  the tile's checks had run, and that check was run again by hand (below).

For the tile, 8a11a6e changes only ``global_route.tcl``, by a setting that the tile
does not give; its global route had run before it.

r17 ran the top alone, at 489b87e with four threads and a lower priority, in a copy
of r15's build folder (r14's tile) with ``make -o build/acq_tile/6_final.odb -o
build/kidwelly_acq/1_synth.v``, so that the top's open abstract (63476fe) could be
read about an hour before r16's top reached the same stages.

Tile (r16)
----------

.. code-block:: text

   figure                          r14 (1b267b8, ECO at 894c5d2)   r16 (fa4b719, ECO at f400b55)
   setup, hold (FF) at sign-off    +30.4, +5.1 ps                  +33.5, +9.3 ps
   port skew SS / TT / FF          48.0 / 35.9 / 29.3 ps           41.2 / 30.4 / 26.7 ps
   clock latency at SS (mean)      309.3 ps                        299.2 ps
   clock-pin slew at TT            46.6 ps                         51.1 ps
   hold buffers at the tree        1,709                           1,861
   cells routed                    35,505                          35,182
   utilization, routed             55.2%                           55.0%
   power at TT, IR drop            7.26 mW, 0.29%                  7.24 mW, 0.24%
   own clock-slew check (SS/TT/FF) 41 / 5 / 0 pins over 80 ps      17 / 0 / 0 pins over 80 ps

The tile's global route read +7.0 ps of setup and +2.9 ps of hold at FF, its
detailed route +33.1 ps and -0.4 ps; the routed ECO added 85 hold buffers and its
slew session found no pin over a limit. The port registers' latency that the top
reads (``clock_latency.tcl``) is 315.2, 225.1 and 174.6 ps at SS, TT and FF.

Sign-off passed every check but ``record``, whose wire length was 2.7% under the
figure in ``runs/signoff.csv`` (r13's), against a tolerance of 2%:

.. code-block:: text

   fail wire_length_um: 1.9596e+05, recorded as 2.0132e+05 (within 4.03e+03)
   SIGNOFF FAIL acq_tile (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The tile's rows of ``runs/signoff.csv`` were renewed from a second sign-off of
r16's tile with ``--record``.

Two of the project's own checks failed. The scan-shift check stopped on the 18
gates that the tree had upsized to ``ICGx3``, for which it had no model; with the
model of c822e1e the same check passed on r16's routed tile (24 chains, 5,401
flops, 20 s). Clock slew passed at TT (worst margin 13.0 ps) and FF (15.1 ps), and
failed at SS on 17 pins, all under the lane-best gate: the upsized gates cleared
the hold-gate roots (155.9 ps in r14), and one ``BUFx4`` of the lane-best subtree
still drives 16 leaf buffers over 27 by 19 um:

.. code-block:: text

   clock_slew: clkbuf_2_1__f_g_lane_best[0].u_best.gated_clk/Y 80.6 > 80.0
   clock_slew: clkbuf_leaf_0_g_lane_best[0].u_best.gated_clk/A 81.6 > 80.0
   check clock_slew: FAIL acq_tile ss func: 17 of 7057 clock pins over the limit

Two trials of the tree on r16's placement (``t1``) made stronger the drivers whose
loads read over a slew limit at SS on placement parasitics:

.. code-block:: text

   trial   drivers made stronger                                  deepest subtree, target   worst sink
   r16     (as run)                                               183.3, 277.1 ps           +56.1 ps
   t1a     every tree driver over 60 ps, before the target        165.9, 259.6 ps           +113.0 ps
   t1b     drivers inside gate subtrees over 80 ps, after it       183.3, 277.1 ps           +49.1 ps

In t1a the stronger drivers made the deepest subtree shallower, the target fell
with it, and gates that find no tap early enough within 25 um came up to 113 ps
late; r14's trial of upsizing the lane-best buffers had failed the same way
(+123.2 ps). The target is the earliest tap anywhere plus the deepest subtree,
which assumes that the deepest gate can tap near the root. t1b takes the target
first and then makes stronger only the two lane-best buffers (90.4 and 82.4 ps at
their loads on placement parasitics), and measures the subtrees again, so that the
lane-best gate needs only a later tap.

Top
---

The scan feeds over the open abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r17's top read the tile's abstract open on M6, with its own M6 obstruction over
each tile (63476fe). Its tree balanced every sink within 10 ps of the target
(593.6 ps at SS, 353.6 ps at FF, blended) and its global route, after repair, read
-100.0 ps of setup at SS (TNS -517 ps), against r15's -245.7 ps (TNS -17,545 ps).
The feeds still set the worst slack:

.. code-block:: text

   scan_in[161] (in)                                 1062.9
   wire1343/Y (BUFx6f)              28.0 fF          1099.3
   scan_feed_6_in_17_08357/A        slew 243.1 ps    1178.4   (wire 79.2 ps)
   scan_feed_6_in_17_18358/A        slew  99.4 ps    1287.5
   scan_feed_6_in_17_28359/A        slew 189.3 ps    1408.8
   g_tile[6].u_tile/scan_in[17]                      1467.6   slack -100.0 ps

The repeaters stood on a diagonal from the tile's pin (x = 62.9 um) to the port
(x = 138.6 um), and the guide of the first span left the port, ran east to the
channel between the tile columns (x = 147.1 um) and down it on M3 for 113 um,
and back west along the row gap on M2. The second span, 25 um from the channel,
ran straight over tile 2 on M7. Ports near the east edge of a column went down
the 1.2 um strip between the east tiles and the die's edge on M3 the same way.
Three trials of the global route alone, without its repair, on r17's tree:

.. code-block:: text

   trial            change                                        setup WNS (SS)   TNS (SS)    worst feed
   base             (as r17)                                      -56.3 ps         -3,074 ps   tile 6 scan_in[17] -52.9 ps
   straight         repeaters moved straight south of the port    -56.0 ps         -2,763 ps   tile 7 scan_in[22] -56.0 ps
   res              global_route -resistance_aware                -50.2 ps         -1,517 ps   none among the 20 worst

With the repeaters straight below the port the span to tile 6 went to about +4 ps,
but the spans next to the east edge still ran down the strip on M3. Assigning
layers by resistance put the long spans on M7 (scan_in[161]'s first span went
from 164 to 87 ps) and took about 25 minutes at three threads against 4. Both
are committed in 8a11a6e: the repeaters stand straight south of the port, but for
the one just north of the tile on a scan_out feed, which stays over the tile's
pin so that a repeater drives the turn in the row gap; and the top's first global
route runs with ``-resistance_aware``. r16's top took both.

t1b is committed as ef8e47e. The trial went on from its tree to the routed tile
(``make -o build/acq_tile/5_place.odb checks-acq_tile`` in a scratch checkout of
c822e1e with the change, four threads), and sign-off's clocks and slack checks
ran on it (``signoff run --only clocks,slack``, so no sign-off):

.. code-block:: text

   figure                               r16                     t1b
   worst sink at the tree (SS)          +56.1 ps                +49.1 ps
   routed, before the ECO: clock pins   17 over 80 ps at SS     none (worst 73.8 ps)
   own clock-slew check, final          17 / 0 / 0 pins         0 / 0 / 0 (margins 6.2 / 16.4 / 19.6 ps)
   port skew SS / TT / FF               41.2 / 30.4 / 26.7 ps   40.3 / 33.5 / 29.8 ps
   clock latency at SS (mean)           299.2 ps                300.2 ps
   setup, hold (FF) at sign-off         +33.5, +9.3 ps          +31.6, +10.0 ps
   cells routed                         35,182                  34,951

Its scan-shift, chains and SLVT checks passed as well; the four-state, bit-slice
and floorplan checks could not run, since the scratch build held no synthesis
netlist or floorplan database, and they were not run elsewhere on it. t1b is not
a sign-off: the tile of the next ``make signoff`` carries the change.

r16's top
~~~~~~~~~

r16's top ran with the tile of r16, the straight feeds and the resistance-aware
global route (8a11a6e), and, pulled in before its routed ECO, the ECO's setup
repair (ea5c963) and the slew session's stronger drivers (3693d4e).

.. code-block:: text

   stage (top)        setup WNS (SS)   TNS (SS)      hold WNS (FF)   cells    note
   placement            -56.3 ps         -452 ps       -11.7 ps      28,696   scan_out feeds of tile 6, ideal clocks, placement wire model
   clock tree           -71.3 ps       -1,638 ps       -19.6 ps      42,856   12,403 hold buffers (3,559 endpoints)
   global route         -32.1 ps         -122 ps       -10.8 ps      43,572   no scan feed among the misses
   detailed route       -31.8 ps         (n/a)         -58.6 ps      43,572   2 routing violations (M6, below)
   routed ECO         -2,311.7 ps     -78,839 ps       -10.1 ps      44,896   1,315 hold buffers, 1 routing violation

The tree put all 138 sinks within 10 ps of the target (590.7 ps at SS, 362.3 ps
at FF, blended); the ungated registers came between 586.5 and 620.4 ps at SS. At
the global route the feeds met their budgets: the worst paths were a capture-plane
input and the search's best-candidate registers. The capture-plane input
``tap_data[588]`` carried seven hold buffers, with +48.3 ps of hold left at FF and
+98.9 ps at SS, and missed setup by 32.1 ps; setup repair on that database
without removing buffers reached +0.6 ps (ea5c963 puts it in the ECO).

The detailed route ended with two shorts on M6 between a clock net and the
obstruction that the top draws over each tile:

.. code-block:: text

   violation type: Short
   	srcs: obstruction:  net:clk_pad_8_6710850
   	bbox = (146.9970, 40.0000) - (147.0000, 40.0320) on Layer M6
   violation type: Short
   	srcs: obstruction:  net:clknet_1_1_0_u_centre.data_clock
   	bbox = (146.9970, 243.5200) - (147.0000, 243.5520) on Layer M6

Each is the M6 end of a via on the channel's first M5 track (x = 147.024 um),
which overhangs the tile's east edge by 3 nm; 40 iterations left both.
59c2b10 stops the obstruction 40 nm inside the tiles' west and east edges.

Hold at FF went from -10.8 ps at the global route to -58.6 ps on the extracted
routes, on 790 endpoints, most of them scan inputs between the centre's feed
registers and the rows'. The clock of the centre's feed registers came apart in
the routing. Clock arrival (ps) at two of them, estimated on the global routes
and extracted after the detailed route:

.. code-block:: text

   register clock pin                          global route SS / FF   routed SS / FF
   u_centre.feed_data[42]                      596.5 / 351.9          646.8 / 402.8
   u_centre.feed_data[67]                      597.6 / 352.9          595.7 / 356.3
   g_row[0].u_row.feed_data[42]                556.3 / 321.3          590.7 / 357.6
   g_row[3].u_row.feed_data[67]                611.8 / 359.1          637.6 / 385.0

One branch of the centre's gated subtree, which runs the height of the central
channel, arrived 50 ps later once routed, while another stayed where the estimate
put it. The routed ECO then added 1,315 hold buffers, and its incremental global
route ended with congestion (GRT-0115, allowed there). Some of the rerouted nets
went a long way round: on the worst path five hold buffers within 13 um of each
other, at the corner of the channel and the gap above tile 6, drive 46 to 82 fF
each with 341 to 600 ps of wire delay, and ``u_centre.feed_data[67]`` to
``g_row[0].u_row.feed_data[67]`` missed setup by 2,311.7 ps. The slew session
then found 241 pins over their limits, left the kept feed nets (dont_touch) and
repaired 104 nets. Its detailed route stood at 1 violation after its sixteenth
iteration when r16 was stopped, at 09:17, to give r18 the cores; r16's top has no
final database, views or sign-off.

The 50 ps come from one net. On the clock path of ``u_centre.feed_data[42]`` every
stage matches its estimate within a few ps but the net from
``clkbuf_4_4_0_u_centre.data_clock`` to the first of its three wire repeaters
(``wire9947``), which the global route's estimate gave 10.1 fF and the extraction
34.0 fF: the detailed router took it about 130 um out of its guide, in the central
channel that carries the centre's and the rows' logic and faces the tiles' pins.

.. code-block:: text

   min path, SS                                 global route         routed
   clkbuf_4_4_0_u_centre.data_clock/Y           10.1 fF, 550.6 ps    34.0 fF, 539.3 ps
   wire9947/Y (BUFx6f)                          25.9 ps of delay     82.5 ps of delay
   u_centre.feed_data[42]$_DFF_P_/CLK           637.1 ps             690.2 ps

Not yet mended: the detailed router detours clock nets in the central channel, and
the routed ECO's hold buffers there then detour further. The next attempt should
start from the channel's routing (its capacity as the global router sees it, and
the clock nets routed ahead of the signals), not from more repair.

r18
---

r18 is ``make -k -j2 signoff`` in a clean checkout of ef8e47e (the tile's
stronger subtree buffers), started while r16's top was in its detailed route.
ea5c963 (the ECO's setup repair) was pulled in before the tile's routed ECO, and
59c2b10 (the M6 obstruction inside the tile edges) and 3693d4e (the slew
session's stronger drivers) before the top's power grid; 3693d4e came after the
tile's routed ECO. The tile:

.. code-block:: text

   figure                          r16                     r18
   setup, hold (FF) at sign-off    +33.5, +9.3 ps          +38.4, +9.6 ps
   port skew SS / TT / FF          41.2 / 30.4 / 26.7 ps   37.9 / 31.7 / 28.6 ps
   clock-pin slew at TT            51.1 ps                 49.5 ps
   cells routed, utilization       35,182, 55.0%           35,093, 54.9%
   power at TT                     7.24 mW                 7.24 mW
   own checks                      5 pass, 2 fail          all 7 pass (clock slew at every corner)
   sign-off                        FAIL record only        FAIL electrical

The routed ECO's slew session found 10 scan-enable pins of slot 19 at 321 ps
against 320 ps, on a net that a ``BUFx16f`` drives, and put a ``BUFx4`` after that
buffer; the net's 55 loads then read 453 ps at SS and 408 ps at TT, and sign-off's
electrical check failed on them:

.. code-block:: text

   fail slew/func/SS: 55 pins over; worst g_slot[19].u_slot.seg_q_q[11]$_DFF_P_/SE 0.453 ns (at most 0.32)
   SIGNOFF FAIL acq_tile (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

3693d4e gives a driving buffer at least as strong as the slew buffer the next
size up instead. It was checked only by a dry run of the session on r18's tile,
after the fact (the code path and the resize, no routing); the tile's ECO has
not run with it. r18's top reached its global route at -13.9 ps of setup at SS
(TNS -41 ps) and -8.3 ps of hold at FF, and was in its detailed route when this
was written, at 18 violations after its fifth iteration (8,699 after the first);
whether the M6 shorts at the tile edges are gone is not known yet.
