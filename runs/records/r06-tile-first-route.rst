Tile first route
================

The tile went from global placement to GDS for the first time at commit 837d12b, with
its chains stitched, a clock tree, global and detailed routing, fill and a KLayout
stream. Timing below is the flow's own, with OpenRCX extraction at the end, and not
sign-off's.

Scan stitching put the 5,401 flops on 24 chains of 225, one clock each. The first tree
stopped with ``CTS-0118`` (no layout for the tree builder's dummy inverter), so the tree
is built without dummy loads. The first global route then stopped with ``GRT-0183``
(heap underflow on the gated clock net ``g_slot[8].u_slot.metric_clk``) in the
incremental route after repair, so the tree is built without non-default rules. The
first filler placement stopped with ``DPL-0050`` (no filler for SLVT rows), so fill now
comes in all three flavours.

At global route the worst setup paths were all from ``scan_en`` into the ``SE`` pins,
through a buffer tree of about 800 ps at SS. The flow times ``scan_en`` at the 1 ns
functional period, which sign-off never does, since the functional mode holds it at 0
and shift runs at 10 ns. Its flow budget was lowered to 100 ps, which keeps repair off
that tree. No layer overflowed, and M2 was the busiest at 47%.

.. code-block:: text

   stage            setup WNS (SS)   hold WNS (FF)   cells    utilization
   placement            +6.9 ps         -9.4 ps      32,047      52.5 %
   clock tree           +2.7 ps         +3.6 ps      34,214      55.2 %
   global route        -21.5 ps         +3.4 ps      34,337      55.3 %
   routed, extracted  +119.9 ps         -9.0 ps      34,337      55.3 %

The tree added 1,530 hold buffers, most of them on scan shift paths between flops of
differently gated branches. Detailed routing took 18 min 45 s on 6 threads and ended
with no violations. The clock arrives at the flops about 230 ps after the root at SS
once extracted, against about 320 ps in the placement estimate, and the ``scan_en``
paths stay the worst setup paths. After extraction 31 endpoints missed hold at FF by up
to 9.0 ps, on scan shift paths (``QN`` to ``SI``) whose flops sit under different clock
gates. A hold repair stage on the routed database was added for them.

Not run in this record: sign-off, the project's own checks, and the hold repair stage.
