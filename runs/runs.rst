Runs
====

Each row is one flow run of the real design at full size. Slack is at the slow corner
(SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty), hold at the fast corner, as the flow
reports them: with ideal clocks up to placement, and with the propagated tree and
extracted wires after routing. A row that reached sign-off gives sign-off's slack. Overflow is at global route and DRC at the end of
detailed routing.

=====  ========  ======  ===============  ========  ======  ========  ========  ====  ==============================
run    commit    level   stage reached    WNS ps    TNS     hold ps   overflow  DRC   cells and area
=====  ========  ======  ===============  ========  ======  ========  ========  ====  ==============================
r01    7cba76e   tile    placement        +76.6     0       -9.4      n/a       n/a   51,618 synthesized, 49,244 placed, 51.4%, 32 slots
r02    5a3d44d*  tile    placement        +108.8    0       -9.4      n/a       n/a   43,934 synthesized, 42,056 placed, 51.3%, 32 slots, shared steering
r03    5a3d44d   tile    placement        +81.0     0       -9.4      n/a       n/a   33,032 synthesized, 31,584 placed, 51.3%, 24 slots, 90.3 x 107.9 um
r04    5a3d44d   top     scan swap        n/a       n/a     n/a       n/a       n/a   24,476 own cells synthesized (SLVT 13.5%)
r05    37a0fde   top     placement        +36.1     0       -15.7     0 (GR)    n/a   25,140 own cells placed, 250.0 x 500.0 um, 14.9% of the row area
r06    837d12b   tile    GDS              +119.9    0       -9.0      0         0     34,337 cells, 55.3%, 24 chains of 225 flops
r07    6f02c6f   tile    sign-off         +33.7     0       +4.6      0         0     34,501 cells, 54.3%, 9,745.9 um2 die; sign-off slack, FAIL clocks (port skew)
r08    7640d30   top     sign-off         -297.6    -10410  -235.4    0         10    28,132 own cells, 125,020 um2 die; tiles clocked early, FAIL slack and 9 more
r09    aa6f1bd   both    clock tree only  n/a       n/a     n/a       n/a       n/a   tree step alone on the r07 and r08 placements, nine tile and three top trees
r10    75d8e1c   tile    sign-off         +32.1     0       +4.8      0         0     34,506 cells, 1,854 hold buffers; make signoff, stopped at the top; OPEN, port skew 72.6 ps
r11    aa6f1bd*  tile    GDS              +53.4     0       +5.8      0         0     34,538 cells, 1,270 hold buffers; balanced tree, port registers 274.7 to 364.4 ps at SS
r12    d4e4aaa   tile    sign-off         +53.1     0       +0.5      0         0     34,546 cells, 9,745.9 um2 die; make signoff, clean checkout; OPEN, scan-enable slew
r12    ddd2cfe   top     global route     -61.3     -310    -91.3     0         n/a   35,014 cells after the tree (its figures); 5,988 hold buffers at the 15% cap; stopped in the repair
r13    5b81546   tile    sign-off         +42.2     0       +8.2      0         0     35,267 cells, 55.0%, 1,709 hold buffers; make signoff, clean checkout; FAIL slew at SS on 8 nets
r13    c17775a   top     routed ECO       -371.2    -8167   -7.6      0         0     42,732 cells; tree balanced per cluster, 12,445 hold buffers; final stopped on an ECO overlap
r14    894c5d2*  tile    sign-off         +30.4     0       +5.1      0         0     35,505 cells, 55.2%; ECO slew session, no slew miss; FAIL only on two stale pending rows
r14    894c5d2   top     global route     -240.4    -8772   -16.5     0         n/a   44,559 cells; scan-feed repeaters routed round the tiles; tree spread 561 to 783 ps; stopped in the detailed route
r15    2c33de7   top     routed ECO       -309.4    -17545  -8.9      0         1     44,582 cells; tree sinks within 13.6 ps; scan feeds routed round the tiles; 1 M4 spacing violation
r15    2c33de7   tile    sign-off         +30.4     0       +5.1      0         0     r14's routed tile signed again after 7ae335c: SIGNOFF PASS; own clock-slew check fails (41 pins at SS)
r16    f400b55*  tile    sign-off         +33.5     0       +9.3      0         0     35,182 cells, 55.0%; make signoff, clean checkout; FAIL record only (wire length), PASS with --record; 17 clock pins over 80 ps at SS
r17    489b87e   top     detailed route   -100.0    -517    -8.5      0         2     r14's tile, open abstract; GR figures; feeds down the channel on M3; stopped in the detailed route
r16    8a11a6e*  top     routed ECO       -2311.7   -78839  -10.1     0         1     44,896 cells; feeds met at GR (-32.1 ps); centre clock detoured once routed; stopped in the slew session's route
r18    ef8e47e*  tile    sign-off         +38.4     0       +9.6      0         0     35,093 cells, 54.9%; make signoff, clean checkout; own checks all pass; FAIL electrical (slew session's BUFx4, 55 SE pins)
r18    59c2b10*  top     detailed route   -13.9     -41     -8.3      0         22    GR figures; 13 M6 shorts at the west tiles' east edge, 22 violations after 18 iterations; stopped
r19    487e12e   tile    sign-off         +39.6     0       +10.0     0         0     35,092 cells, 54.9%; make signoff, clean checkout; own checks all pass; FAIL electrical (18 SE pins, BUFx24)
r19    487e12e*  top     sign-off         -27.0     -203    -3.0      0         0     44,828 cells; first top sign-off since r08; tree unsettled (39 sinks off); FAIL slack, electrical (17 feed pins), LVS (1 short), mutants, macros and routing (settings since mended)
r20    347d5cf   tile    sign-off         +31.6     0       +10.0     0         0     34,951 cells, 54.8%; make signoff, clean checkout; own checks all pass; SIGNOFF PASS
r20    347d5cf*  top     routed ECO       -0.7      -1      -0.9      0         0     42,308 cells; after the ECO's hold repair (flow report); stopped in its slew session at the end of a session
r21    43bc353*  tile    sign-off         +40.7     0       +9.9      0         0     35,074 cells, 54.9%; make signoff, clean checkout; own checks all pass; SIGNOFF PASS
r22    622e0e2*  top     routed ECO       -50.0     -441    -38.3     0         0     extracted, before the ECO; leaf split and the repair after the balance (6f45343); ECO stopped twice on a kept feed
r21    0380422*  top     sign-off         -26.7     -301    +1.0      0         0     43,586 cells; slew session left 1 pin over; first top sign-off since r19; DRC, LVS and levels clean; FAIL only on stale pending rows and the record; OPEN slack, clocks, electrical, mutants
r23    d1bc785*  top     sign-off         -34.3     -48     -0.4      0         0     43,663 cells; d1bc785's routed ECO on r21's route: clock balance on the routes (326 pads), 942 hold buffers; port skew 97.3 ps; FAIL on stale rows and the record; levels open (no tile run in its folder)
r24    8bc0d95*  tile    sign-off         +34.2     0       +9.9      0         0     35,184 cells; make signoff, clean checkout; chains start and end at the flops nearest their pins; SIGNOFF PASS; own checks not yet run (they follow the top)
r24    9027c91*  top     sign-off         -16.0     -16     -31.4     0         0     43,834 cells; feeds down the spine on M3 and M5, g_row[2] tapped across tile 4; port skew 99.1 ps, clock-pin slew 93.0 ps at TT; DRC, LVS and electrical clean; FAIL on a stale row, levels and the record; OPEN slack, clocks, mutants
r25    e3f11ea*  tile    sign-off         +37.2     0       +10.0     0         0     35,184 cells; make signoff, clean clone; port skew 36.7 ps, clock-pin slew 47.1 ps at TT; SIGNOFF PASS; own checks all pass
r25    359394c*  top     routed ECO       -34.2     n/a     -28.3     0         2     extracted detailed route; feeds on M7, far clusters buffered, taps round the tiles; 1 short on M6 inside tile 5's edge; routed balance overshot (-69.3, -42.3 after it); stopped in the hold session's second route
r25a   0c53a66   top     routed balance   -51.6     n/a     -30.8     0         2     eco_clock.tcl at 20 ps a pad by hand on a copy of r25's detailed route: 463 pads, 125 of 427 sinks off (102 late), from 160 (138 late) at 17 ps
r26    23ac39a*  tile    sign-off         +33.2     0       +9.7      0         0     35,167 cells; make -j2 signoff, clean clone; port skew 35.2 ps, clock-pin slew 49.1 ps at TT; SIGNOFF PASS; own checks all pass
r26    5a4948d*  top     detailed route   -17.2     n/a     -30.7     0         0     extracted, 12 threads; routed balance left 212 of 437 sinks late (-67.6, -32.2 after it)
r26    5a4948d*  top     routed ECO       0.0       0       +0.2      0         0     42,605 cells; flow's report after the ECO (1,196 hold and slew cells, 220 to SLVT); sign-off's slack passed (+0.2 setup, +0.2 hold), stopped in its later checks
r26    957ef23*  top     sign-off         +0.2      0       +0.2      0         0     42,605 cells; make -j2 -k signoff again in r26's clone; slack, DRC, LVS, electrical and levels pass; port skew 37.8 ps; FAIL record; OPEN clocks (slew 74.2 ps at TT), mutants
r26    e8bca35   both    flat timing      -21.2     -46     -0.3      n/a       n/a   both levels flat against the top's own reference registers; within 1.5 ps of the top's sign-off but on two paths through the tile's timing view
r27    108df50*  top     sign-off         +4.5      0       +1.5      0         0     42,430 cells; r26's routes, routed ECO of 108df50 (no cluster loses its buffer); slack, clocks, DRC, LVS, levels pass; SIGNOFF OPEN (mutants only), figures recorded
r27b   135e2bb   top     routed balance   -57.9     n/a     -27.7     0         n/a   eco_clock.tcl with the clock-slew repair by hand on a copy of r27's detailed route, 3 threads: clock pins over 70 ps at SS 42 to 6, sinks off 210 to 174
r28    7bbb40e*  tile    sign-off         +33.2     0       +9.7      0         0     r26's tile, views at slew budgets with checks measured again under the derates (46d24d9); SIGNOFF PASS; own checks all pass
r28    7bbb40e*  top     global route     -34.8     -342    +4.2      0         n/a   42,223 cells; every stage on the new views; tree legalized while balanced, 0 of 162 sinks off at its balance; scan feeds into tile 6 worst
r28    7bbb40e*  top     detailed route   n/a       n/a     n/a       n/a       23    did not converge: shorts of two tile 7 scan feeds on M6 over tile 5; routed ECO running when this was written
r28    7bbb40e*  top     routed balance   -50.1     n/a     -30.5     0         23    460 pads; 197 of 460 sinks off (worst +46.5 ps); 6 clock pins over 70 ps at SS before the slew repair (r27: 42); the two feeds' shorts stay; stopped in the first slew round's route
r29    a1e96e9   tile    sign-off         +33.2     0       +9.7      0         0     make -j2 -k signoff from an empty build folder, no restart; SIGNOFF PASS (27), figures of r26 to the digit; own checks all pass
r29    a1e96e9   top     global route     -35.6     -344    +4.2      0         n/a   42,217 cells; stages through the tree as r28's
r29    a1e96e9   top     detailed route   -52.0     n/a     -20.1     0         23    did not converge (scan-feed shorts over tile 5, as r28); flat on it: setup -46.7 SS, hold -20.1 FF, check-flat_timing FAIL; stopped in the routed ECO's balance route
r30    38e48f2*  tile    sign-off         +38.1     0       +9.5      0         0     make -j2 -k signoff, empty build folder, 17c89c9 with 38e48f2's view script; SIGNOFF PASS; own checks all pass
r30    38e48f2*  top     global route     -32.3     n/a     +4.2      0         n/a   every stage from the sources in one run
r30    23a8833*  top     final            +0.3      0       +1.6      0         6     43,065 cells; flow report; 3 M6 shorts of scan feeds at y 251.3 um; timing views written; views-top stopped on the tile libraries' corners
r30    23a8833*  both    flat timing      -0.4      -0.4    -2.8      n/a       n/a   FAIL in all six modes and corners; hold at FF on g_row[0] into g_row[1]
r31    00aadaa*  tile    sign-off         +35.0     0       +9.9      0         0     make -j2 -k signoff, empty build folder, 32f6ac2 pulled at global placement; 35,184 cells; SIGNOFF PASS; own checks all pass
r31    00aadaa*  top     detailed route   n/a       n/a     n/a       0         0     repeaters clear of the M7 straps (3 of 673 within 0.2 um after legalization); 12.8 minutes
r31    00aadaa*  top     sign-off         +0.5      0       +0.8      0         0     43,442 cells; routing, LVS, DRC, slack and clocks (port skew 33.4 ps) pass; FAIL in make only on r30's stale pending rows; mutants open
r31    00aadaa*  both    flat timing      +0.4      0       +0.8      n/a       n/a   PASS in all six modes and corners
r32    bd400b4   tile    sign-off         +37.2     0       +10.0     0         0     make -j2 -k signoff, empty build folder, no commit pulled; 35,184 cells; SIGNOFF PASS; own checks all pass
r32    bd400b4   top     sign-off         -0.7      -0.7    +5.0      0         0     43,904 cells; legal placement; hold repair rounds on each extraction (3); FAIL slack only (setup at SS, sign-off's SS reference register); mutants open
r32    bd400b4   both    flat timing      +2.8      0       +5.0      n/a       n/a   PASS in all six modes and corners
r32a   e1496b5*  top     sign-off         +2.1      0       +5.0      0         0     ECO on r32's routes: 19 cells to SLVT against sign-off's SS reference; SIGNOFF OPEN, mutants only
r32a   e1496b5*  both    flat timing      +5.6      0       +5.0      n/a       n/a   PASS in all six modes and corners
=====  ========  ======  ===============  ========  ======  ========  ========  ====  ==============================

\* r02 ran on the shared-steering RTL before SLOTS was changed in the same commit. r11
ran with the port buffers of the placement script then in progress, committed
with small edits in 156f6cc; its slack is from OpenSTA with each corner's parasitics
read on their own, since the flow's final report then read them once.
r16 is ``make signoff`` in a clean checkout of fa4b719, with f400b55 pulled in before
the tile's routed ECO and 8a11a6e before the top's placement; r17 ran the top
alone from r14's tile, in a copy of r15's build folder
(``records/r16-straight-feeds.rst``). r18 is ``make signoff`` in a clean checkout of
ef8e47e, with ea5c963 pulled in before the tile's routed ECO and 59c2b10 and
3693d4e before the top's power grid. r19 is ``make signoff`` in a clean checkout of
487e12e, with 6041039 pulled in before the top's power grid and 347d5cf before the
top's routed ECO; r20 is ``make signoff`` in a clean checkout of 347d5cf, with
08ddfa2 (read by the top's tree only) pulled in before the top's clock tree
(``records/r19-tile-edges.rst``). r21 is ``make signoff`` in a clean checkout of
43bc353, with 622e0e2 pulled in before the top's first stage, 6f45343 and 7608f4f
before the top's clock tree, and 6ce632b and 0380422 before the top's routed ECO;
r22 ran the top alone in a copy of r20's build folder, from 622e0e2 on, with
6f45343's clock tree and the two ECO commits
(``records/r21-top-grid-and-leaves.rst``). r21's top slew session, final stages,
views and sign-off ran in the next session in the same checkout and build folder
(at 0380422's scripts; make's ``-o`` kept the tile's routed ECO, whose inputs
0380422 had changed after it ran) (``records/r23-routed-clock-balance.rst``). r23
ran d1bc785's routed ECO on a copy of r21's detailed route, with r21's tile linked
in; its TNS is the flow's final report's, the rest sign-off's (same record). r24 is
``make signoff`` in a clean checkout of 8bc0d95, with fa50c95, 1c8a0b2 and 9ce5922
pulled in during the tile's global placement, before its tree stage, the only
tile stage that they feed; it was in the top's global route when the session
ended, after a tree stage that settled all 157 sinks within 10 ps (same record).
Its top went on in the next session from its global route at 9027c91, with
``make views-top`` (``-o`` keeping the tile's routed ECO) and its sign-off by hand;
its TNS is the flow's final report's. r25 is ``make signoff`` in a clean clone of
9027c91, restarted at e3f11ea during the tile's detailed route, with 39b1e8a pulled
in before the tile's routed ECO, a38619f before the top's tree stage, f014975 before
the top's global route and 359394c before the top's routed ECO
(``records/r24-routed-feeds-and-taps.rst``). r25a ran 0c53a66's routed balance
by hand on a copy of r25's build folder. r26 is ``make -j2 signoff`` in a clean
clone of 48828ba, restarted with ``git pull`` at 102e3ee in the tile's global
placement, at 23ac39a in the tile's detailed route and at 5a4948d, as ``make -j2
-k signoff``, in the top's tree stage (``records/r26-release-candidate.rst``); in
the next session at 957ef23, where make found every stage built and ran the
sign-off, flat timing and own checks of both levels, and the flat timing alone
again at e8bca35. r27 is a fresh clone of 108df50 with a copy of r26's build
folder, where make ran the top's routed ECO, final stage and views; both levels'
sign-offs and the top's flat timing and own checks then ran by hand with make's
commands, the top's with ``--record`` (``records/r27-routed-balance.rst``).
r27b ran 135e2bb's ``eco_clock.tcl`` by hand on a copy of r27's detailed route. r28
is a fresh clone of 46d24d9 with a copy of r27's build folder, started as ``make -j2
-k signoff``; its top stopped in the tree stage and ran again from there as ``make
-j1 views-top`` at e5add78, pulled to 7bbb40e before the routed ECO, so that every
stage ran on 7bbb40e's inputs (``records/r28-bounded-views.rst``).
r31 is a fresh clone of 00aadaa with an empty build folder, started as ``make -j2
-k signoff`` and pulled to 32f6ac2 (documents and a bench comment) while the tile
was in global placement; it ran to its end without a restart. The top's sign-off
then ran again by hand on the same build with ``--record`` and the pending list of
the commit that records it (``records/r31-feeds-and-parasitics.rst``).
r32 is a fresh clone of bd400b4 with an empty build folder, ``make -j2 -k
signoff`` without a restart or a pull. r32a is the ECO
``flow/eco/setup_at_ss_reference.tcl`` of e1496b5, run by hand on r32's build
folder; make's targets then ran the top's final stage, views, flat timing and own
checks, and the top's sign-off ran by hand with ``--record``
(``records/r32-legal-eco-and-hold-rounds.rst``).
r14's tile ran to its detailed route at 1b267b8 and from its routed ECO on at
894c5d2, pulled into the checkout while it ran; r15 ran the top only, in a copy of
r14's build folder with make's ``-o`` keeping the tile and the top's synthesis
(``records/r14-scan-feeds-and-top-route.rst``).

Pictures
--------

- ``acq_tile_route.png``: the routed tile of r26, signed off (its ``6_final.png``, scaled down with ImageMagick: ``convert -resize 600x -colors 128``).
- ``acq_tile_place.png``: a placed tile from before r06 (b5f048d).
- ``kidwelly_acq_place.png``: the placed top of r16, with the scan-feed repeaters
  straight south of their ports in the row gaps (its ``5_place.png``, scaled down).
- ``kidwelly_acq_route.png``: the routed top of r32a, not signed off (mutants open; its ``6_final.png``, scaled down with ImageMagick: ``convert -resize 400x -colors 128``).

Records
-------

- ``records/r01-tile-first-synthesis.rst``: r01 to r03, the cell count and the slot count.
- ``records/r05-top-first-placement.rst``: r05, the top's outline and its first placement.
- ``records/r06-tile-first-route.rst``: r06, the tile's first route and stream.
- ``records/r07-tile-signoff.rst``: r07, the tile's second route and its sign-off.
- ``records/r08-top-first-route.rst``: r08, the top's first clock tree and route.
- ``records/r09-clock-balance.rst``: r09 to r11, the balanced clock trees of both levels.
- ``records/r12-release-run.rst``: r12, the release run from a clean checkout.
- ``records/r13-tile-and-top-tree.rst``: r13, the tile with repair margins and the top's clock tree rebuilt.
- ``records/r14-scan-feeds-and-top-route.rst``: r14 and r15, the tile's routed ECO, the top's scan feeds, the global router over the tiles and the settling passes of the top's tree.
- ``records/r16-straight-feeds.rst``: r16 and r17, the tile signed off, the top's open abstract, straight scan feeds, and the tile's clock slew under the lane-best gate.
- ``records/r19-tile-edges.rst``: r18 to r20, the M7 band at the tiles' edges, the top's settled balance and the tile signed off in make signoff.
- ``records/r21-top-grid-and-leaves.rst``: r21 and r22, the top's grid kept off the tiles, the clock leaves split by place, and hold buffers on kept scan feeds.
- ``records/r23-routed-clock-balance.rst``: r21's top signed off (DRC, LVS and levels clean), its flat timing and own checks, the routed tree against its estimates, and r23, the clock balance on the routes.
- ``records/r24-routed-feeds-and-taps.rst``: r24's top signed off, the scan feeds' layers, taps across the tiles, far and nested clusters, setup recovery by threshold, and r25.
- ``records/r26-release-candidate.rst``: r25a and r26, the routed balance at 20 ps a pad, the short at tile 5, the tree's crossings, the tile signed off in the release run's candidate, the top's first sign-off with slack, DRC, LVS and levels clean, flat timing against the top's reference and the tile view's optimism.
- ``records/r27-routed-balance.rst``: r27, the routed balance that keeps each cluster's buffer, and the top's clocks check passed.
- ``records/r28-bounded-views.rst``: r27b and r28, the tile's views at slew budgets, the top's tree legalized while balanced, the SRAM and port clock buffers and the routed clock-slew repair.
- ``records/r29-failing-targets.rst``: r29, the tile signed off from an empty build folder, and the self-test of flat timing that now fails on negative slack, before and after the mend.
- ``records/r30-top-views.rst``: r30, the top's timing views, the net named as its instance and the hand-off load check's corners, the top's first final stage on the present flow.
- ``records/r31-feeds-and-parasitics.rst``: r31, the scan feeds clear of the M7 straps, the clock port's net read by every routed session, and the top's sign-off with routing, LVS, slack, clocks and flat timing passed.
- ``records/r32-legal-eco-and-hold-rounds.rst``: r32 and r32a, resized fixed cells legalized, hold repaired in rounds on each extraction, the port budgets' reference register per corner, and the ECO against sign-off's SS reference.
