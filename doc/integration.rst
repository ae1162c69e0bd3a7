Kidwelly-ACQ integration notes
==============================

Kidwelly-ACQ is delivered as one hard macro, ``kidwelly_acq``, for the top level of
the DSP. Its long west edge faces the equalizer and carrier recovery, its register
port is on the south edge and its scan ports are on the north edge. The east edge
has no pins. The outline, the pin counts per edge and the port budgets are given in
the Kidwelly-ACQ implementation plan, sections Floorplan and Port budgets. The
behaviour at the ports is specified in the Kidwelly-ACQ interface specification.


Pins on the west edge
---------------------

The tap pins follow the six history SRAMs, not the symbol order. Each SRAM stores
one bit plane of the history and takes its 256 tap bits from the pins beside it, so
that each bit lands in its capture flop with no long wire. You must therefore route
the equalizer's tap bus to the pins in this order. From north to south the west edge
holds these groups.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Beside
     - Pins, from south to north within the group
     - Count
   * - ``u_history_0``
     - ``tap_data[6*m]``, ``m`` = 0 to 255
     - 256
   * - ``u_history_1``
     - ``tap_data[6*m + 1]``
     - 256
   * - ``u_history_2``
     - ``tap_data[6*m + 2]``
     - 256
   * - gap between ``u_history_2`` and ``u_history_3``
     - ``tap_valid``, ``clk_core``, ``rst_core_n``
     - 3
   * - ``u_history_3``
     - ``tap_data[6*m + 3]``
     - 256
   * - ``u_history_4``
     - ``tap_data[6*m + 4]``
     - 256
   * - ``u_history_5``
     - ``tap_data[6*m + 5]``
     - 256
   * - south band
     - ``res_valid``, ``res_data[63:0]``
     - 65

Group ``b`` therefore carries bit ``b`` of every 6-bit field, and within it pin ``m``
carries field ``m & 3`` of symbol ``m >> 2``. The tap budget leaves room inside the
block only for the wire from the pin to its flop. The equalizer
drives the tap from its final adder and carrier recovery sits across the DSP, so
neither side can add a pipeline stage. Keep the wires to these pins short and even.


Clocks and resets
-----------------

``clk_core`` and ``clk_cfg`` are asynchronous to each other, and the block
synchronizes everything that crosses between them. Drive ``scan_en`` to 0 in
functional operation. In scan shift both clocks run at 100 MHz.

Both resets are active low and may change at any time. Each is synchronized in its
domain and acts on clock edges, so keep the clock of a domain running while its
reset is low. The minimum lengths and the effect of each reset alone are given in
the interface specification, section Resets. A core reset leaves the history and
the pattern store intact, so you need not reload the patterns after it.


Result and carrier recovery
---------------------------

The result arrives once per search on ``res_data`` with a one-cycle pulse on
``res_valid``. Its offset and pattern pilot fields refer to a reference beat, the
first valid tap beat at or after the third cycle before ``res_valid``. Carrier
recovery counts symbols from the first symbol of that beat to find the next pilot,
and then follows the pilots every ``P`` symbols, each carrying the next pattern
pilot. It needs the period and the pattern of the winning configuration, whose index
is in the result, so the software that loads the pattern store must pass that table
on. The exact rule is in the interface specification, section Pilot position.


Power
-----

The supplies are the M9 straps of the block's M8 and M9 mesh, and M8 and M9 carry
only power. Connect the DSP's grid to those straps along their full length. The
static IR drop inside the block is held to 2% of each rail at the top level and a
further 1% inside each tile. These limits assume an ideal supply at the M9 straps,
so the drop in the grid of the DSP comes on top of them. The first estimate of
the block's power is in the implementation plan, section Power.


Hand-off views
--------------

``make views-top`` writes the views of the top into ``build/kidwelly_acq/`` from the
final routed database, and ``make views-tile`` those of the tile into
``build/acq_tile/``. Each Liberty view is written in a session with its corner alone,
from constraints without port drivers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - ``6_final.gds``, the layout of the whole block with the tiles' layout. The
       kit's SRAMs have an abstract and no layout, so their cells are empty.
   * - LEF
     - ``kidwelly_acq.lef``, the abstract with the outline, pins, obstructions on
       the layers that the block uses and supply straps on M9.
   * - Liberty
     - ``kidwelly_acq_ss.lib``, ``_tt.lib`` and ``_ff.lib``, timing views at SS
       (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), with the clock
       tree propagated.
   * - Netlist
     - ``6_final.v`` of the top and of the tile after routing, without fill.
   * - SPEF
     - ``6_final.spef`` of each level, extracted with the kit's OpenRCX rules.
   * - SDC
     - ``6_final.sdc``, the flow's constraints as written after routing. The
       sign-off constraints of the ``func`` and ``shift`` modes are
       ``constraints/kidwelly_acq.sdc`` with ``SIGNOFF_MODE`` set.


Estimates
---------

The SRAM macros have a typical-only Liberty view, so each timing and power figure
that rests on them is an estimate, with a 10% derate on the macros at all corners.
The Liberty views at SS and FF therefore carry the SRAM timing at typical conditions
with that derate. The figures in the implementation plan are first estimates made
before synthesis. Measured figures, and what has and has not been signed off, are
listed with the targets of the project and in the run records.
