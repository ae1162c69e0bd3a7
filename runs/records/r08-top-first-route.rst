Top first route
===============

The top was taken past placement for the first time, from commit 99e3d5e to
7640d30, on the views of the r07 tile. Its stages from the clock tree on ran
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

Detailed routing took 46 min 35 s on 6 threads and left 10 violations after its
stubborn-tile passes. The hold repair stage ran without repair, fill and extraction
followed, and the stream merged the tile's GDS (the first stream lost the tile's LEF,
because KLayout counts LEF paths from the DEF's folder, so the script now names
them in full). The flow then reported +102.3 ps setup at SS and -125.0 ps hold at FF.

Sign-off on the final database failed ``slack``, ``clocks``, ``electrical``,
``routing``, ``drc``, ``lvs``, ``gatesim``, ``structure``, ``crossings`` and
``levels``, and passed 18 checks, among them ``equiv``, ``rtl``, ``bench``,
``coverage``, ``ir``, ``power`` (39.4 mW), ``macros`` and ``sdc``:

.. code-block:: text

   fail setup/func/SS: -0.29756 ns (at least 0), scan_in[163] to g_tile[6].u_tile/scan_in[19]; 83 of 14902 endpoints miss
   fail hold/func/SS: -0.33632 ns (at least 0), g_tile[1].u_tile/rep_data[59] to g_report[0].u_report.rep_data[59]$_DFF_P_/D; 3090 of 14897 endpoints miss
   fail port_skew/func/SS/clk_core: 0.099663 ns (at most 0.05), u_gather.feed_data[10]$_DFF_P_/CLK at 0.9276, mean 0.828
   fail slew/func/SS: 111 pins over; worst _39054_/A 1.841 ns (at most 0.32)
   fail shorts: 1 shorts: VSS to net1067 to net1415
   fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: acq_slot.sv:205: Assertion failed

The slew misses sit on one TIELO that drives 14 port buffers across the die (the
reserved result bits), which a tie-fanout repair at placement would split. The
short, the two M5 bend markers and four of the routing violations lie where M5
signal wires meet a VSS strap at y = 255.25 um. The slot assertion fired before the
first reset reached the tiles in runs from random and all-ones starts. A guard on a
24-bit reset signature made a gate-level rerun on the same layout pass all 20
items, but the tile's comparison of RTL and final netlist then matched 189
registers wrongly, so the guard was taken out again and the miss stays open. The reserved result bits are now allowed as constant
outputs and the register port's crossings are listed, and a rerun of those two
checks on the same layout passed them (structure 7 of 7, crossings 8 of 8).

Flat timing of both levels' final netlists and parasitics in sta, one corner and
mode a session:

.. code-block:: text

   mode   corner   setup WNS    hold WNS
   func   SS       -377.0 ps    -327.2 ps
   func   TT       -240.9 ps    -266.5 ps
   func   FF       -145.8 ps    -228.6 ps
   shift  SS       +127.4 ps    -327.2 ps
   shift  TT       +395.7 ps    -266.5 ps
   shift  FF       +547.2 ps    -228.6 ps

The project's own checks on the top: four-state, scan shift (216 chains, 48,938
flops), chains (5,730 flops, longest 246), SLVT (9.8%) and the floorplan passed.
Clock slew failed at every corner (354 to 416 pins over 80 ps, worst 309.5 ps at TT
at ``u_history_0.u_gate.u_icg/GCLK``).

The next pass should detach the tile clock pins before the tree and tap each at the
arrival that the tile's insertion delay asks for, split the tie fanout, keep M5
signal wires off the VSS strap at y = 255.25 um, and buffer the ports.
