r31: scan feeds clear of the straps, and the routed sessions on the clock port's parasitics
==========================================================================================

r30 was the first top of the present flow to reach its final stage, and its
sign-off failed where r27's had passed: three scan feeds shorted to VSS (routing
and LVS), slack (setup -8.7 ps at SS, hold -3.8 ps at FF), port skew (52.5 ps
against 50 ps) and flat timing (setup -0.4 ps, hold -2.8 ps). r31 mends the two
causes and lays the top out again with ``make -j2 -k signoff`` from an empty build
folder.

Causes
------

**The shorts.** Each short lay where a feed's repeaters stood under a VSS and VDD
pair of M7 straps, 1.2 um wide, with the pair's V6 vias onto the tiles' M6 supply
pins below. On r30's final database ``scan_feed_6_in_21_2_net9636`` runs from its
repeater above tile 4 to the next one above tile 6, both at x 142.8 um, under the
pair at x 142.21 to 143.39 um. It leaves the first down the M7 column at x 142.10
um, west of the pair, and reaches the second from the column at x 143.50 um, east
of it. Over a tile only M7 is free, so the router crossed under the pair on M6 at
y 251.28 um, on the tile's VSS pin. 88 of r30's 673 repeaters stood under an M7 strap.

**The timing.** The routed ECO's last report on r30 read setup +0.3 ps and hold
+1.6 ps, and the final stage, on the same routes with fill added, read -8.5 ps and
-3.8 ps, close to sign-off's -8.7 ps and -3.8 ps. The clock port's ``BUFx16f`` and its net were both named
``clock_port_drive``. Every session after the detailed route (the routed clock
balance, the hold, slew and threshold sessions) read that net from the SPEF with
120 rejected nodes a corner (STA-1652, warnings only), and so timed the clock's
root wire unlike sign-off. Only the final stage renamed the net (23a8833). The
balance, hold repair and setup recovery had all worked to that reading.

The extraction was compared too. Sign-off's ``SS.spef`` of r30's top equals the
flow's ``6_final.spef`` line for line below the header, and setting the cut
layers' resistances in the database, as sign-off's script does, left the flow's
extraction of r30's tile unchanged, so the parasitics were not a cause.

What changed
------------

=========  ==========================================================================
commit     change
=========  ==========================================================================
00aadaa    ``scan_feeds.tcl`` reads the M7 straps' columns from the grid, widens
           each by 0.5 um, and moves any repeater spot that would reach into one to
           its nearer side. ``cts_top_after.tcl`` names the clock port's net
           ``clock_port_drive_net``. ``read_parasitics`` in ``timing_setup.tcl``
           reads a SPEF at both corners and stops on any warning of the reader;
           every routed session uses it. The top's setup margin is 2 ps, since
           sign-off takes the budgets' reference register at each corner alone
           (-8.7 ps on r30 where the flow read -8.5 ps).
32f6ac2    Documents and a bench comment only (the register port reset's minimum
           length), pulled before the top's first stage.
=========  ==========================================================================

Trials before the run, on r30's databases: the placement stage of 00aadaa on r30's
stitched top left none of the 673 repeaters under a strap (88 in r30).
``read_parasitics`` stopped on r30's ``6_4_eco`` database and SPEF (240 warnings)
and passed on its ``6_final``.

How it ran
----------

A clone of 00aadaa in ``/var/cache/kidwelly/r31``, with an empty build folder,
started ``make -j2 -k signoff`` at 00:14. 32f6ac2 was pulled at 00:25, while the
tile was in global placement; it touches no stage's input. The tile's views were
written by 01:06 and its sign-off ended at 01:41, the top's final stage at 02:46,
its views at 03:09, flat timing at 03:10 and the top's own checks at 03:15.

The top
-------

=======================  ===============  ===============  ===============================
stage                    setup (SS)       hold (FF)        notes
=======================  ===============  ===============  ===============================
placement                -30.9 ps         -26.6 ps         3 of 673 repeaters under a strap
clock tree               -138.7 ps        +3.0 ps          r30: -137.3 ps, +3.5 ps
global route             -36.4 ps         +3.2 ps          r30: -32.3 ps, +4.2 ps
detailed route           n/a              n/a              0 violations in 12.8 minutes
                                                           (r30: 6, about 30 minutes)
routed balance, before   -85.8 ps         -33.0 ps         318 of 457 sinks off
routed balance, after    -79.5 ps         -42.4 ps         442 pads, 249 of 460 sinks off,
                                                           worst +86.5 ps; slew repair
                                                           leaves no clock pin over 70 ps
hold, slew, threshold    +2.3 ps          +0.8 ps          1,050 hold cells, 25 to SLVT
final                    +2.3 ps          +0.8 ps          43,442 cells, 0 violations
=======================  ===============  ===============  ===============================

Three repeaters still stood under a strap after placement's legalization, at the
turn spots of tile 6's scan_out chains 2, 19 and 20, above the tile, each reaching
0.08 to 0.19 um into a strap column: the legalizer moved them after
``scan_feeds.tcl`` had set them clear. They turn in the row gap, where M6 is
free, and the detailed route has no violation on them.

Hold at FF ended at +0.8 ps, under the 5 ps margin: the hold session buffered
every endpoint under it, and the slew session's route left six endpoints under 0 ps,
which it buffered again.

Flat timing
-----------

``make flat-timing`` passes in every mode and corner (r30: fails in all six)::

    func  SS   setup +0.4 ps    hold +0.9 ps
    func  TT   setup +99.1 ps   hold +2.0 ps
    func  FF   setup +149.2 ps  hold +0.8 ps
    shift SS   setup +144.2 ps  hold +0.9 ps
    shift TT   setup +410.0 ps  hold +2.0 ps
    shift FF   setup +558.2 ps  hold +0.8 ps
    flat timing: PASS, 6 modes and corners

The project's own checks
------------------------

``make checks-kidwelly_acq`` on r31's top: four-state, scan shift (216 chains),
chains, SLVT (6.2% of 43,442 cells), clock slew (10,371 clock pins in both modes at
SS, TT and FF; the worst ``clkbuf_3_7_0_g_row[2].u_row.data_clock/A`` at 69.7 ps at
SS against 80 ps) and floorplan all pass. The
tile's seven pass as well.

Sign-off
--------

Within make, ``signoff run signoff/kidwelly_acq.toml -j 8`` took 46 minutes::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row kidwelly_acq:slack: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row kidwelly_acq:lvs: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row kidwelly_acq:routing: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row kidwelly_acq:clocks: remove the row
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL kidwelly_acq (not signed off): 24 passed; failed: routing, lvs, slack, clocks; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

Each of the four failed only on its r30 row in ``signoff/pending``, which sign-off
fails once nothing fails under it. The record check compared r31's figures with
r27's in ``runs/signoff.csv`` and passed them within 2%. ``make -j2 -k signoff``
therefore ended in ``make: *** [flow/signoff.mk:39: signoff-top] Error 1``, with
the tile's sign-off, flat timing and both levels' own checks passed.

The four rows, and the rows of flat timing and of the top's clock-slew check, were
then taken out of ``signoff/pending``, and sign-off ran again on the same build
with ``--record -j 14`` (40 minutes), which wrote r31's figures to
``runs/signoff.csv``::

    PASS  routing      0 shorts, 0 violations, 0 of 47562 signal nets open
    PASS  lvs          0 shorts, 0 of 47564 nets open
    PASS  drc          3 of 3 items passed
    PASS  slack        setup/func/SS: +0.000511 ns, tap_data[408] to u_capture.g_plane[0].plane_q[68]
                       hold/func/FF and hold/shift/FF: +0.000802 ns, g_report[2].u_report.rep_data[54] to g_row[2].u_row.feed_data[107]/SI
    PASS  clocks       port_skew/func/SS/clk_core: 0.033373 ns (at most 0.05), 0 of 1621 port registers over
    OPEN  mutants      control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kidwelly_acq (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

Against r30's timing, layout and deck checks (``runs/records/r30-top-views.rst``):

=========  ==============================================  ==============================
check      r30                                             r31
=========  ==============================================  ==============================
routing    FAIL, 3 shorts on M6 and V6 at y 251.28 um      PASS, 0 shorts, 0 violations
lvs        FAIL, 1 short, VSS to three scan feeds          PASS, 0 shorts, 0 opens
slack      FAIL, setup -8.7 ps (SS), hold -3.8 ps (FF)     PASS, +0.5 ps and +0.8 ps
clocks     FAIL, port skew 52.5 ps at SS                   PASS, 33.4 ps at SS
=========  ==============================================  ==============================

Power reads 106.5 mW at TT from the workload (r27: 104.5 mW). r30's 48.0 mW came
from a run of the timing, layout and deck groups alone, without the function
group; why it read lower was not looked into. IR drop is 0.76% (5.3 mV) on VSS.

What was not checked, and weaknesses
------------------------------------

- ``make -j2 -k signoff`` did not run on the commit that records r31. That commit
  adds this record, the README, the pending list without the six mended rows, and
  r31's figures in ``runs/signoff.csv``, and changes no input of a flow stage. With
  them, make would fail at ``signoff-top`` on the mutants alone, since the target
  wants SIGNOFF PASS.
- The margins are thin: setup +0.5 ps at SS and hold +0.8 ps at FF at the top, and
  flat timing +0.4 ps and +0.8 ps. Hold repair aims at 5 ps, and the slew session's
  route took six endpoints back under 0 ps before buffering them again.
- The routed clock balance left 249 of 460 sinks more than 10 ps from its target,
  the worst +86.5 ps late, with 34 late sinks that had no pad to take off. Port skew
  stays within the bar (33.4 ps at SS), but the balance did not settle.
- Legalization can move a repeater back under a strap after ``scan_feeds.tcl`` has
  set it clear (three in r31, by 0.08 to 0.19 um); nothing checks a repeater's
  place after it.
- The tile's figures moved slightly from r30's on the same inputs (setup +35.0 against
  +38.1 ps, 35,184 cells against 35,170); the record check passed them within 2%.
