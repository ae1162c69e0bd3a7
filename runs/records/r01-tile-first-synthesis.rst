Tile first synthesis and placement at 32 slots
==============================================

The tile was synthesized at full size with 32 slots, swapped to scan flops and placed
on a 52% floorplan (commit 7cba76e). Synthesis maps for
delay at the slow corner with LVT, RVT and SLVT cells.

.. code-block:: text

   cells 51618
   L      8728   16.9%
   R     35426   68.6%
   SL     7464   14.5%
   7628 DFFHQNx1_ASAP7_75t_L

   setup WNS (SS)        76.6 ps
   hold WNS (FF)         -9.4 ps
   utilization           51.4 %
   cells                49244

Timing was met at placement with ideal clocks, but the cell count was more than twice
the 24,000-cell estimate. Each slot carried its own countdown, pilot and segment
counters and an 8-to-1 selection, although the eight slots of a group always hold
the same offset. The steering was moved into one module per group of eight slots,
which cut the RVT area-mapped count at 32 slots from 42,127 to 33,614 cells
(about 20%). The delay-mapped count at 32 slots then came to 43,934 cells, and the
placed tile met timing with 108.8 ps of setup slack at SS.

SLOTS was then set to 24, the value whose count comes nearest the estimate
(25,732 cells area-mapped). A pass then tests 192 hypotheses.

============================  ==========  ==========
figure                        before      after
============================  ==========  ==========
synthesized cells (32 slots)  51,618      43,934
flops (32 slots)              7,628       6,952
setup WNS at SS, placed       +76.6 ps    +108.8 ps
SLVT share, placed            10.1%       20.2%
============================  ==========  ==========

Not checked in these runs: clock tree, routing, scan stitching and sign-off.
