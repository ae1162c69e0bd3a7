r14 and r15: the tile's routed ECO, the top's scan feeds and its global router
===========================================================================

r14 is ``make -k -j2 signoff`` in a clean checkout of 1b267b8, with ``build/`` a link
to an empty folder. The tile's stages up to the detailed route ran at that commit.
894c5d2 (the top's scan-feed repeaters, and the routed ECO's slew session leaving
nets kept from repair) was pulled into the checkout while the tile was in its
detailed route, so the tile's routed ECO, final stage, views, sign-off and checks
and all the top's stages after synthesis ran at 894c5d2. For the tile that commit
only adds an empty hook to the placement script, which had already run, and a
branch of the ECO's slew session that found no kept net over a limit.
r14 was stopped in the top's detailed route, once r15 had taken over the top.

r15 is the same make in a second clean checkout, of 2c33de7 (three settling passes
in the top's clock balance), started from a copy of r14's build folder with
``make -k -j2 THREADS=5 -o build/acq_tile/6_final.odb -o
build/kidwelly_acq/1_synth.v signoff``. ``-o`` keeps make from redoing the tile
and the top's synthesis, whose inputs differ from r14's only by the placement
hook. Its top redid placement (the stamp now lists ``scan_feeds.tcl``; the result
matched r14's, 28,673 cells, +3.1 ps) and everything after it at five threads.

Tile
----

The tile of r14 is r13's tile with the routed ECO's second session
(``eco_slew.tcl``), which found no pin over a limit after the ECO's hold repair.

.. code-block:: text

   figure                          r13 (5b81546)          r14 (1b267b8, ECO at 894c5d2)
   setup, hold (FF) at sign-off    +42.2, +8.2 ps         +30.4, +5.1 ps
   port skew SS / TT / FF          47.9 / 36.1 / 29.5     48.0 / 35.9 / 29.3 ps
   clock latency SS / TT / FF      310.2 / 222.9 / 173.9  309.3 / 218.4 / 167.6 ps
   clock-pin slew at TT            49.6 ps                46.6 ps
   cells routed                    35,267                 35,505
   utilization, routed             55.0%                  55.2%
   power at TT, IR drop            7.26 mW, 0.25%         7.26 mW, 0.29%
   slew misses (SS / TT / FF)      46 / 0 / 0 pins        0 / 0 / 0 pins
   sign-off                        FAIL (electrical)      FAIL (electrical, stale pending rows)

Sign-off passed every check but one, and that one only because two rows of
``signoff/pending`` no longer had a miss under them:

.. code-block:: text

   fail pending/slew/func/SS: nothing fails under the pending row acq_tile:electrical:slew/func/SS: remove the row
   SIGNOFF FAIL acq_tile (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

7ae335c removed the rows. The tile's sign-off has not been run again since.

The project's own checks passed but for clock slew: 41 pins over the SDC's 80 ps at
SS, 5 at TT, none at FF. The worst are the roots of three hold-gate subtrees:

.. code-block:: text

   clock_slew: clkbuf_0_g_slot[16].u_slot.hold_clk/A 155.9 > 80.0
   clock_slew: clkbuf_0_g_slot[17].u_slot.hold_clk/A 113.9 > 80.0
   clock_slew: clkbuf_0_g_slot[18].u_slot.hold_clk/A 134.3 > 80.0
   clock_slew: clkbuf_leaf_16_g_lane_best[0].u_best.gated_clk/A 81.5 > 80.0

The tree builder puts each gate's subtree root on the gate's own site;
legalizing then moved the roots of the hold gates 15 to 22 um away in the dense
slot rows, and the ``ICGx1`` drives that wire. The other 38 pins are the inputs of the
lane-best gate's leaf buffers, which a ``BUFx4`` drives over 27 by 19 um at 80 to
82 ps. Trials on r14's placement, each the tree, global route and detailed route:

.. code-block:: text

   trial      change                                            tree at SS: ungated, target, worst sink   hold buffers   pins over 80 ps at SS (routed, before ECO)
   r14        (as run)                                          279.8, 266.7, +53.2 ps                    1,709          41 after the ECO
   tilects2   gates with a root over 4 um away become ICGx3     295.5, 277.1, +56.1 ps                    1,861          16, all lane-best leaf inputs (80.1 to 81.8 ps)
   tilects3   + a tree buffer driving over 12 buffers upsized   305.6, 264.2, +123.2 ps                   2,792          (not measured)

Upsizing the gates cleared the roots. Upsizing the lane-best gate's buffers
shortened the deepest subtree, which lowered the target by 13 ps, and the taps
then left one sink 123 ps late and doubled the hold buffers: that change was
dropped. The gate upsizing is committed for the next tile run; the 16 leaf
inputs at 80 to 82 ps remain open.

Top
---

The scan feeds
~~~~~~~~~~~~~~

``scan_feeds.tcl`` (894c5d2) puts a ``BUFx6f`` just north of each tile row that a
tile's scan feed crosses and keeps the feeds from repair. At the placement's
estimate the worst feed met its budget with room (trial on r13's placement:
scan_out[172] +128.2 ps, ideal clocks). On the global routes it did not:

.. code-block:: text

   stage (r14)       setup WNS (SS)   worst endpoint
   placement           +3.1 ps        (ideal clocks)
   clock tree        -132.7 ps        scan_in[157] to g_tile[6].u_tile/scan_in[13]
   global route      -240.4 ps        g_tile[5].u_tile/scan_out[8] to scan_out[128]

   scan_feed_5_out_8_08312/Y (BUFx6f_ASAP7_75t_R)   48.2 fF   delay 39.4
   scan_feed_5_out_8_18313/A                        slew 694.9 ps   wire 232.0 ps

The guide of that span runs on M1 to M3 only, west along the row gap to the
central channel, up the channel and back east: about 300 um for a span of 120 um.
Sampling the router's grid after a plain global route of r14's tree showed why.
Over every tile, M5, M6 and M7 had all their tracks used, although the tile's
abstract obstructs only M1 to M6:

.. code-block:: text

   M7 row across 160 270 247 374: 153 gcells, 153 full, free tracks 0.0
   M7 row across 20 100 50 400: 53 gcells, 6 full, free tracks 320.0

With the abstract's M6 obstruction taken out (a scratch LEF, read with the
placement's DEF) M7 over the tile was free in 148 of 153 gcells and the span routed
straight up on M7; CUGR (``global_route -use_cugr``), with the abstract as it is,
found M7 free too but left 21 overflows. The global router thus treats the layer
above a block's obstruction as closed where the obstruction lies. An obstruction
made at the top (``odb::dbObstruction_create`` on M6 over each tile) does not close
M7: with it and the open abstract, M6 stayed closed over the tiles and M7 was free
in 148 of 153 gcells. The feeds' worst slack at the global route, with ideal
clocks on r14's placement:

.. code-block:: text

   tile abstract and top obstruction                           scan_out worst    scan_in worst
   M6 obstructed over the whole tile (as run)                     -125.9 ps         -87.8 ps
   M6 obstructed by the tile's own shapes                          -27.7 ps         -65.3 ps
   no M6 obstruction in the abstract                               +19.0 ps        +128.3 ps
   no M6 obstruction in the abstract, M6 obstructed by the top     +19.2 ps        +114.2 ps

The second row leaves 63 of 153 gcells of M7 closed in a row across a tile, since
the tile's own M6 wires cut across the columns. A trial that moved the tile's
signals off M6 (M2 to M5, M6 for the supply straps) was stopped in the tile's
global route, whose overflow was not gone after 43 extra iterations. The last row
is committed with this record: the tile keeps routing on M1 to M6, the top reads a
second abstract of the tile open on M6 (``acq_tile_route.lef``), and the top's
power grid script obstructs M6 over each tile once its vias have landed on the
tiles' M6 pins. The hand-off abstract of the tile is unchanged. The top must run
again for it.

The clock tree
~~~~~~~~~~~~~~

r14's top tree ended with its ungated registers between 560.8 and 782.7 ps at SS,
wider than r13's 587 to 688 ps. Its eight passes had swung the worst sink from
+160.1 to -341.8 ps and back, and its last pass made one sink 168.9 ps late:
moving a sink to an earlier tap loads the tap and moves the other sinks on it.
A scratch trial of the balance on r14's saved tree with three more passes that
only add and take off pads, which move no other sink, ended with every sink but
one within 10 ps of the target (2c33de7). In r15:

.. code-block:: text

   clock top balance: pass 8, 139 sinks, worst +37.4 ps before it; 8 moved to earlier taps, 25 buffers added, 17 removed, 0 late with no tap; 2 unloaded tree buffers removed
   clock top balance: pass 9, 139 sinks, worst +168.9 ps before it; 0 moved to earlier taps, 12 buffers added, 14 removed, 1 late with no tap; 0 unloaded tree buffers removed
   clock top balance: pass 10, 139 sinks, worst -16.1 ps before it; 0 moved to earlier taps, 3 buffers added, 1 removed, 1 late with no tap; 0 unloaded tree buffers removed
   clock top balance: pass 11, 139 sinks, worst +17.8 ps before it; 0 moved to earlier taps, 0 buffers added, 1 removed, 1 late with no tap; 0 unloaded tree buffers removed
   clock top balance: 139 sinks, 1 more than 10 ps from the target 593.6 ps (SS) and 364.1 ps (FF), blended, worst +13.6 ps
   clock top balance: ungated registers at slow from 574.6 to 619.5 ps, mean 601.6 ps

.. code-block:: text

   stage (top)       r14 setup (SS)   r14 hold (FF)   r14 cells   r15 setup (SS)   r15 hold (FF)   r15 cells
   placement            +3.1 ps         -11.4 ps       28,673        +3.1 ps         -11.4 ps       28,673
   clock tree         -132.7 ps          -2.2 ps       41,600      -133.1 ps          -1.8 ps       41,023
   global route       -240.4 ps         -16.5 ps       44,559      -245.7 ps         -15.7 ps       43,472

Hold repair at the tree found 3,407 endpoints in r14 (11,193 buffers) and 3,449 in
r15 (10,618 buffers): most of them are the 1,536 capture-plane inputs and the scan
paths between clusters, which need delay whatever the tree does.

The detailed route of r15 ended with one violation, an M4 spacing between a
scan-feed net routed along the edge of tile 3 and the tile:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:g_tile\[3\].u_tile net:scan_feed_5_out_4_1_net8295
   	bbox = (158.4830, 296.9280) - (158.5440, 296.9520) on Layer M4

The routed ECO started from -310.6 ps of setup at SS and -49.1 ps of hold at FF on
the extracted routes, added 1,110 hold buffers and routed 2,188 nets again:

.. code-block:: text

   stage (r15 top)     setup WNS (SS)   TNS (SS)      hold WNS (FF)   hold WNS (SS)   cells    routing violations
   detailed route        -310.6 ps        (n/a)         -49.1 ps        (n/a)           43,472   1
   routed ECO            -309.4 ps      -17,545 ps       -8.9 ps        -15.2 ps        44,582   1

The violation moved with the feed's route (to y = 321.07 um) and stayed. The
ECO's slew session then found 158 pins over their slew or capacitance limit, all
on nets that the flow keeps from repair: the scan feeds' detoured spans and the
port nets of the feeds' port buffers. It left them, and said so for each net:

.. code-block:: text

   eco slew: 158 pins over their slew or capacitance limit
   eco slew: scan_feed_5_out_8_1_net8303 is kept from repair (dont_touch) and stays over its limit
   eco slew: 0 nets driven from a BUFx4_ASAP7_75t_R

Keeping the feeds from repair is a weakness as well as a guard: a feed span that
routes long stays over its limit, and only its placement can mend it. Setup is
the scan feeds' detours. The top's final stage, views and sign-off of r15 ran
after this record was written, if at all; the next run takes the fix of 63476fe.

Next run
--------

r16, ``make -k -j2 signoff`` in a clean checkout of fa4b719 (the top's abstract
open on M6 with its own M6 obstruction, and the tile's gates upsized), was started
in the last hour of this session and will not have finished by its end. Its tile
tree matched the trial (18 gates resized, ungated registers at 295.5 ps against
a target of 277.1 ps at SS, 1,861 hold buffers) and its global route read +7.0 ps
of setup at SS and +2.9 ps of hold at FF. Its stamps follow content, so the next
session can continue it in the same folder if that is kept. f400b55, which only
stops the ECO's slew session when it buffered no net, was pulled into r16's
checkout while its tile was in the detailed route, before its routed ECO.
