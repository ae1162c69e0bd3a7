Clock tree balance
==================

The r07 tile missed sign-off's port skew (71.6 ps at SS against 50 ps), and the
r08 top clocked its tiles 100 to 300 ps early. Both trees came from the tree
builder's own balancing, which counts each clock gate's subtree and each hardened
block's ``max_clock_tree_path`` as an insertion delay and pads the other branches
with delay buffers. In the r07 tile every branch went through three or four
``delaybuf`` cells, and one ``clk_core_regs`` branch buffer drove 14 loads at 142 ps
of slew:

.. code-block:: text

     2   15.8   60.0   38.7  212.4 ^ delaybuf_23_clk_core/Y (BUFx4_ASAP7_75t_L)
     8   18.0   31.1   58.8  271.2 ^ clkbuf_2_3_0_clk_core/Y (BUFx12_ASAP7_75t_L)
     4    8.4   22.1   34.9  306.1 ^ clkbuf_leaf_14_clk_core/Y (BUFx8_ASAP7_75t_L)
     1    4.8   76.3   53.5  446.2 ^ g_slot[18].u_slot.u_gate_hold.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    14   42.5  141.9   89.0  315.8 ^ clkbuf_1_0__f_clk_core_regs/Y (BUFx4_ASAP7_75t_L)

These runs rebuilt only the clock tree, on the r07 tile placement and the r08 top
placement, with placement parasitics and the M5 clock wire estimate, and judged
each tree by the registers' arrival at SS. They are scratch runs of the tree step
and its after-script, not flow runs, so they have no row in the table of runs.

Tile
----

The first ``make signoff`` from a clean checkout (r10, commit 75d8e1c, stopped once
the tile was signed off) still moved late gates up the builder's tree with the
script of the last session. Sign-off read the port registers 72.6 ps from their
mean at SS and 52.2 ps at TT, no better than r07, with 1,854 hold buffers:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.072558 ns (at most 0.05), shadow_scale_q[0][11]$_DFFE_PP_/CLK at 0.3194, mean 0.392; 62 of 546 port registers over
   SIGNOFF OPEN acq_tile (not signed off): 26 passed; open: clocks


Without insertion delays the tree is faster, but the gated registers come 75 to
195 ps after the ungated ones, the gate and its own subtree (``-no_insertion_delay``
below). ``cts_balance.tcl`` then picks a target from the deepest subtree and the
earliest tap, delays the ungated registers by buffer levels beside them, and taps
each gate where its registers reach the target. The first version let a gate tap
any net, and loaded the early nets so much that every register came 40 to 100 ps
late. Limiting each tap to two new gates and each gate to taps within 25 um gave
the best tree. A buffer after each gate (tried for the slew at the gates' outputs)
and a longer reach for the deepest gates both made the spread worse.

.. code-block:: text

   tree                                   registers at SS, ps      port registers   tree buffers
                                          mean   min    max        from mean
   builder, insertion delays (r07 flow)   376.1  328.6  421.4      50.3 ps          654
   same, larger clock gates               374.2  326.1  416.3      50.0 ps          657
   builder, no insertion delays           308.4  181.8  384.8      110.2 ps         600
   balanced, any tap                      311.2  270.7  363.3      43.1 ps          700
   balanced, buffer after each gate       334.2  296.2  397.5      71.7 ps          701
   balanced, 2 a tap, 40 um               313.3  254.9  381.7      48.8 ps          702
   balanced, 2 a tap, 25 um (kept)        307.3  268.5  352.1      37.8 ps          704
   same, deepest gates up to 150 um       318.4  247.5  355.4      64.6 ps          704
   same, gates on the clock port net      424.5  190.3  528.5      170.2 ps         626

The kept tree was routed in a scratch flow run at commit aa6f1bd, with the port
buffers of the placement script then in progress (committed with small edits as
156f6cc). With routed parasitics, measured by ``clock_latency.tcl``, the
port registers' latency was 310.0 ps at SS (274.7 to 364.4 ps), 221.8 ps at TT and
172.1 ps at FF, against 394.9, 277.6 and 211.3 ps in r07. The spread at SS, 54 ps
above the mean, still exceeds the 50 ps limit, so the tile's port skew stays in
the list of open items until sign-off reads it. Hold repair at the tree added 1,270
buffers, against 1,837 in r07.

The flow's final report of that run showed a hold miss of -16.9 ps at FF, with the
launching register's clock at 76.7 ps. OpenSTA with the fast corner alone and the
same parasitics gives that path +25.0 ps and the clock at 135.9 ps, so the flow's
two-corner report is not used for hold at FF.

Top
---

The tiles' pins were first detached before the tree and tapped on the register
tree after it. Over up to 300 um of unbuffered wire that slowed the taps and left
a tile 650 ps late. Hanging them on a buffer at the clock port before the tree did
not work either, since the tree builder then skipped both nets:

.. code-block:: text

   [WARNING CTS-0105] Net "clk_core" already has clock buffer tile_clock_root6489. Skipping...

``cts_tile_tree.tcl`` now builds the tiles' tree after the register tree: an
inverter pair at the port, a trunk to the middle of the central channel, then
halves down the channel to a ``BUFx16f`` at each tile row. Its first version padded
the tile pins with the registers, because the balance script took the tile macro
for a register; the inverter root keeps the tiles' tree out of the script's view.

.. code-block:: text

   top tree (r08 placement)        tile pins, SS   tiles' port registers      top registers, SS
                                                   vs target, SS / vs mean, FF
   tile pins on register taps      -               +650 ps / -                 624.5 ps mean
   tile tree, 40 um repeaters      417 ps          -                           -
   tile tree, 150 um, BUFx16f      305 ps          0 ps / -21 ps              603 ps after 8 levels

The last row took a tile latency of 300 ps at SS and 165 ps at FF for the test.
Eight padding levels of 119 buffers each were needed, since the top's own tree
reaches its registers at 424 ps and the tiles' port registers come at 605 ps. Some
of the top's large clock gates stayed off the target after three passes
(``g_row[0]``, 192 registers, +182.6 ps; ``u_gather`` -50.8 ps), and two SRAM gates
found no tap early enough for the 60 ps lead (u_history_0 -31.7 ps at FF). The SRAM
gates now take the latest tap ahead of the target, or else the earliest nearby,
and each drives its macro through a ``BUFx4`` beside it.
