r27: the routed balance keeps each cluster's own buffer
======================================================

r26's top failed sign-off's clocks check on clock-pin slew alone: 74.2 ps at TT on
``g_report[0].u_report.rep_data[2]``, 384 of 5,730 register clock pins over 60 ps,
with every port register within 50 ps of its mean arrival. Those registers hung on
``BUFx2`` pads of the routed balance (``runs/records/r26-release-candidate.rst``,
section The top's sign-off). 108df50 changes the routed balance alone
(``eco_clock.tcl``): a late sink loses the pads after its first buffer only while
the pad below serves one load, and then its first buffer, if that is a pad, and no
longer the cluster's own ``BUFx8`` or ``BUFx4``.

How it ran
----------

r27 is a fresh clone of main at 108df50 (``/var/cache/kidwelly/r27``) whose build
folder is a copy of r26's without the sign-off folders. ``make final-top views-top``
found every stage up to the detailed route built from the same inputs and reported
one changed stamp, the routed ECO's (``stamp: 6_4_eco.stamp changed``); the tile
was not touched, so its sign-off, own checks and views are r26's. It then ran the
routed ECO, the final stage and the views on 12 threads. The two sign-offs were first run
side by side (``signoff run`` on the tile with 3 cores, on the top with 8 and
``--record``), with ``make flat-timing checks-kidwelly_acq`` beside them. That was
wrong: the tile's run had not ended when the top's power check read it, so the
top's power left the tiles out (46.6 mW against r26's 104.5 mW), and the top's
levels check found no run of the tile that had judged its GDS::

    FAIL  levels       0 of 1 items passed, 0 s
            fail acq_tile: no run of its own has judged this GDS; see 'signoff help levels'

Those figures were not kept. The top's sign-off ran again with ``--record`` once the
tile's had ended (SIGNOFF PASS acq_tile, 27 checks), which is the order that make's
``signoff-top`` keeps. The figures below are that second run's.

The routed ECO
--------------

The routed balance planned as in r26 (the same sinks and the same plan)::

    eco clock: 253 pads added, 86 taken off, 40 late sinks with no pad to take off
    eco clock: after, 437 sinks, 210 more than 10 ps from the target 603.2 ps (SS) and 349.3 ps (FF), 6 of them early, blended, worst +87.2 ps
    eco clock: after, setup -66.9 ps (SS), hold -32.2 ps (FF)

but no cluster lost its buffer. The pads that drive more than one load:

=============  ======================  ================================
database       BUFx2, loads            BUFx8 and BUFx4 driving several
=============  ======================  ================================
r26 6_final    22, 459 registers       92 and 32
r27 6_final    0                       111 and 35
=============  ======================  ================================

The hold session added 1,017 cells (setup -23.3 ps at SS, hold -10.4 ps at FF
after it), the slew session buffered 4 hold endpoints, and the threshold session
swapped 88 cells to SLVT. Its second round reported setup -765.6 ps in its own
session after 6 swaps, and the final stage, which reads the database and its
extraction afresh, reported setup +0.1 ps at SS and hold +1.5 ps at FF (42,430
cells, SLVT 6.6%). The session's own figure after a swap is therefore not to be
trusted; why it read so was not found. The views loaded (worst setup +0.1 ps in
``func`` by the netlist's OpenSTA load).

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 588 s
    FAIL  clocks       16 of 17 items passed, 2238 s
            fail pending/*: nothing fails under the pending row kidwelly_acq:clocks: remove the row

Every item of the clocks check passed: the port registers within 50 ps of their
mean at every corner and no register clock pin over 60 ps at TT. The row is gone
(f91331b), and the second sign-off, at f91331b, ended::

    PASS  clocks       16 of 16 items passed, 2169 s
    OPEN  mutants      1 of 2 items passed, 3505 s
    PASS  drc          3 of 3 items passed, 4198 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kidwelly_acq (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worst register clock-pin slew at TT is 41.0 ps (``u_centre.feed_data[25]``), and
the figures written to ``runs/signoff.csv`` are 104.5 mW at TT, 5,543.9 um2 of cells
and 474,568 um of wire. The worst slack at sign-off, from its tables:

======  ========  ==========  ==========
mode    corner    setup       hold
======  ========  ==========  ==========
func    SS        +4.5 ps     +4.8 ps
func    TT        +93.8 ps    +5.2 ps
func    FF        +138.6 ps   +1.5 ps
shift   SS        +150.5 ps   +4.8 ps
shift   TT        +413.2 ps   +5.2 ps
shift   FF        +562.4 ps   +1.5 ps
======  ========  ==========  ==========

Flat timing (``make flat-timing``, both levels' netlists against the top's own
reference registers) agrees with these within 1.6 ps but on two paths through the
tile's timing view: setup -19.7 ps at SS on ``scan_in[165]`` into tile 6's
``scan_in[21]`` (+31.0 ps at sign-off) and hold -0.5 ps at FF from tile 0's
``rep_data_q[50]`` into ``g_report[0]`` (+4.8 ps at sign-off). The view's causes are
in r26's record.

The project's own checks on the top: four-state, scan shift through all 216 chains,
chains, SLVT and floorplan pass; clock slew fails with 20 of 9,169 clock pins over
80 ps at SS (467 in r26), 9 at TT and 6 at FF, none of them a register's::

    clock_slew: u_centre.u_gate.u_icg/CLK 150.5 > 80.0
    clock_slew: u_gather.u_gate.u_icg/CLK 150.3 > 80.0
    clock_slew: u_history_0.u_gate.u_icg_drive10800/Y 122.3 > 80.0
    clock_slew: u_history_0.u_sram/clk 107.5 > 80.0

with ``wire10002/A`` the worst at 154.3 ps: the long-wire repair's spans and the
history SRAMs' clock buffers, as in r26, before any ECO.

Before and after
----------------

=====================================  ===================  ===================
top                                    r26                  r27
=====================================  ===================  ===================
setup at SS, sign-off                  +0.2 ps              +4.5 ps
hold at FF, sign-off                   +0.2 ps              +1.5 ps
register clock pins over 60 ps at TT   384 of 5,730         0 (41.0 ps worst)
sign-off verdict                       FAIL (record), open  OPEN (mutants)
                                       clocks, mutants
clock pins over 80 ps at SS (own)      467 of 9,169         20 of 9,169
cells                                  42,605               42,430
flat setup at SS, flat hold at FF      -21.2, -0.3 ps       -19.7, -0.5 ps
=====================================  ===================  ===================
