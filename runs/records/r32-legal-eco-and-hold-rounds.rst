r32: resized fixed cells legalized, hold repaired on each extraction, and setup against sign-off's SS reference
===============================================================================================================

Two clean runs of b8e4c59 (``make -j2 -k signoff`` from an empty build folder)
stopped the top's final stage on DPL-0033, and their hold at FF ended at -12.4 and
-10.9 ps. bd400b4 mends both causes in the flow; r32 lays the top out again with
``make -j2 -k signoff`` from an empty build folder on bd400b4, and r32a is a
scripted ECO on r32's routed top for a setup miss that r32 brought to light.

Causes
------

**The overlap.** ``cts_top_after.tcl`` fixes the driver of every leaf clock net
in place (FIRM). The routed clock stage's slew repair (``eco_clock.tcl``) swaps
such a driver to a stronger size where it stands, and the ECO's legalization
freed only locked cells whose master changed. In both runs
``clkbuf_4_15__f_u_centre.data_clock`` grew from ``BUFx4`` to ``BUFx6f`` and
covered one site of ``hold17722``. No routed session checked the placement, so
the fill's ``check_placement`` was the first to see it.

**The hold.** The hold session's ``repair_design`` put a long-wire buffer on the
output of ``u_gather.feed_data[144]``, which took that net's long scan branch
(27.4 to 3.4 fF of load), and its path into ``u_centre.feed_data[144]`` went from
+26.0 ps to -20.3 ps of hold at FF once routed. ``repair_hold``, in the same
session, timed the changed net without its new wires and left every endpoint at
+5.0 ps or more. The slew session then put one buffer before each endpoint under
0 ps, however far under, and did not repair hold again.

What changed
------------

=========  ==========================================================================
commit     change
=========  ==========================================================================
bd400b4    ``eco_legalize`` (``eco_procs.tcl``) frees every resized cell, locked or
           fixed, legalizes, fixes the moved fixed cells again where they land,
           unlocks the rest and runs ``check_placement``, which stops the session
           on an overlap. ``eco_route`` calls it, so the routed clock balance, the
           hold session and the repair rounds all check their placement before
           they save. ``global_route.tcl`` checks the placement after its repair's
           legalization. ``eco_slew.tcl`` is now one round of slew, capacitance and
           hold repair on the last database and its extraction: every pin over a
           limit and every endpoint under the hold margin at either corner
           (``repair_hold``, then a buffer before each endpoint left under it, up to
           three passes), then route and extraction. make runs rounds until one
           finds nothing to repair or can change nothing, at most three
           (``ECO_ROUNDS``). ``flow/tests/eco_legalize.tcl`` (``make
           ci-eco-legalize``, in ``make ci``): a fixed ``BUFx4`` two sites from a
           placed ``BUFx2``, swapped to ``BUFx6f``, through ``eco_legalize``. It
           passes; with the old rule (locked cells only) it fails with DPL-0005 and
           DPL-0033.
7637989    Documents only (the implementation plan's routed ECO, README's ``make ci``).
e1496b5    ``flow/eco/setup_at_ss_reference.tcl``, the ECO of r32a, run by hand
           outside the build and CI.
=========  ==========================================================================

How it ran
----------

r32: a clone of bd400b4 in ``/var/cache/kidwelly/r32`` with an empty build folder
started ``make -j2 -k signoff`` at 20:11 and ended at 23:32 (3 h 21 min), with no
commit pulled in. The tile's sign-off ended at about 21:18, the top's final stage
at about 22:30, its flat timing and own checks at about 22:55.

r32a: on r32's build folder, ``flow/eco/setup_at_ss_reference.tcl`` (at e1496b5)
rewrote ``6_4_eco.odb`` at 00:10; ``make -j2 final-top views-top flat-timing
checks-kidwelly_acq`` then ran the top's final stage, views, flat timing and own
checks again (00:14 to 00:41), and ``signoff run signoff/kidwelly_acq.toml
--record -j 9`` the top's sign-off (from 00:37). The tile was not touched; its
sign-off is r32's.

The tile
--------

SIGNOFF PASS with all 27 checks: setup +37.2 ps at SS, hold +10.0 ps at FF, 7.24
mW at TT, 35,184 cells; its seven own checks pass. The record check passed its
figures against r31's. Its repair rounds found nothing to repair in the first
(hold +10.0 ps at FF, 0 endpoints under its 10 ps margin).

The top
-------

=======================  ===============  ===============  ===============================
stage                    setup (SS)       hold (FF)        notes
=======================  ===============  ===============  ===============================
placement                -45.4 ps         -30.6 ps         28,960 cells
clock tree               -148.4 ps        +2.6 ps          42,024 cells
global route             -39.0 ps         +1.1 ps          42,576 cells
detailed route           n/a              n/a              0 violations in 11.0 minutes
routed balance, after    -45.4 ps         -48.1 ps         386 pads added, 103 taken off;
                                                           224 of 453 sinks off, worst
                                                           +87.7 ps; 0 clock pins over 70 ps
hold session, routed     -4.8 ps          -32.2 ps         997 cells; -17.8 ps at SS
round 1                  -4.8 ps          -32.2 ps         36 endpoints under 5 ps; 40 hold
                                                           buffers, one feed repeater up
round 2                  -4.8 ps          +4.9 ps          2 endpoints under; 2 buffers
round 3                  -4.8 ps          +5.0 ps          nothing to repair, rounds end
threshold session        +4.0 ps          +5.0 ps          10 cells to SLVT
final                    +4.0 ps          +5.0 ps          43,904 cells, legal placement
=======================  ===============  ===============  ===============================

Each row's figures are the flow's, with both corners loaded; a round's figures are
those it read on the last extraction before it repaired. The clock slew round swapped
``clkbuf_4_15__f_u_centre.data_clock`` from ``BUFx4`` to ``BUFx6f`` as in both
runs of b8e4c59, and its legalization now reads ``eco: 1 resized fixed cells
legalized: clkbuf_4_15__f_u_centre.data_clock``, followed by a passing
``check_placement``; so do every other routed session and the final stage.

Flat timing (r32) passed in all six modes and corners: ``func`` at SS setup +2.8 ps,
hold +8.4 ps; at FF hold +5.0 ps; the top's six own checks passed (clock slew worst
69.3 ps at SS against 80).

r32's sign-off, within make (``-j 8``)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.00074 ns (at least 0), tap_data[714] to u_capture.g_plane[0].plane_q[119]$_DFF_P_/D; 1 of 14902 endpoints miss
    OPEN  mutants      1 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL kidwelly_acq (not signed off): 27 passed; failed: slack; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

Hold passed in sign-off (+5.0 ps at FF), as did routing, LVS, DRC, placement,
clocks and the rest. ``make -j2 -k signoff`` therefore failed at ``signoff-top``.

The reference register
----------------------

The flow read that path at +4.0 ps. The SDC's port budgets count from the clock
arrival of a reference register that ``at_mean_arrival`` picks as the one nearest
the mean arrival over the corners loaded. With both corners loaded the flow took
``u_feeder.g_plane[5].select_q[0]``; sign-off, one corner a session, took
``u_capture.g_plane[0].plane_q[60]`` at SS and
``u_pass_control.u_load_generator.load_record[80]`` at FF. The flow's 2 ps setup
margin had been set for r30's 0.2 ps difference and does not cover the 4.7 ps here.
Every setup path from or to a port moves by the difference of the two
registers' arrivals at SS, and every hold path by that at FF.

r32a
----

``flow/eco/setup_at_ss_reference.tcl`` loads the slow corner alone, so that the
SDC picks sign-off's SS reference, and swaps combinational cells on each path under
the 2 ps setup margin to their SLVT twins (no wire changes), keeping hold at SS;
with ``ECO_CHECK=fast`` it loads the fast corner alone and times hold against
sign-off's FF reference. On r32's ``6_4_eco.odb`` it swapped 19 cells to SLVT: a
hold buffer (``BUFx2``, R to SL) on each of 18 ``tap_data`` paths into the capture
planes, and the scan-feed repeater ``scan_feed_6_in_11_29704`` (``BUFx6f``) before
tile 6's ``scan_in[11]``. Setup went from -0.7 to +2.1 ps at SS
against the SS reference; hold at FF against the FF reference read +5.0 ps before
and after. The final stage then read setup +6.9 ps and hold +5.0 ps (both corners
loaded), 43,904 cells, 6.5% SLVT.

Flat timing (r32a) passes in all six modes and corners::

    func  SS   setup +5.6 ps    hold +8.4 ps
    func  TT   setup +94.5 ps   hold +7.9 ps
    func  FF   setup +142.2 ps  hold +5.0 ps
    shift SS   setup +114.6 ps  hold +8.4 ps
    shift TT   setup +394.3 ps  hold +7.9 ps
    shift FF   setup +551.5 ps  hold +5.0 ps
    flat timing: PASS, 6 modes and corners

The top's six own checks pass (four-state, scan shift over 216 chains, chains,
SLVT 6.5% of 43,904 cells, clock slew worst 69.3 ps at SS against 80, floorplan).

r32a's sign-off, by hand with ``--record -j 9`` (34 minutes)::

    PASS  slack        36 of 36 items passed
                       setup/func/SS +2.1 ps (tap_data[927] into u_capture.g_plane[3].plane_q[154]), hold/func/FF +5.0 ps
    PASS  clocks       port skew 36.3 ps at SS, 25.7 at TT, 23.7 at FF; clock slew 38.9 ps at TT
    PASS  routing, lvs, drc, placement, ir (0.88%), power (106.6 mW at TT) and the rest
    OPEN  mutants      control: 13 of 20 caught (at least 14)
    SIGNOFF OPEN kidwelly_acq (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

It wrote r32a's figures to ``runs/signoff.csv``. The tile's sign-off ran again by
hand on r32's build with ``--record -j 9``: SIGNOFF PASS acq_tile, 26 passed (the
record check not applicable, as it writes the figures).

What was not checked, and weaknesses
------------------------------------

- The flow itself still picks the port budgets' reference register over both
  corners, unlike sign-off, and so can read a port path several ps better than
  sign-off does (4.7 ps at SS in r32). r32 is therefore not a top that the flow
  alone signs off for slack: r32a's ECO, run by hand, closed it. The flow has no
  mend for this yet, and no clean run has shown one.
- ``make -j2 -k signoff`` ran from an empty build folder on bd400b4, whose flow
  inputs are those of the landing commit; the commits after it add documents,
  the ECO script outside the flow, r32a's figures and the pending list's
  sentence. make did not run again after r32a: its final stage, views, flat
  timing and own checks ran through make's targets, and the top's sign-off by
  hand with make's command and ``--record``.
- The ECO checks hold at SS as it swaps and at FF only after all swaps; the
  swaps cut the delay of 19 paths whose FF hold had more than the
  margin to spare, which the check afterwards showed (worst +5.0 ps).
- Hold repair at the top stops at its 5 ps margin, and sign-off reads +5.0 ps.
- The routed clock balance left 224 of 453 sinks more than 10 ps off its target
  (worst +87.7 ps late); port skew passes.
- Legalization can still move a scan-feed repeater back under a strap after
  ``scan_feeds.tcl`` has set it clear, and nothing checks a repeater's place after
  it (r31: three, with no violation).
