r26: make signoff on two jobs, the routed balance at 20 ps a pad, and the tree's crossings
=========================================================================================

r26 is ``make -j2 signoff`` in a clean clone of main, with ``build/`` a link under
``/var/cache``: the release run's candidate. It was started at 48828ba, and
restarted three times, each time with ``git pull`` and make started again, so that
every stage ran with the commit that it names:

- at 102e3ee during the tile's global placement (the top's stages on 12 threads);
- at 23ac39a during the tile's detailed route (f458c02 and 23ac39a pulled; every
  stage before it had the same inputs, so make took them as built);
- at 5a4948d during the top's tree stage, as ``make -j2 -k signoff`` (23ac39a's
  crossing step taken out again, see below). The tile's sign-off and its own
  checks are make targets without a file, so they ran again, with the same verdict.

The tile's stages ran at 23ac39a, whose tile inputs are those of 5a4948d; the top's
from its tree stage on ran at 5a4948d.

Trials on r25's routes
----------------------

**The routed balance at 20 ps a pad (r25a).** ``eco_clock.tcl`` of 0c53a66 (d0c5d6a's 20 ps
a pad) was run by hand on a copy of r25's detailed route (``6_3_route.odb`` and its
extraction), on 6 threads::

    eco clock: before, 426 sinks, 303 more than 10 ps from the target 620.5 ps (SS) and 354.3 ps (FF), 218 of them early, blended, worst -132.3 ps
    eco clock: 463 pads added, 22 taken off, 15 late sinks with no pad to take off
    eco clock: after, 427 sinks, 125 more than 10 ps from the target 621.4 ps (SS) and 355.1 ps (FF), 23 of them early, blended, worst +51.5 ps
    eco clock: after, setup -51.6 ps (SS), hold -30.8 ps (FF)

r25's own balance, at 17 ps a pad, had added 526 pads and left 160 sinks off (138
late, worst +52.3 ps), setup -69.3 ps and hold -42.3 ps. The sinks were then
measured again before and after, by the balance's own procedures, and matched by
their first register (408 of 427 matched):

- the ungated sinks and the gates came to the target: 3 late and 18 early of 142,
  and a padded ungated sink moved 19.2 ps a pad on the mean;
- 95 of the 266 clusters inside a gate's subtree stayed late, by +7.5 ps on the
  mean. Their gates had no pad before them to give, or too few: ``g_row[2]``'s
  clusters ran from +5.6 to +49.9 ps before and from +0.6 to +26.1 ps after,
  ``u_gather``'s from -132.3 to +40.2 ps before and from +0.8 to +30.9 ps after. A
  gate can come earlier on the routes only by its own pads, so the clusters later
  than that stay late;
- the worst, ``u_feeder.g_plane[1]``'s gate and its four clusters (+46.6 to +51.5
  ps), hang on one wire across a tile (below).

The worst setup misses after it were the capture planes' inputs (-27 ps on
``u_capture.g_plane[0]`` and ``[1]``, 139 endpoints under 0 ps at SS), and the worst
hold misses scan inputs between gather and centre registers (-30.8 ps at FF, 406
endpoints), which the ECO's hold session then buffers.

**The short at tile 5.** r25's detailed route ended on two markers of one short,
``scan_feed_7_out_3_1_net8701`` with VSS and with the M6 obstruction, on M6 from
x 217.65 to 219.12 um at y 251.28 um. The net's route (written as DEF from r25's
``6_3_route.odb``) runs north on M7 at x 219.088 um, east of a grid strap at x 218.72
um over tile 5, jogs west on M6 at y 251.280 um, inside tile 5's north edge (255.144
um) and over its VSS pin (251.265 to 251.553 um), and goes on north on M7 at x
217.680 um to its buffer's pin just outside the tile. Its global route had asked for
M7 in a column from x 217.74 to 218.31 um, west of the strap. The ECO's routes leave
a net that they do not change alone, and r25's routed balance kept both markers. So
f458c02: each routed ECO session routes again the signal nets named in the
violation report of the detailed route before it (on r25's report the procedure
returns that one net; a report naming a net that the database lacks stops it).

**Clock pins over 60 ps on r25's routes.** Read with OpenSTA at TT on r25's
extracted detailed route, before the ECO: 1 of 5,756 clock pins over 60 ps, the
clock pin of ``u_feeder.g_plane[1]``'s gate at 120.3 ps (r24's sign-off: 80 of
5,730). Its driver was ``wire9991``, a buffer of the tree stage's last long-wire
repair in the spine, 100 um east of the gate across tile 2: the repair had buffered
one tap net, which fed the history and feeder gates in the west column and the
report row's leaves on the spine, along its Steiner tree through a row gap and up
the spine. A step that moves such a load up its buffer chain to a driver with a
clear route (23ac39a's ``cts_crossings.tcl``), tried on r25's tree database, moved
that gate alone, through one repeater and one pad, 595.0 ps before and 599.8 ps
after at SS on estimates.

Changes
-------

========  ==================================================================================
commit    change
========  ==================================================================================
48828ba   the sign-off runs take the flow's thread count, so that ``make -j2 signoff`` can
          run the top's stages beside the tile's sign-off
102e3ee   the top's stages run on 12 threads, the tile's on 6; the tile's sign-off on 3
          cores beside them, the top's on 8 beside the flat timing and the own checks
f458c02   each routed ECO session routes again the nets of the last detailed route's
          violation report
23ac39a   the crossing step at the end of the top's tree stage (taken out by 5a4948d)
5a4948d   23ac39a taken out again: in r26's tree stage, after the balance, it moved 61
          loads, most of them inner buffers of the register tree and of the gather and
          centre subtrees, ten of them onto the root's ``BUFx4``, and left many 20 to 89
          ps later than before on estimates with no pad to take off (its log is read
          above; r26's tree stage was stopped and run again without it)
========  ==================================================================================

The tile
--------

r26's tile (35,167 cells) gave **SIGNOFF PASS acq_tile** with all 27 checks, twice
(the second time after the restart at 5a4948d)::

    figures: ... synth_cells=33375 die_area_um2=9745.9 core_area_um2=9303.7 cell_area_um2=5072.1 wire_length_um=1.9593e+05 power_mw=7.2398 period_ns=1 setup_slack_ns=0.0332 hold_slack_ns=0.00973 timed_endpoints=27555 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS acq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +33.2 ps at SS (``tile_id[1]`` to a pilot gate's enable), hold +9.7 ps at FF
(``scan_in[5]`` into a pattern register), port skew 35.2, 29.3 and 26.3 ps at SS, TT
and FF (549 port registers, none over 50 ps), clock-pin slew 49.1 ps at TT, 7.24 mW
at TT, SLVT 16.8%, record passing. Its seven own checks passed (``checks: 7 passed,
0 failed``), twice. r25's tile had +37.2 ps of setup on 6 threads from a checkout
that had taken commits during its run; r26's tile is the same design from one
commit.

The top
-------

The tree stage (5a4948d) settled 162 sinks within 10 ps (worst -10.0 ps; ungated
registers 575.7 to 602.2 ps at SS, mean 588.5 ps; target 585.8 ps). The tree stage's
report: setup -85.2 ps at SS on estimates (r25: -78.3 ps), hold +2.5 ps at FF. Global
route: no overflow, setup -5.4 ps at SS (TNS -30.3 ps), hold +4.1 ps at FF (r25: -6.2
and +3.7 ps).

The detailed route (12 threads, 37 min 46 s) ended with **no violations** after 11
iterations. On its extraction, before the ECO: setup -17.2 ps at SS, hold -30.7 ps
at FF (r25: -34.2 and -28.3 ps). The routed balance::

    eco clock: before, 436 sinks, 263 more than 10 ps from the target 603.8 ps (SS) and 349.5 ps (FF), 67 of them early, blended, worst -109.8 ps
    eco clock: 253 pads added, 86 taken off, 40 late sinks with no pad to take off
    eco clock: after, 437 sinks, 218 more than 10 ps from the target 603.2 ps (SS) and 349.3 ps (FF), 6 of them early, blended, worst +88.5 ps
    eco clock: after, setup -67.6 ps (SS), hold -32.2 ps (FF)

Measured as in r25a (418 of 437 sinks matched): unlike r25's, r26's routed tree
came late against the tree stage's estimates. Before the balance the ungated sinks
and gates were +16.2 ps late on the mean (68 late, 8 early of 143) and the clusters
inside gates +10.5 ps (120 late, 58 early of 275); after it +11.4 ps (43 late) and
+17.4 ps (160 late). The latest sink before the balance, a cluster of 24
``u_fit.u_cordic`` registers at +83.1 ps, reads at SS (capture path)::

     1   39.3   34.7   19.8 1447.2 ^ wire10003/Y (BUFx12f_ASAP7_75t_SL)
     2   17.8   43.7   77.4 1524.6 ^ wire10002/Y (BUFx6f_ASAP7_75t_SL)
     1    9.6   40.6   55.4 1580.0 ^ clkbuf_top_hop_13/Y (BUFx4_ASAP7_75t_L)
    24   12.3   28.3   43.4 1623.4 ^ clkbuf_pad_1_12810213/Y (BUFx8_ASAP7_75t_L)

so 625.0 ps at the register against the target 603.8 ps: the long-wire repair's
``wire10003`` drives 39.3 fF of routed wire. The late sinks hang below such wires
and the taps' hops, which routed come later than their estimates, and the routed
balance can only take off pads that a sink has. Across the last four routed balances
setup went from -90.8 to -91.3 ps at SS (r24), -34.2 to -69.3 ps (r25), -34.2 to
-51.6 ps (r25a) and -17.2 to -67.6 ps (r26), read in each balance's log. What this calls for, and was not
done here: a balance that sees the routed tree's delays before the detailed route
(the tree stage's balance timed on global-route parasitics), or sinks left with
pads to lose.

The ECO's hold session then added 1,194 cells (2,574 nets routed again, no
violations after the route) and reported setup -23.8 ps at SS (TNS -234.7 ps) and
hold -10.8 ps at FF on 2 endpoints. The slew session found no pin over a limit and
buffered those 2 hold misses (2 cells, 4 nets routed again, no violations). The
threshold session closed setup::

    eco vt: before, setup -23.8 ps (SS), hold 0.2 ps (both corners)
    eco vt: round 1, 48 endpoints under 0.0 ps, 220 cells to SLVT, setup 0.0 ps
    eco vt: after, setup 0.0 ps (SS), hold 0.2 ps (both corners), 220 cells to SLVT, 2 kept for hold

The ECO's report (``6_4_eco_summary.txt``): setup WNS 0.0 ps and TNS 0.0 ps at SS,
hold +0.2 ps at FF and +4.8 ps at SS, 42,605 cells, SLVT 6.9%.

The final stage and the views followed; each view loaded (``views: load``): the
netlist with its SPEF and SDC at SS, worst setup -0.3 ps in ``func`` by the views'
own OpenSTA load; the GDS in KLayout, 250.02 by 500.04 um, the tile placed 8 times;
the LEF in OpenROAD with 2,124 pins and supplies on M9; the Liberty at SS, TT and FF
with 2,122 ports. The top's latency target (``clock_latency.tcl``) failed to link
the top (ORD-2013 on ``g_tile[0].u_tile``: it read no macro or block abstract;
123da68 mends it). The top's sign-off then ran with 8 cores beside the flat
timing; its log, when r26 was stopped::

    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 236 s
    PASS  electrical   13 of 13 items passed, 238 s
    FAIL  slack        36 of 37 items passed, 241 s
            fail pending/*: nothing fails under the pending row kidwelly_acq:slack: remove the row
    PASS  corners      11 of 11 items passed, 247 s
    PASS  crossings    8 of 8 items passed, 260 s
    PASS  bench        14 of 14 items passed, 583 s
    PASS  coverage     3 of 3 items passed, 674 s
    PASS  routing      6 of 6 items passed, 692 s
    PASS  macros       15 of 15 items passed, 714 s
    PASS  power        4 of 4 items passed, 775 s
    PASS  gatesim      20 of 20 items passed, 782 s
    PASS  lvs          7 of 7 items passed, 999 s
    PASS  ir           2 of 2 items passed, 1075 s

Every timing item passed; the worst, read from the check's own tables
(``timing/MODE/CORNER/sta.tsv``): setup +0.2 ps at SS (``u_search_best.best_hyp[1]``),
+92.9 ps at TT, +134.5 ps at FF; hold +4.8 ps at SS, +5.6 ps at TT, +0.2 ps at FF
(``u_centre.feed_data[185]/SI``); output setup +32.7 ps at SS (``scan_out[166]``),
output hold +25.1 ps at FF; the same in ``shift`` with its own periods. The pending
row is gone. Flat timing (``make flat-timing`` inside ``make signoff``), ``func``:

========  ===========  ============
corner    setup WNS    hold WNS
========  ===========  ============
SS        -22.6 ps     -46.0 ps (TNS -8,927.6 ps)
TT        +108.1 ps    -26.8 ps
FF        +161.9 ps    -18.0 ps
========  ===========  ============

The worst flat hold at SS is ``tap_data[1440]`` into ``u_capture.g_plane[0].plane_q[240]``,
its capture clock at 686.6 ps against 519.4 ps at the input's reference; at FF
``scan_in[209]`` into ``g_row[0].u_row.feed_data[19]``. Why the flat budgets and the
top's own differ so, was not read in this session.

r26 was stopped there, in the top's sign-off, at the end of a session. In the
next, ``make -j2 -k signoff`` ran again in the clone at 957ef23, which changed
only documents, the pending rows and ``clock_latency.tcl`` (an input of no stage):
make found every stage built, ran the top's latency target, the tile's sign-off
and own checks again (the same verdict, SIGNOFF PASS acq_tile), the flat timing,
the top's own checks and the top's sign-off, this time to its end.

The top's sign-off
------------------

::

    PASS  slack        36 of 36 items passed, 180 s
    OPEN  clocks       14 of 16 items passed, 1998 s
            fail slew/func/TT: 74.173 ps (at most 60), g_report[0].u_report.rep_data[2]$_DFF_P_/CLK; 384 of 5730 pins over
    OPEN  mutants      1 of 2 items passed, 3349 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4292 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       15 of 20 items passed, 0 s
    SIGNOFF FAIL kidwelly_acq (not signed off): 26 passed; failed: record; open: mutants, clocks; not applicable: lock, frozen, antenna, rebuilt, faults

It is the first top to pass slack, electrical, DRC, LVS, gate-level simulation,
equivalence and levels in one run. The port registers lie within 50 ps of their
mean arrival at every corner, so the clocks check fails only on clock-pin slew at
TT. The record check compares with ``runs/signoff.csv``, which held r08's figures
(setup -297.6 ps, 39.4 mW), and the mutants stay open as their pending row argues.

The slow clock pins hang on pads of the routed balance. On r26's databases, the
``clkbuf_pad_*`` and ``clkbuf_top_pad_*`` buffers that drive more than one load:

=============  =========================  ==========================
database       BUFx2 driving several      BUFx8 and BUFx4 driving
               loads                      several loads
=============  =========================  ==========================
6_3_route      0                          111 and 35
6_4_clock      22 (459 loads)             92 and 32
6_final        22 (459 loads)             92 and 32
=============  =========================  ==========================

``balance_unpad_chain`` takes off the pad after a late cluster's first buffer. Once
the chain above a cluster is down to one ``BUFx2`` pad, the pad after it is the
cluster's own ``BUFx8`` or ``BUFx4``, and the registers then hang on the ``BUFx2``
(``clkbuf_top_pad_225`` drives 24 registers at 103.8 ps of slew at SS). So 108df50
keeps each cluster's own buffer: a pad after the first buffer is taken off only
while the pad below it serves one load, and then the first buffer itself if that is
a pad. The tree stage calls the same procedure from ``cts_gate_taps.tcl``, where
r26's tree showed no such pad; it is unchanged there, since a change to
``clock_balance_procs.tcl`` is an input of both levels' tree stages.

The project's own clock-slew check failed on the final top at every corner (467
of 9,169 clock pins over 80 ps at SS, 9 at TT, 6 at FF). Beside the pads, it
finds the wires between the long-wire repair's buffers, which are slow before
any ECO. At TT on the extracted detailed route::

    net9992 driver wire10003 BUFx12f_ASAP7_75t_SL fanout 1: worst 147.4 at wire10002/A
    net9971 driver wire9982 BUFx6f_ASAP7_75t_L fanout 4: worst 113.7 at u_gather.u_gate.u_icg/CLK
    net10047 driver wire10058 BUFx4f_ASAP7_75t_SL fanout 1: worst 91.7 at wire10057/A
    u_history_0.ram_clock_drive10789 driver u_history_0.u_gate.u_icg_drive10800 BUFx4_ASAP7_75t_L: worst 82.7 at u_history_0.u_sram/clk

``wire10003`` and ``wire10002`` stand 123 um apart, and the route between them
detours to 204 um on M6 and M7 (39.5 fF extracted, 22.4 fF on the tree stage's
estimate). Such spans are what the tree stage's balance cannot see: measured
again on r26's three databases with the balance's own procedures, the routed
arrival of a sink came +17.6 ps (SS) after the tree stage's estimate and +26.2 ps
after the global route's for ungated sinks and gates, and the error grew with the
number of repeaters above a sink (+21.6 ps below two, +49.6 ps below seven). The
global route predicts the routes no better sink by sink (11.9 ps of spread against
11.4 ps), so a balance on its parasitics would still have left some 205 of 436
sinks more than 10 ps off. The extracted capacitance of the M7 spans was 1.46
times their estimate. The saved tree database also holds the tree off its balance:
85 of 162 sinks are more than 10 ps off on the tree stage's own estimates, against
none in the balance's log. The stage was run again from r26's placement with the
sinks measured after each step (3 threads; it matched r26's balance and attach logs
line for line, and 84 sinks off at its end):

=============================  ======================  ======================
step                           sinks over 10 ps, own   clock cells moved over
                               target                  5 um, largest
=============================  ======================  ======================
end of the balance             0                       n/a
SRAM gates' attach             5                       0
first ``detailed_placement``   64 (worst +59.6 ps)     73, 47.9 um
repair, 10,482 hold buffers    64                      0
second ``detailed_placement``  64                      0, 1.3 um
``optimize_mirroring``         65                      0
=============================  ======================  ======================

The balance times every clock cell where the scripts put it, and nothing is
legalized before the first ``detailed_placement``. The long-wire repair's repeaters,
placed on straight lines across the tiles, are moved most (``wire9998`` at (101.4,
84.0) inside ``g_tile[6]`` went 47.9 um to the tile's west edge), and 51 of the 52
sinks that moved more than 10 ps hang below one of them. The balance's SS target
also goes stale in ``cts_gate_taps.tcl``, which hangs five top sinks on the tiles'
trunk and refreshes only the FF target. In trials of the stage that legalized
before the balance and after each of its passes, refreshed the SS target each
pass, balanced again after the SRAM attach and then locked the clock cells, 2 sinks
ended more than 10 ps off (worst +10.4 ps), at about 10 ps of setup on estimates.
These are the tree stage's next fixes; none is in the flow.

Flat timing
-----------

The flat run above read the top's SDC on both levels' netlists, so its port
budgets counted from the register nearest the mean arrival of every register, the
tiles' 56,000 included: ``g_tile[4].u_tile/g_slot[21].u_slot.hold_i_q[2]/CLK`` at
519.4 ps at SS, where the top's own timing takes ``u_capture.g_plane[4].plane_q[47]``
at 573.5 ps. Every port path moved by the difference, and the -46.0 ps came from that
and not from the tiles. e8bca35 writes the constraints out as the top alone resolves
them (with each tile by its timing view) and times both levels flat against those:

========  ==========================  ==========================
corner    setup WNS flat (top alone)  hold WNS flat (top alone)
========  ==========================  ==========================
SS        -21.2 ps (+0.2 ps)          +4.8 ps (+4.8 ps)
TT        +91.4 ps (+92.9 ps)         +5.9 ps (+5.6 ps)
FF        +135.6 ps (+134.5 ps)       -0.3 ps (+0.2 ps)
========  ==========================  ==========================

``shift`` gives setup +148.1, +411.6 and +561.3 ps and the same hold. Two figures
differ, and both through the tile's timing view. At SS, ``scan_in[156]`` into
``g_tile[6].u_tile/scan_in[12]`` and the first flop of its chain reads -21.2 ps flat
and +14.7 ps in the top's sign-off, through the view. At FF, ``g_tile[3]``'s
``rep_data_q[59]`` into ``g_report[1]`` reads -0.3 ps flat and +4.0 ps in the
sign-off (whose worst hold, +0.2 ps, is ``u_centre.feed_data[185]/SI``).

The view is optimistic for three reasons, found by writing it again with one
setting changed at a time. The tile's own timing with the derates taken off
matches it within 0.01 ps on all 224 inputs:

- ``write_timing_model`` leaves out the SDC's 0.95 and 1.05 derates, which are worth
  14 to 22 ps on an input's check at SS and 8 to 16 ps at FF. The top's derates do
  not reach a check arc.
- It takes every input at zero slew. In the top the tile's data pins see up to
  164 ps at SS (76 ps on the mean) and the clock pin 21.5 to 32.8 ps.
- Its clock-to-output tables come from the late path alone. The top's 0.95 on
  them leaves the early path 4 to 28.5 ps optimistic for hold at SS.

========================  ===========  ==========  =============  =============
``scan_in[12]`` at SS     view setup   view hold   own setup      own hold
========================  ===========  ==========  =============  =============
as written (slews 0)      -97.2 ps     141.9 ps    -77.9 ps       161.9 ps
data 80/0, clock 35/20    -77.1 ps     151.7 ps    -56.1 ps       172.2 ps
top's slews (64.5, 24.4)  n/a          n/a         -62.2 ps       149.0 ps
========================  ===========  ==========  =============  =============

A view written at bounded slews by pin group, with each input's checks measured
again with the derates and each budget written as the pin's ``max_transition`` so
that the top is held to it, was conservative at every input in a trial (SS setup
1 to 26 ps pessimistic, hold 0.6 to 23 ps): the top then read -31.9 ps on that scan
path, 11 ps below the flat figure. It changes the views, so every stage of the top;
it is not done.
