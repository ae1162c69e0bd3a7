Top first route
===============

The top was taken past placement for the first time at commit 99e3d5e and the
commits after it, on the views of the r07 tile. Its stages from the clock tree on ran
from the stage scripts directly, since ``make`` would first rebuild the tile, whose
scripts had changed since r07. Timing below is the flow's own.

The first tree stopped in hold repair with ``RSZ-0060`` (buffer limit) after 14,867
buffers, with 3,415 endpoints still failing, the worst -381.8 ps at
``g_report[0].u_report.rep_data[56]``. Two causes were found. ``scan_en`` had an input
delay on both clocks, which made false crossings into the other domain's flops, and
is now timed on ``clk_core`` alone. The other is the tree itself:

.. code-block:: text

   clock arrival at FF, after the tree    min      mean     max
   tile clock pins (8)                   197.3    230.3    251.5 ps
   u_pass_control (601 flops)            367.3    393.1    413.6 ps
   u_capture (1,537)                     369.3    405.1    460.9 ps
   u_centre (196)                        390.9    453.8    580.9 ps
   g_report (260)                        393.2    489.2    636.5 ps

The tree builder takes the tile's insertion delay from its view and delivers the
tile pins early, but it also slows the register tree with delay buffers, to a mean
of 855 ps at SS, so that the tiles' flops come about 100 ps (FF) to 300 ps (SS)
before the top's. The clock gates of the capture, feeder, gather and centre
registers hang at leaves, and their flops came up to 222 ps late at SS. A script now
moves each late gate up the tree, which took them to within 11 to 75 ps. Hold repair
is capped at 5% buffers at the top until the tree is rebuilt, since buffers cannot
make up the tile offset.

The incremental global route of the repair after global routing then stopped with
``GRT-0229`` (an edge usage of 65535), so the top runs without repair on the routes
for now.

.. code-block:: text

   stage            setup WNS (SS)   hold WNS (FF)   cells (own)   note
   placement           -24.6 ps        -52.8 ps        25,737      ideal clocks
   clock tree         -203.2 ps       -246.0 ps        28,132      1,859 hold buffers
   global route       -194.4 ps       -242.0 ps        28,132      no overflow

The worst setup path at global route runs from ``scan_in[164]`` on the north edge to
``g_tile[6].u_tile/scan_in[20]``, timed at the 1 ns functional period, into a tile
that is clocked 580 ps before the top's mean arrival at SS. The next tree should
detach the tile clock pins, as it does the SRAM gates, and tap each at the arrival
that the tile's insertion delay asks for.

Not run yet when this record was written: detailed routing (started), the top's
sign-off, flat timing and the own checks on the top.
