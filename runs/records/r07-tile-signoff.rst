Tile sign-off
=============

The tile was routed a second time at commit 6f02c6f, with the fixes that the first
sign-off run (on the r06 layout) called for, and signed off from a saved copy of the
result. The first run failed ``electrical``, ``routing``, ``drc``, ``lvs`` and
``gatesim``:

.. code-block:: text

   fail slew/func/SS: 20 pins over; worst clone1457/A 0.3611 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: tile_id[0], ...
   fail rules/Min_Area/M2: 7133 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS
   fail synth/test=workload: fails from ones: kidwelly_acq.sv:467: Assertion failed

The slew misses were on gate clones that setup repair had put on the ``scan_en``
tree, which the flow timed at 1 ns. The flow now takes no setup check on
``scan_en`` (sign-off times it in shift at 10 ns) and repairs slew after setup. Every
input that reaches logic other than flops gets a buffer at placement. The database
and DEF are now written before extraction, which had dropped the wires' patches and
caused the minimum-area, spacing and enclosure markers and the missing GDS shapes.
The D11 assertion fired in the first cycle of a run from all ones, before the reset
had passed its synchronizer, and now skips cycles while the reset input is low. The
registers run of the bench read back a pattern word that it had never written, which
gate-level runs fill at random, and now writes it first.

The clock roots became ``BUFx4``, because a ``BUFx12`` loaded the ``ICGx1`` gates to
113 ps of slew at SS. The hold repair stage on the routed database first stopped in
its incremental global route (``GRT-0116``, congestion counted against the detailed
wires) and now allows it, leaving the rest to the detailed route.

.. code-block:: text

   stage                 setup WNS (SS)   hold WNS (FF)   cells    note
   placement                 +76.8 ps        -9.4 ps      32,054   ideal clocks
   clock tree                +12.7 ps        +5.0 ps      34,106   1,837 hold buffers
   global route               -3.8 ps       -11.0 ps      34,284   no overflow
   hold repair, routed       +18.3 ps        +6.1 ps      34,499   215 cells added
   sign-off (r07)            +33.7 ps        +4.6 ps      34,501   9,745.9 um2 die

Detailed routing took 18 min 11 s on 6 threads with no violations. Sign-off then
passed ``electrical``, ``routing``, ``lvs``, ``drc``, ``slack``, ``equiv``, ``ir``
and ``power`` (6.81 mW), and failed ``clocks``:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.071571 ns (at most 0.05), shadow_scale_q[0][11]$_DFFE_PP_/CLK at 0.3232, mean 0.3947; 62 of 546 port registers over
   fail port_skew/func/TT/clk_core: 0.050683 ns (at most 0.05), shadow_base_q[0][12]$_DFFE_PP_/CLK at 0.2272, mean 0.2779; 8 of 546 port registers over

The tree builder hangs each clock gate at a leaf of the tree above it and does not
count the gate's own subtree, so the flops behind a gate come later than the ungated
ones. With global-route wires, the holding registers of slot 18 came 190 ps after
their neighbours at SS, which is also where the 1,837 hold buffers went. A script
that moves late gates up the tree was written afterwards. On the tile's tree it
found only one gate late by more than 10 ps with the tree's M5 wire estimate, so the
lateness comes from the gated subtrees' real wires, and the move has to be judged on
routed parasitics. That is not done yet.

The project's own checks on this layout: four-state, scan shift (24 chains, 5,401
flops), chains, bit slices (2,016 registers, none moved), SLVT (16.9%) and the
floorplan passed. Clock slew failed at SS (32 pins over the SDC's 80 ps, worst
127.0 ps at ``clkbuf_leaf_17_clk_core_regs/A``) and at TT (15 pins, worst 90.0 ps),
on the upper tree and at the inputs of the gated subtrees' roots.

A later run on the same layout, with the bench's registers run mended and the
rows above in the open list, passed 26 checks and ended ``SIGNOFF OPEN acq_tile``
with clocks open.
