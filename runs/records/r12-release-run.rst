Release run
===========

r12 is ``make signoff`` in a clean checkout, with ``build/`` a link to an empty
folder. It started at commit a4b490a and was brought forward with ``git pull``
three times, each before the stages that the new commits changed had run, so every
stage ran with the content that the last commit it reached holds:

- At a4b490a, the tile's hold repair on the routed database stopped in its
  detailed route (``[ERROR DRT-1231] Pin g_slot\[17\].u_slot.hold_i_q\[3\]$_DFF_P_/SI
  does not have access point``). f801820 clears the wires of such a pin's net and
  routes again.
- The repair itself then reported hold at FF from parasitics read once for both
  corners, which leave the fast corner without the routed wires (the r11 tile read
  -16.9 ps at FF in the flow and +5.8 ps with each corner read on its own).
  59c0b01 reads them for each corner, and the tile's repair and final stages ran
  again from there.
- ``make -j2`` let the tile's own checks and sign-off take both job slots while
  the top waited, and the failing clock-slew check then stopped the run. The top's
  stages were therefore started by ``make views-top`` and the tile's sign-off by
  ``make signoff-tile``, at d4e4aaa, which changed only the open list and the
  recorded figures after the tile's stages.

Tile
----

The tile is the first layout with the balanced clock tree (``runs/records/r09-clock-balance.rst``).

.. code-block:: text

   clock balance: 433 ungated registers at 181.6 ps, 124 gates, deepest 181.1 ps, earliest tap 85.3 ps, blocks' port registers by 0.0 ps, target 266.4 ps (slow corner)
   clock balance: ungated registers at 279.5 ps, worst sink +53.3 ps from the target 266.4 ps (slow corner)
   pass port_skew/func/SS/clk_core: 0.043941 ns (at most 0.05), g_group[2].u_group.pattern_q[4]$_DFF_P_/CLK at 0.2566, mean 0.3005; 0 of 549 port registers over
   fail slew/func/SS: 61 pins over; worst g_slot[19].u_slot.hold_i_q[1]$_DFF_P_/SE 0.3627 ns (at most 0.32)
   SIGNOFF OPEN acq_tile (not signed off): 26 passed; open: electrical

.. code-block:: text

   figure                          r07 (6f02c6f)   r10 (75d8e1c)   r12
   port skew at SS / TT / FF, ps   71.6 / 50.7 / -  72.6 / 52.2 / 40.8   43.9 / 32.7 / 26.8
   clock latency at SS, ps         394.9            392              308.9 (300.5 in sign-off)
   hold buffers at the tree        1,837            1,854            1,270
   setup, hold (FF) at sign-off    +33.7, +4.6 ps   +32.1, +4.8 ps   +53.1, +0.5 ps
   cells routed                    34,501           34,506           34,546
   power at TT                     6.81 mW          6.81 mW          7.16 mW
   sign-off                        OPEN (clocks)    OPEN (clocks)    OPEN (electrical)

The new miss is the scan-enable slew. Every port now has a buffer at its pin, so
the scan-enable tree starts at the north edge, and the routed nets from its
``BUFx24`` repeaters to the slots' SE pins came out longer and more resistive than
repair estimated: ``net1303`` reads 3.76 kOhm and 78 fF once extracted, which
turns 24.6 ps of slew at the repeater into 362.7 ps at the far SE pin. The
hold slack at FF, +0.5 ps, is under the 4 to 6 ps that flat timing may take away.

The project's own checks passed for the four-state start, scan shift through all
24 chains, the chains, the bit slices, SLVT (17.1%) and the floorplan (52.8% of
the free core area, outline 90.3 x 107.928 um). Clock slew failed: 39 pins over
the SDC's 80 ps at SS and 6 at TT, all at clock gates' outputs and the roots of
their subtrees (worst 109.5 ps at ``g_slot[18].u_slot.u_gate_hold.u_icg/GCLK``).

Top
---

The top's stages ran at ddd2cfe, after one more fix: the SRAM gates' attach took
the clock port's own net as a tap, at no distance and no arrival, and hung four
of them on it (180 to 298 ps of lead at FF). The tiles' tree and the padding then
worked as in the r09 trial. With the r12 tile's latency of 308.9 ps at SS, the
target came to 612.7 ps and the top's registers took eight padding levels of 118
buffers:

.. code-block:: text

   clock balance: 2624 ungated registers at 425.3 ps, 20 gates, deepest 337.7 ps, earliest tap 153.0 ps, blocks' port registers by 612.7 ps, target 612.7 ps (slow corner)
   clock balance: g_tile\[0\].u_tile port registers +0.0 ps from the target (slow corner), -13.4 ps from the registers' mean (fast corner)
   clock balance: g_row\[0\].u_row.u_gate.u_icg +185.1 ps from the target, 192 registers
   clock balance: u_centre.u_gate.u_icg +94.4 ps from the target, 192 registers
   clock tree: u_history_0.u_gate.u_icg on clknet_leaf_18_clk_core, launch mean 396.7 ps, SRAM clock lead -22.5 ps, gate 94.4 ps (FF)
   clock tree: u_history_3.u_gate.u_icg on clknet_1_0_1_clk_core, launch mean 365.7 ps, SRAM clock lead 179.6 ps, gate 47.0 ps (FF)
   [INFO RSZ-0032] Inserted 5988 hold buffers.
   hold repair: stopped at the limit of 15% buffers,  -93.2 ps left

The tiles' port registers now meet the top's target at SS and come 13 ps before
the top's mean at FF, where r08 had them 100 to 300 ps early. The tree and its
repairs ran with placement parasitics, so these are the stage's estimates, not
sign-off's. The misses left at
the tree are the top's own clock gates that found no early tap within 100 um: the
report rows' gates sit in the central channel, far from the register tree's upper
nets, and ``g_row[0]`` came 185 ps late, ``u_centre`` 94 ps. Their registers take
the hold misses that used up the 15% of hold buffers (worst -91.3 ps at FF, from
``u_gather`` into ``u_centre``), and two SRAM gates got no lead at all.

.. code-block:: text

   stage (top)        setup WNS (SS)   hold WNS (FF)    cells     note
   placement            -28.5 ps         -14.8 ps        27,589   every port buffered, one tie a constant
   clock tree           -61.3 ps         -91.3 ps        35,014   5,988 hold buffers, stopped at 15%

A trial from the same placement that lets the top's gates tap the tiles' tree,
whose row buffers stand in the channel beside the report rows' gates, brought
``u_centre`` within 10 ps and left ``g_row[0]`` 158 ps early instead of 185 ps late,
so the gates' taps need another pass before the next run.

The top's global route itself had no overflow, but the repair on it found 2,611
hold endpoints, with the buffer cap already spent at the tree, and sat at its
first iteration for 50 minutes:

.. code-block:: text

   [INFO RSZ-0046] Found 2611 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -157.176 | -70917.219 | u_centre.feed_data[90]$_DFF_P_/SI

The run was stopped there. The top's detailed route, final stage, views, sign-off
and flat timing of r12 were not run, and the top's sign-off figures remain those of
r08.
