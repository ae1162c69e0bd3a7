r28: the tile's views at slew budgets, the top's tree legalized while it is balanced
====================================================================================

r27's top read every check but the mutants as passed, and the project's own checks
found two misses that this run addresses at their causes (``signoff/pending``):

- flat timing read setup -19.7 ps at SS and hold -0.5 ps at FF on paths through the
  tile's timing view, which the top's sign-off read at +31.0 and +4.8 ps. The view
  took every input at zero slew and without the SDC's 0.95 and 1.05 derates, and
  its clock-to-output from the latest path alone (``r26-release-candidate.rst``);
- 20 clock pins over the SDC's 80 ps at SS: long spans of the tree stage's repair
  round the tiles, the history SRAMs' ``BUFx4`` clock buffers, the clock port's
  net.

What changed
------------

=========  ==========================================================================
commit     change
=========  ==========================================================================
46d24d9    ``abstract_liberty.tcl`` sets each input's slew to a budget by pin group
           (``flow/config/acq_tile.views.tcl``: SS ``feed_data`` 170 ps, ``feed_load``
           175, ``feed_last`` 100, ``feed_valid`` 60, ``scan_in`` 115, ``scan_en`` 55,
           ``rst_core_n`` 125, ``tile_id`` 10; FF 80, 100, 50, 45, 85, 30, 65, 10;
           TT as SS; ``clk_core`` 20 to 38 ps at SS and TT, 12 to 25 ps at FF), writes
           the model, measures each input's setup (data at its budget, capturing
           clock at its least slew) and hold (data at zero slew, clock at its
           budget) again on the tile's own timing with its derates, writes those
           values over the model's, and writes each budget as the pin's
           ``max_transition``. The top's SDC derates the tile's view by 0.87 early
           and 1.06 late. The tree stage (``cts_top_after.tcl``,
           ``cts_gate_taps.tcl``) legalizes before the balance and after each
           pass, follows the tiles' latest port registers with its slow target,
           settles the sinks again with pads after the SRAM attach and fixes
           the 1,939 cells of the register and tile trees in place; each SRAM's
           clock gate moves beside the SRAM's clock pin, with a ``BUFx12`` there;
           a ``BUFx16f`` drives the clock port's loads.
135e2bb    The port buffer goes in by the database (``insert_buffer`` had stopped
           the first start of this run with ``EST-0104``); ``eco_clock.tcl``
           repairs clock-pin slew after the routed balance: a net with a pin over
           70 ps at SS gets a ``BUFx12f`` half way along a one-bend route round the
           blocks to its far loads if they lie over 50 um away, else its driver
           grows; two rounds, each routed and extracted.
e5add78    Shared route-point and clock-buffer procedures (``clock_top_procs.tcl``).
7bbb40e    A driver grows to the weakest size with half as much drive again.
=========  ==========================================================================

How it ran
----------

r28 is a fresh clone of main at 46d24d9 (``/var/cache/kidwelly/r28``) whose build
folder is a copy of r27's without its sign-off, checks and flat folders. ``make -j2
-k signoff`` found the tile built (``stamp: abstract_liberty.stamp changed``), wrote
its three views, ran the tile's sign-off and own checks, and stopped the top in its
tree stage on ``EST-0104`` at the port buffer. The clone was pulled to e5add78 and
``make -j1 views-top`` started the top's tree stage again beside the tile's sign-off;
the clone was pulled to 7bbb40e during the top's detailed route, before the routed
ECO began. Every stage that ran therefore ran on the inputs of 7bbb40e. The top
runs on 12 threads.

The tile
--------

The three views' logs::

    timing view: 224 inputs at their budgets, clocks clk_core
    timing view: 894 checks measured again, largest change 24.52, 224 slew budgets written

(largest changes 24.52 ps at SS, 17.68 at TT, 16.64 at FF). The tile's sign-off on
the unchanged layout and its views: ``SIGNOFF PASS acq_tile: 27 passed``; its seven
own checks pass.

Before the run, the views of 46d24d9 were written for r27's tile and r27's routed top
was timed with them and the new derates (``sta``, one corner a session,
propagated clocks, the flow's mode): setup -32.9 ps at SS (TNS -95.3 ps) and hold
-9.4 ps at FF (TNS -577.8 ps), against +4.5 and +1.5 ps through r27's own views and
-19.7 and -0.5 ps flat. The views are conservative by 13 and 9 ps on those paths, and
the top has to repair them.

The top's tree stage
--------------------

::

    clock tree: BUFx16f_ASAP7_75t_L drives the clock port's loads from (1.1, 261.1) um
    clock top balance: 162 sinks, 0 more than 10 ps from the target 579.5 ps (SS) and 344.0 ps (FF), blended, worst -9.9 ps
    clock top balance: 162 sinks, 5 more than 10 ps from the target 579.5 ps (SS) and 344.0 ps (FF), blended, worst +21.8 ps
    clock tree: 1939 clock cells fixed in place

The second balance line is after the SRAM attach and the pads-only passes; the five
sinks left are late ones that pads cannot move. The SRAM clock leads came to 62.0,
38.1, 52.7, 31.3, 60.0, 34.6 and 58.9 ps at FF against the 60 ps planned: the
gates beside the SRAMs' pins, on the west edge, find fewer taps at the wanted
arrival. Hold repair put in 11,035 buffers (r26: 10,482). The stage took 16 minutes.

======================  ==================  ==================
top, flow's reports     r27 (r26's stages)  r28
======================  ==================  ==================
tree stage, setup SS    -85.2 ps            -146.0 ps
tree stage, hold FF     +2.5 ps             +3.6 ps
global route, setup SS  -5.4 ps (-30.3)     -34.8 ps (-342.1)
global route, hold FF   +4.1 ps             +4.2 ps
cells after the route   41,242              42,223
======================  ==================  ==================

The worst paths after the global route are the scan feeds into tile 6, as in r27
(``scan_in[160]`` into ``g_tile[6].u_tile/scan_in[16]``, -34.8 ps): four kept
``BUFx6f`` repeaters, 270 ps from the port to the pin, and the view's setup of
39.4 ps at the 115 ps budget where the pin sees 53 ps. The routed ECO may resize
those repeaters.

The detailed route did not converge: 12 to 14 violations from its tenth iteration
and 23 after its 64th, all on M6 and M7 over tile 5, 19 of them shorts of two tile 7
scan feeds (``scan_feed_7_in_4_2_net9900``, ``scan_feed_7_out_3_1_net9968``) with the
tile's obstruction on M6. Their global route is on M7 over the tile; the detailed
router drops to M6 at six places along it. The stage took two hours (r27: 42
minutes). The routed ECO routes such nets again.

The routed slew repair, tried on r27's routes
---------------------------------------------

Before r28 reached its routed ECO, ``eco_clock.tcl`` of 135e2bb ran by hand on a
copy of r27's detailed route (3 threads, r27's SDC, output in a scratch folder):
the same routed balance as r27's, then the slew repair, whose driver sizes then
stepped one place along the list (``BUFx4`` to ``BUFx4f``)::

    eco clock slew: round 1, 42 clock pins over 70 ps on 22 nets
    eco clock slew: net9992, 152.9 ps, 1 of 1 loads up to 124 um away, on clkbuf_top_slew_1_8
    eco clock slew: round 2, 16 clock pins over 70 ps on 10 nets
    eco clock slew: 6 clock pins over 70 ps after the repair
    eco clock: after the slew repair, 437 sinks, 174 more than 10 ps from the target 603.2 ps (SS) and 349.3 ps (FF), 36 of them early, blended, worst +91.1 ps
    eco clock: after the slew repair, setup -57.9 ps (SS), hold -27.7 ps (FF)

against 210 sinks off, setup -66.9 and hold -32.2 ps after the balance alone. The
six pins left are on the two clock ports' nets (``tile_clock_root/A`` and
``wire9980/A`` at 104 ps, ``clkbuf_0_clk_cfg/A`` at 74.7 ps; r28 has the port
buffer on ``clk_core``) and three history SRAM buffers at 70.6 to 70.8 ps (r28 has
``BUFx12`` there). ``net9992`` needed both rounds: its driver, ``wire10003``, stands
west of tile 6 and its load in the channel east of it, so that both one-bend
routes cross the tile; the first repeater, set half way along the straight bend
and moved out of the tile, landed in the channel 96 um from the driver, and the
second round put one half way again. A route through the row gap above the tile
would place them better; that is not written. The step of one place along the
sizes list barely moved the SRAM buffers (86.3 to 84.3 ps after two steps), which
is why 7bbb40e grows a driver by half again.

r28's routed ECO, as far as it went in this session
---------------------------------------------------

The routed balance (``eco_clock.tcl``), then the first round of the slew repair::

    eco clock: before, 450 sinks, 276 more than 10 ps from the target 559.0 ps (SS) and 332.2 ps (FF), 106 of them early, blended, worst -83.0 ps
    eco clock: 460 pads added, 23 taken off, 21 late sinks with no pad to take off
    eco: clock balance, 2 nets in violations of 6_3_route_drc.rpt to route again: scan_feed_7_in_4_2_net9900 scan_feed_7_out_3_1_net9968
    eco clock: after, 460 sinks, 197 more than 10 ps from the target 559.7 ps (SS) and 332.8 ps (FF), 11 of them early, blended, worst +46.5 ps
    eco clock: after, setup -50.1 ps (SS), hold -30.5 ps (FF)
    eco clock slew: round 1, 6 clock pins over 70 ps on 3 nets
    eco clock slew: net11216, 88.0 ps, 2 of 3 loads up to 114 um away, on clkbuf_top_slew_1_0
    eco clock slew: clkbuf_top_hop_7_clock, 87.4 ps, 2 of 2 loads up to 119 um away, on clkbuf_top_slew_1_1
    eco clock slew: net11226, 81.8 ps, 1 of 1 loads up to 111 um away, on clkbuf_top_slew_1_2

On r28's tree, then, six clock pins stood over 70 ps at SS after the routed balance,
the worst 88.0 ps, against 42 (the worst 152.9 ps) on r27's; the port buffer, the
SRAM buffers and the legalized tree took out the rest before any repair. The
balance left 197 of 460 sinks more than 10 ps off, the worst +46.5 ps (r27: 210 of
437, +87.2 ps).

The balance's detailed route ended again on 23 violations, the same two tile 7 scan
feeds: ``scan_feed_7_in_4_2_net9900`` short to the top's M6 obstruction over tile 5
(13 markers) and to its VDD and VSS (8), at x = 217.6 to 219.1 um. Their global
route is one M7 column over the tile (217.7 to 219.5 um, three feeds in adjacent
columns, where r27 had one); the M7 straps over the tiles drop through V6 to the
tiles' M6 supply pins, and a feed beside such a strap jogs to M6, as in r25. Each
routed ECO session routes them again, and so far each ends on them: left so, the
top fails DRC. Not mended: the feeds' repeaters need places whose M7 columns clear
the straps and their vias.

The run was stopped in the first round's route, at the end of the session's time
for runs; its tree, route and balance figures above are final, and nothing after
them was measured: not the slew repair's result, the timing ECO, the final stage,
the views, the top's sign-off, its own checks or flat timing. The clone's build
folder keeps every stage up to the detailed route, so the routed ECO can start
again from there.
