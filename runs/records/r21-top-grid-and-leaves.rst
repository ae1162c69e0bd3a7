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
