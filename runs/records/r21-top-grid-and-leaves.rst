r21 and r22: the top's grid over the tiles, clock leaves and kept-feed hold
==========================================================================

r21 is ``make signoff`` in a clean checkout of 43bc353. 622e0e2 was pulled in before
any of the top's stages ran, and 6f45343, 7608f4f and 6ce632b before the top's
clock tree and routed ECO, so that the tile ran on unchanged inputs and every top
stage on those of 6ce632b. r22 ran the top alone on r20's tile (a copy of r20's
build folder, in which make found the tile's stages up to date), from 622e0e2 on,
with the repair of long clock wires after the balance of 6f45343, which 7608f4f
took out again.

Power grid over the tiles
-------------------------

r19's sign-off found one LVS short (VDD, VSS, a row feed net and the inside of tile
0) and 167 M6 markers (M6.S.1 and M6.AUX.3) inside the west tiles. The markers all
lie on the top's M6 supply straps: 140 of them ran from the die's west edge through
the tiles, across the tiles' own M6 wires. The tile's routing abstract leaves M6
open, and the top obstructed M6 over each tile only after ``pdngen``, so the grid
generator took the layer as free. With the obstruction made before ``pdngen``
(622e0e2), on r20's floorplan:

==========================================  ==========  ==========
item                                        r20         622e0e2
==========================================  ==========  ==========
M6 straps crossing a tile                   140         0
M5 to M6 vias over a tile, per supply       32          0
M6 to M7 vias on the tiles' pins, per supply  1,280     1,280
M6 strap ends outside a tile edge           n/a         0.03 to 0.35 um
every grid shape connected                  yes         yes
==========================================  ==========  ==========

The M7 bands along the tiles' edges stay after ``pdngen``, since made before it they
cut one M7 strap.

Clock leaves
------------

The tree builder clusters the sinks of its large nets only. Below the gates of 192
registers (gather, centre, rows, the feeder planes) it reported no leaf buffers,
and the last H-tree level drove about 12 registers over 18 by 50 um. After the
long-wire repair, r19's gather registers hung up to 23 on one buffer along the
spine, and they routed to 98.7 ps of clock slew at TT, against sign-off's 60 ps.
``cts_leaf_split.tcl`` cuts every clock net's registers into groups of at most 24
within 20 um, each with a ``BUFx4`` at its centre, before the balance (43 nets, 128
buffers on r20's and r22's placements).

A second repair of long wires after the balance (6f45343) was meant for the wires
to early taps (r19: g_row[2]'s gate at 250.4 ps of clock slew at TT). It also
buffered the tiles' own tree, whose repeaters stand 150 um apart, and so moved the
tiles after the balance had aimed at them. r22 ran with it; 7608f4f took it out.

Kept scan feeds in the routed ECO
---------------------------------

r22's ECO stopped in its last hold rounds: ``insert_buffer`` refused a buffer on
g_tile[0].u_tile/scan_in[4] (RSZ-3017), the end of a kept scan feed that hold
repair had left 9.3 ps under its hold at FF. 6ce632b frees such a net for its
buffer and keeps it again.

Results
-------

r21's tile passed sign-off and all seven of the project's own checks, as r20's did.
r21's top routed with no violation, and its routed ECO repaired hold but left setup
and routing violations of its own. Flow figures:

=====================  =================  ==================  ===================
stage                  setup at SS (ps)   hold at FF (ps)     other
=====================  =================  ==================  ===================
r20 global route       -7.9               -8.5                no overflow
r21 global route       -74.3              -22.5               no overflow
r21 detailed route     n/a                n/a                 0 violations
r21 extracted          -25.4              -29.2               before the ECO
r21 routed ECO         -32.7              +0.7                111 violations, 43,575 cells
=====================  =================  ==================  ===================

::

    Startpoint: u_centre.feed_last$_SDFF_PN0_
    Endpoint: scan_out[214] (output port clocked by clk_core)
      588.1 ^ u_centre.feed_last$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     1197.0 v scan_out[214] (out)
     1164.3   data required time
      -32.7   slack (VIOLATED)

The worst setup path runs from the spine's centre to a scan output through 16
buffers; the tap_data inputs into capture plane 1 follow at -21.4 ps. The ECO put
in 1,195 cells (r20's: 404) and routed 2,750 nets again (858), and its detailed
route stopped at 111 violations, most on M2 and M3 among the port buffers at the
die's west edge (x under 10 um, y 320 to 400 um) and in the row gap between tiles 4
and 6 beside the spine. Nets there came out at up to 691.2 ps of slew
(u_centre.tile_reset_n and the hold buffers after it, x 143 to 151 um, y 138 to
141 um).

Not done
--------

- r21's top was in its slew session when this was written (22 pins over their
  limits, 13 nets repaired, two scan feed drivers among them, and routing again);
  its final stages, views and sign-off had not run. r22 was stopped by hand after its ECO had
  stopped twice on the kept feed.
- The top's long wires to early taps are still unbuffered. ``repair_clock_nets``
  refuses a net that is kept (RSZ-3006), so it cannot be told to leave the tiles'
  tree alone. A trial on r21's placement that hangs a moved sink on its tap
  through a repeater every 60 um (CTS stage only, not committed) left four gates
  late after the settling passes (u_centre's +76.4 ps, capture plane 1's +50.6
  ps), because the tap search still estimates the wire and not the repeaters'
  delay; the search must count them before this can go in.
- The top's sign-off of the grid fix (DRC, LVS) has not run.
