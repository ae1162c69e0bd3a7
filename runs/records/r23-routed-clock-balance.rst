r21's top sign-off and r23: the clock balance on the routes
===========================================================

r21 is ``make signoff`` in a clean checkout of 43bc353, with the commits that
``runs.rst`` lists pulled in before the stages that read them. Its top had reached
the slew session of its routed ECO when the session before this one ended. Its
slew session, final stages, views and sign-off were then run in the same checkout
and build folder: the slew session by hand, as the make recipe runs it, then
``make final-top views-top`` with make's ``-o`` keeping the tile's routed ECO
(0380422 had changed ``eco.tcl``, an input of that stage, after the tile's ECO ran),
then ``signoff run signoff/kidwelly_acq.toml``. Flat timing (``make flat-timing``)
and the top's own checks (``make checks-kidwelly_acq``) ran on the same database.

r23 is a trial of d1bc785's routed ECO on r21's detailed route: a copy of r21's
routed top (``6_3_route.odb`` and its extraction, the global route's guides) in a
build folder of its own, r21's tile linked in, and a checkout of d1bc785. The
ECO's three sessions ran by hand as the make recipe runs them (the clock balance
at 6 threads, the hold and slew sessions at 8), then ``make final-top views-top``
with ``-o`` on the stages that it did not rerun, then the top's sign-off.

r21's top at sign-off
---------------------

::

    SIGNOFF FAIL kidwelly_acq (not signed off): 21 passed; failed: drc, lvs, levels, record;
      open: mutants, slack, clocks, electrical

drc, lvs and levels fail only on their pending rows, which the checks find stale
("nothing fails under the pending row"): the top's DRC (266 of 1,326 windows), LVS
and levels are clean. The grid fix of 622e0e2 (the top's M6 straps kept off the
tiles) is thereby confirmed. The record fails because it still holds r08's
figures.

====================  ======================  =========================================
check                 r19 (sign-off)          r21 (sign-off)
====================  ======================  =========================================
setup, SS, func       -27.0 ps, 20 endpoints  -25.0 ps, 85 endpoints (tap_data into u_capture.g_plane[1])
output setup, SS      -30.7 ps, 2 outputs     -26.7 ps, scan_out[214]
hold, FF              -3.0 ps, 1 endpoint     +1.0 ps
port skew, SS         78.6 ps                 111.1 ps (259 of 1,622 over 50 ps)
clock-pin slew, TT    98.7 ps                 105.4 ps (149 of 5,730 over 60 ps)
slew, SS              17 pins, 459.7 ps       1 pin, 322 ps (limit 320)
LVS                   1 short                 clean
DRC                   167 M6 markers          clean
gatesim, equiv        pass                    pass
mutants, control      13 of 20                13 of 20
====================  ======================  =========================================

Flat timing, with both levels' final netlists and parasitics
(``flow/scripts/flat_timing.tcl``):

=============  ==========  ==========
mode, corner   setup ps    hold ps
=============  ==========  ==========
func, SS       -43.6       -7.8
func, TT       +87.3       -6.0
func, FF       +142.1      -5.4
shift, SS      +129.2      -7.8
shift, TT      +400.6      -6.0
=============  ==========  ==========

The flat hold misses are on tap_data inputs into the capture planes. The port
budgets count from the register nearest the mean arrival (sign-off's
``at_mean_arrival``). Flat, that mean takes every register, the tiles' 43,208
included, and the worst hold path's reference came at 504.5 ps at SS (early
arrival); the top's own timing, which reads the tiles as their Liberty views,
takes the top's registers alone (their mean 557.7 ps at SS at sign-off). The
inputs' hold is therefore tighter flat than in the top's own timing (+1.0 ps at
sign-off).

Where the top's timing went: the routed tree against its estimates
------------------------------------------------------------------

The clock arrival at every top register, tile clock pin, clock gate and SRAM clock
pin was read at SS and FF on three of r21's databases: after the tree stage (on
placement estimates with clock wires on M5, as the stage times them), after the
global route (on its estimate) and after the detailed route (extracted). Routed
minus estimated:

=====================  ==========================  ==========================
against                SS: mean, spread, range     FF: mean, spread, range
=====================  ==========================  ==========================
tree stage estimate    -47.7, 17.5, -93.4 to +3.0  -26.0, 12.6, -59.1 to +13.2
global route estimate  -49.3, 11.9, -79.6 to -22.4 -25.1, 8.0, -46.8 to -6.3
=====================  ==========================  ==========================

======================  ========  ========  ========  ========
group (mean)            GR SS     routed    GR FF     routed
======================  ========  ========  ========  ========
u_capture planes        613.8     556.7     353.8     323.4
g_row rows              596.9     567.1     351.7     340.2
u_centre                585.3     536.0     342.8     317.7
u_gather                582.2     537.0     343.2     318.5
u_feeder planes         600.0     539.4     348.6     316.3
tile clock pins         309.9     280.2     189.5     176.8
======================  ========  ========  ========  ========

With the tiles' port-register latency from the tile's final run (313.5 ps at SS,
173.7 ps at FF), the tiles' port registers came at 593.7 ps at SS and 350.5 ps at
FF once routed, and every group of top registers before them. The worst hold path
ran from u_centre.feed_data[127], clocked at 293.4 ps at FF, to
g_row[3].u_row.feed_data[127], clocked at 409.7 ps (late, with OCV): -29.2 ps. On
the route, the long tap wire of g_row[3]'s gate came out at 33.9 fF and 48.1 ps
(estimate: 23.4 fF and 21.7 ps), while the short stages of the pad chains came out
faster than estimated.

Clock balance on the routes (d1bc785)
-------------------------------------

``eco_clock.tcl`` measures each gate with registers and each ungated cluster on the
extracted wires against the tiles' port registers, blended between SS and FF as the
tree stage does, puts one ``BUFx2`` pad before an early sink for each 17 ps, and
takes pads off a late one. Three faults of its first drafts were caught on r21's
routes before they were committed, by the sinks they reported: the clk_cfg gates
measured against clk_core, the tiles' clock pins taken for registers (a tile-tree
buffer 316 ps "early"), and the SRAM clock pins taken for registers (an SRAM gate
166 ps "early", where the lead is meant).

================================  =========================  =========================
item                              before (r21's route)       after (r23's clock ECO)
================================  =========================  =========================
sinks more than 10 ps off         156 of 161                 11 of 161
worst sink, blended               -76.6 ps                   +34.1 ps (capture plane 2's gate)
pads                              n/a                        326 added, 1 taken off
setup at SS (flow)                -25.4 ps                   -66.8 ps
hold at FF (flow)                 -29.2 ps                   -17.7 ps
hold endpoints under +5 ps at FF  509                        351
================================  =========================  =========================

Its detailed route stopped once on a pin without access (DRT-1231,
u_pass_control.position_q[1]/SE) and ran again from the start after that net's
wires were removed, as ``eco_procs.tcl`` does, ending at 22 violations for the hold
session's route to settle.

r23's routed ECO
----------------

The hold session started from the clock balance's database: setup -66.8 ps at SS
(two scan_in feeds into tile 6: the register nearest the mean, which sets the port
budgets, now came 40 ps later, and the feeds' spans were as long as before),
hold -17.7 ps at FF. Its repair put in 942 hold buffers (r21's: 1,181), and its
detailed route ended with no violation (r21's: 111).

=====================  =================  ==================  ===================
stage                  setup, SS (ps)     hold, FF (ps)       route
=====================  =================  ==================  ===================
r21 extracted          -25.4              -29.2               0 violations
r21 routed ECO         -32.7              +0.7                111 violations, 43,575 cells
r23 clock balance      -66.8              -17.7               22 violations, 326 pads
r23 hold session       -34.3              -0.4                0 violations, 43,663 cells
r23 slew session       -34.3              -0.4                0 violations; 2 feed drivers to BUFx8, 1 pin left over
=====================  =================  ==================  ===================

The flow's final report of r23 (6_final) names three setup misses at SS:
scan_out[214] at -34.3 ps (the chain still ends on the centre stage, since r23
kept r21's stitch), tap_data[709] into capture plane 1 at -13.6 ps, and
tap_data[360] into capture plane 0 at -0.6 ps.

Repeaters on moved sinks' tap wires (trials of the tree stage)
--------------------------------------------------------------

Two trials ran the top's tree stage alone on r21's placement (r21's tile views),
in scratch build folders, at 6 and then 4 threads: 1c8a0b2 (a ``BUFx4`` every 60
um on a moved sink's tap wire, counted at 28 ps a repeater by the tap search) and
9ce5922 (44 ps a repeater). Both also carry fa50c95 (a repeater every 100 um on
the tiles' own tree, which moves the target from 589.3 to 595.1 ps at SS). Clock
pins over 80 ps were counted on placement estimates (either corner), as the tree
stage sees them:

===================================  ==============  ==============  ==============
item                                 r21's tree      1c8a0b2         9ce5922
===================================  ==============  ==============  ==============
sinks more than 10 ps off, blended   0 of 161        3 of 161        1 of 161
worst sink                           -9.7 ps         +35.5 ps        -10.9 ps
repeaters added over the passes    0               43              17
clock pins over 80 ps (estimate)     71              n/a             54
setup at SS after the stage          -84.3 ps        -99.8 ps        -105.5 ps
hold at FF after the stage           +1.8 ps         +2.3 ps         -4.0 ps
===================================  ==============  ==============  ==============

The repeaters measured 40 to 50 ps each at SS (a ``BUFx4`` over 27 to 60 um),
hence 9ce5922. The worst setup paths of both trials are the scan_in feeds into
tile 6, into r21's tile, whose chains still begin at the U's corner and not at
the flop nearest the pin (d1bc785 changes that in the tile's next run). Over
80 ps on estimates there remain the SRAM clock of u_history_0 (151.5 ps), the
clock port's own net (wire9968/A and tile_clock_root/A, 139.4 and 136.5 ps: the
SDC drives every input, the clock port too, from a ``BUFx2``), and the gather
registers behind their gate (up to 94.0 ps).

r23 at sign-off
---------------

::

    SIGNOFF FAIL kidwelly_acq (not signed off): 21 passed; failed: drc, lvs, record;
      open: mutants, slack, clocks, electrical, levels

drc and lvs fail only on their stale pending rows (r23's checkout is d1bc785,
before 8bc0d95 took them out), the record on r08's figures. levels is open
because r23's build folder links r21's tile and holds no sign-off run of the
tile itself; for the same reason the power check counted no tile (48.7 mW, where
r21's counted each tile at its own run's 7.235 mW, 106.2 mW).

====================  ==========================  ==========================
check                 r21 (sign-off)              r23 (sign-off)
====================  ==========================  ==========================
setup, SS, func       -25.0 ps, 85 endpoints      -13.6 ps, 2 endpoints
output setup, SS      -26.7 ps, scan_out[214]     -34.3 ps, scan_out[214]
hold, FF              +1.0 ps                     -0.4 ps, 1 endpoint
port skew, SS         111.1 ps, 259 over 50 ps    97.3 ps, 17 over
port skew, TT / FF    86.8 / 72.3 ps              77.2 / 65.2 ps, 1 over each
clock-pin slew, TT    105.4 ps, 149 over 60 ps    106.3 ps, 146 over
slew, SS              1 pin, 322 ps               1 pin, 322 ps
DRC, LVS              clean                       clean
====================  ==========================  ==========================

The port-skew outlier, u_gather.feed_data[176] at 501.9 ps against a mean of
599.2 ps at SS, lies inside the gather gate's subtree: the balance on the routes
measures a gate by the mean of all its registers, and a group below the gate
that comes early stays so. The clock-pin slew sits on the gather and centre
registers' leaves.

Not done
--------

- scan_out[214]: d1bc785 ends each chain at the flop nearest its scan_out pin, and
  starts it at the one nearest its scan_in pin, but no top has been stitched with
  it yet (r24, below, will be the first).
- The balance on the routes does not look inside a gate's subtree, and no step
  repairs clock-pin slew on the routes: eco_slew.tcl reads
  ``report_check_types -max_slew``, which did not list the clock pins that
  ``flow/checks/clock_slew.tcl`` finds over the SDC's 80 ps.
- r24 is ``make signoff`` in a clean checkout of 8bc0d95, with fa50c95, 1c8a0b2
  and 9ce5922 (top tree scripts and the shared balance procedures, which the tile's
  tree stage reads) pulled in during the tile's global placement, before its
  tree stage. Its tile gave SIGNOFF PASS acq_tile with all 27 checks (+34.2 ps of
  setup at SS, +9.9 ps of hold at FF, 35,184 cells, 7.24 mW), with the chains
  that begin and end at the flops nearest their pins; the tile's own checks run
  after the top in make signoff and had not run. The top's tree stage, the
  first with the repeaters on moved sinks' tap wires and the tiles' tree at 100
  um spans, settled all 157 sinks within 10 ps (worst -9.7 ps, target 588.4 ps at
  SS and 347.1 ps at FF) after 20 moves through 21 repeaters, with setup -83.8 ps
  at SS (TNS -2,406.8 ps) and hold +3.5 ps at FF on placement estimates, 42,132
  cells. Its worst setup paths are still the scan_in feeds into tile 6 (about
  -80 ps), so the tile's restitch did not close them: the feeds' own spans on the
  top, 107 and 128 ps a stage in r21, remain. The top was in its global route
  when this was written.
