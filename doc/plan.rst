Kidwelly-ACQ implementation plan
================================

Kidwelly-ACQ is hardened on ASAP7 for 1.0 GHz with the project's Yosys and OpenROAD
flow. It has two levels. The correlator tile ``acq_tile`` is hardened once and placed
eight times in the top level ``kidwelly_acq``. The top holds the capture, seven
SRAMs, the feeder and broadcast, the search best, the fit and the register port.
What the design does at its ports is specified in the Kidwelly-ACQ interface
specification. This plan specifies how it is built, with its floorplan and clocking.

Figures marked as first estimates come from the plan before synthesis. The first
synthesis replaces them, and the outlines are then fixed at RTL freeze.


Levels and hierarchy
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Level
     - Module
     - Contents
   * - top
     - ``kidwelly_acq``
     - Capture, six history SRAMs and the pattern SRAM behind their wrappers, feeder,
       broadcast, pass control and loads, report chain, search best, fit, register
       port, reset distribution and eight tiles.
   * - tile
     - ``acq_tile``
     - SLOTS correlator slots (``g_slot[s].u_slot``), SLOTS/8 squarer lanes
       (``g_lane[l].u_lane``), the per-set compare trees and the report port.

SLOTS is set in ``acq_pkg``. It is 24, chosen at the first synthesis (see Size), and 32
or 40 are also accepted. The slots of each group of eight share their steering in
``g_group[m].u_group``, because they always hold the same offset. The
instances of the top follow the floorplan, so the flow can find each stage by name.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Place
   * - ``u_capture``
     - West strip, one group of capture flops beside each history SRAM.
   * - ``u_history_0`` to ``u_history_5``
     - History column. Each wrapper holds its macro ``u_sram`` and its clock gate.
   * - ``u_history_control``, ``u_feeder``
     - West strip, beside the SRAMs.
   * - ``u_gather``, ``u_reset_core``
     - Spine, at mid-height.
   * - ``u_centre``, ``g_row[r].u_row``, ``g_report[r].u_report``
     - Central channel. Row stage ``r`` sits beside tile row ``r``.
   * - ``g_tile[t].u_tile``
     - Tile array.
   * - ``u_pattern``, ``u_pass_control``, ``u_search_best``, ``u_fit``,
       ``u_register_port``, ``u_register_file``
     - South band.


Clocks, modes and budgets
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 14 28

   * - Clock
     - Period (func)
     - Period (shift)
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
     - Everything except the ``clk_cfg`` side of the register port.
   * - ``clk_cfg``
     - 4.0 ns
     - 10 ns
     - 120 ps
     - 8 ps
     - The ``clk_cfg`` side of the register port.

The two clocks are asynchronous. Setup is timed at SS (0.63 V, 100 C) with 5% OCV,
and hold at SS and FF (0.77 V, 0 C). The SRAM Liberty views are typical only
(0.7 V, 25 C), so their cells take a 10% derate at all corners, and any figure
that rests on them is an estimate.

In the ``func`` mode ``scan_en`` is held at 0. In the ``shift`` mode both clocks run
at 10 ns and ``scan_en`` is an input with its own budget, so shift, capture and the
fan-out of the enable are all timed. The constraints of the flow leave ``scan_en``
free. A clock gate whose test enable is held at 1 passes no clock edge in OpenSTA,
and the flow would then repair no hold on the chains behind it.

Port budgets
~~~~~~~~~~~~

Budgets are taken against the mean clock arrival at the port registers. Each top
port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Ports
     - Input delay
     - Output delay
     - Left inside the block
   * - ``tap_valid``, ``tap_data``
     - 650 ps
     -
     - 320 ps after 30 ps of uncertainty
   * - ``res_valid``, ``res_data``
     -
     - 650 ps
     - 320 ps after 30 ps of uncertainty
   * - ``reg_*``
     - 1.8 ns
     - 1.8 ns
     - 2.08 ns after 120 ps of uncertainty
   * - all ports in ``shift``
     - 4 ns
     - 4 ns
     - 40% of the 10 ns shift period each way

The 320 ps left for the tap cover the input wire and the setup of the capture flop
(about 35 ps for ``SDFHx1`` at SS). Each tap bit therefore lands in a flop at its
pin with no logic in front of it, and each result bit leaves from a flop placed at
its pin.

The tile is timed alone, so its ports get budgets derived from the top's pipeline.
Its inputs come from the row flops in the central channel, and its report outputs
go to the row stages there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item at SS
     - Tile inputs
     - Tile outputs
   * - Row flop clock to output
     - 90 ps
     -
   * - Two buffers on the channel wire
     - 70 ps
     - 70 ps
   * - Wire
     - 10 ps
     - 10 ps
   * - Three-input OR of the row stage
     -
     - 35 ps
   * - Setup of the row stage flop
     -
     - 35 ps
   * - Sum with the 5% late derate
     - 180 ps
     - 160 ps
   * - Allowance for clock arrival between the levels
     - 120 ps
     - 140 ps
   * - Budget outside the tile
     - 300 ps
     - 300 ps

That leaves 670 ps inside the tile after the 30 ps of uncertainty, of which the
input and output flops at the pins need well under half. The allowance covers the
residual skew between the row flops and the tile's own flops, which the top clock
tree is built to cancel. ``tile_id`` and the tile's ``rst_core_n`` get the input
budget too. ``tile_id`` is tied at the top, so its budget only keeps its paths
constrained.

Crossings
~~~~~~~~~

Each path between ``clk_core`` and ``clk_cfg`` is bounded by a maximum delay of
1.0 ns that ignores clock latency, with no hold check. These paths are the held
request and the read data, which cross as qualified data, and the request and
acknowledge levels into the first stages of their synchronizers. The reset inputs
``rst_core_n`` and ``rst_cfg_n`` reach only the first stages of their synchronizers
and are bounded in the same way. No clock groups and no blanket false paths are
used.


Data flow
---------

Capture and history
~~~~~~~~~~~~~~~~~~~

While the engine is in CAPTURE, each valid tap beat is written at one address to all
six history SRAMs (``fakeram7_64x256``), so 64 beats fill the history. SRAM ``b``
takes bit ``b`` of every field, and its 256 capture flops sit in the west strip
between their tap pins and its write-data pins. The capture flops of each bit plane
have a clock gate of their own, which is open in CAPTURE. The flop of ``tap_valid`` is
not gated.

Replay and broadcast
~~~~~~~~~~~~~~~~~~~~

A pass replays the history as 512 beats of 8 symbols (192 bits), one beat per
cycle. Replay beat ``r`` holds history symbols ``8r`` to ``8r + 7``. The feeder reads
all six SRAMs on every replay beat, at address ``r >> 3``, and a selection beside
each SRAM takes word bits ``32*(r & 7) + 31`` to ``32*(r & 7)``. The beat and its
control then pass through a pipeline of equal depth to all tiles, so they all see
each beat in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Stage
     - Place
   * - 0
     - SRAM read, address and chip enable at the macro pins
     - History column
   * - 1
     - Feeder selection flops, 32 per SRAM
     - West strip, beside each SRAM
   * - 2
     - Gather flops
     - Spine, mid-height
   * - 3
     - Centre flops
     - Central channel, mid-height
   * - 4
     - Row flops, one set per tile row
     - Central channel, beside each row
   * - 5
     - Tile input flops
     - Inside each tile, at its pins

``feed_valid``, ``feed_load`` and ``feed_last`` travel through the same stages, and
the load records join at the gather stage. An assertion in the top RTL checks that
each replay read reaches the tile ports five cycles after its SRAM read.

Packing and loads
~~~~~~~~~~~~~~~~~

The searched configurations are joined, in order, into one list of hypotheses.
Hypothesis ``h`` of configuration ``c`` becomes ``g = (sum of 16*P over earlier
configurations) + h``. Pass ``k`` handles ``g`` from ``8*SLOTS*k`` on, tile ``t`` of
that pass takes the next SLOTS values from ``8*SLOTS*k + SLOTS*t``, and slot ``s``
takes the ``s``-th of those. Search order is therefore pass, then tile, then slot.

A configuration has at least 256 hypotheses and always ends at a multiple of 16.
Tiles start at multiples of SLOTS, so a boundary falls inside a tile only at a slot
that is a multiple of 8, and at most once. A tile therefore holds set A (from
slot 0, one configuration) and perhaps set B (from the split slot, the next
configuration). Tiles and slots past the end of the list in the last pass are
loaded with a count of 0.

Between passes each tile receives one load beat for set A, and a split tile a second
one for set B. That is 9 load beats at most with 24 or 32 slots. With 40 slots a pass
of 320 hypotheses can hold two boundaries, which gives 10. Either fits in the gap of
16 cycles between passes. The pattern records are read from the pattern SRAM during
the previous pass, and ``n_c`` and ``S_c`` are computed there.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Bits of ``feed_data``
     - Field
     - Content
   * - ``[63:0]``
     - LD_PATTERN
     - The 16 pilots, as in the pattern store.
   * - ``[72:64]``
     - LD_PERIOD
     - ``P``, 16 to 256.
   * - ``[77:73]``
     - LD_SEGLEN
     - ``L``, 4 to 16.
   * - ``[84:78]``
     - LD_NSEG
     - ``n_c``, 1 to 64.
   * - ``[90:85]``
     - LD_CFG
     - Configuration index.
   * - ``[102:91]``
     - LD_HYP
     - ``h`` of the first slot of the set.
   * - ``[108:103]``
     - LD_FIRST
     - First slot of the set, 0 for set A.
   * - ``[114:109]``
     - LD_COUNT
     - Active slots in the set, 0 to SLOTS.
   * - ``[127:115]``
     - LD_SCALE
     - ``S_c = n_c * L^2``.
   * - ``[130:128]``
     - LD_TILE
     - Target tile.
   * - ``[131]``
     - LD_SET
     - 0 for set A, 1 for set B.
   * - ``[132]``
     - LD_TRACE
     - Tracing for the fit replay.
   * - ``[191:133]``
     -
     - Always 0.

A set A load also clears set B. Load beats go to shadow registers, because the last
beats of the previous pass are still in the tile pipeline when they arrive. The tile
applies its shadow registers on the first replay beat after a load and clears the
scored bits of all slots on that beat. Slot ``s`` of a set has
``h = LD_HYP + s - LD_FIRST``, offset ``h >> 4`` and phase ``h & 15``, and it is
active when ``LD_FIRST <= s < LD_FIRST + LD_COUNT``.

Tile pipeline
~~~~~~~~~~~~~

Each slot holds one hypothesis and runs these stages.

1. Steering. A countdown starts at the offset on the first replay beat. When it is
   below 8, the pilot is at lane ``countdown`` of this beat and the countdown becomes
   ``countdown + P - 8``. Otherwise it drops by 8. Because ``P`` is at least 16, a
   slot sees at most one pilot per beat. The selected symbol is registered.
2. Derotation. The symbol is multiplied by the conjugate of its pattern pilot, which
   needs only sums and differences, and the polarizations are added into 9-bit I and
   Q. The result is registered.
3. Accumulation. A 13-bit add updates the segment sums ``seg_i_q`` and ``seg_q_q``
   and writes them back in the same cycle. The first pilot of a segment overwrites
   them. This is the stage at risk for timing, so steering and derotation are
   registered in front of it and it holds one add and a multiplexer.
4. Segment end. After ``L`` pilots the sums move to ``hold_i_q`` and ``hold_q_q``
   with a flag that marks the first segment of the pass. Only segments ``j`` below
   ``n_c`` are counted.
5. Metric. Each squarer lane serves 8 slots in turn and adds ``I^2 + Q^2`` into the
   slot's 32-bit ``metric_q`` over five stages. The first segment of a pass
   overwrites the metric and sets the slot's scored bit. A slot ends a segment at
   most once in 8 cycles (``P`` = 16 with ``L`` = 4), so its holding register is
   always read before it is written again.

Reports and search best
~~~~~~~~~~~~~~~~~~~~~~~

After a pass has drained, the tile samples each slot's metric, active bit and
scored bit, with each set's configuration index, scale and first ``h``, into the
first stage of its compare trees in one cycle. Nothing downstream reads the live
parameters, and the next pass's loads cannot reach a report. Within a set the tree
keeps the largest metric among the active, scored slots, and a tie goes to the lower
slot. A set without a scored, active slot sends nothing.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``rep_data``
     - Candidate report (``rep_kind`` = 0)
   * - ``[31:0]``
     - Metric.
   * - ``[43:32]``
     - ``h``.
   * - ``[49:44]``
     - Configuration index.
   * - ``[62:50]``
     - Scale ``S_c``.

Tile ``t`` sends its set A report in cycle ``T + 32 + 8t + (t >> 1)`` and its set B
report four cycles later, each for one cycle. ``T`` is the cycle in which
``feed_last`` is in the tile input flops. Row stage ``r`` registers the OR of the
reports of tiles ``2r`` and ``2r + 1`` and of row stage ``r - 1``. The schedule does not
let two of them overlap, which makes the OR safe. A report from tile ``t`` reaches the
south band ``4 - (t >> 1)`` cycles after it leaves the tile, and reports arrive in
search order, four cycles apart.

The search best in the south band keeps the best candidate of the search. It
replaces the best when ``M_new * S_best > M_best * S_new``, or when it holds none.
The two 32 by 13 products are pipelined over up to three stages, which the spacing
of four cycles allows without forwarding. ARM clears it.

Fit
~~~

After the last pass has reported, the winner is loaded alone into slot 0 of tile 0
with LD_TRACE set, the other tiles get a count of 0, and the history is replayed
once more. Tile 0 then sends each counted segment sum of slot 0 as a trace report
(``rep_kind`` = 1, I in ``rep_data[12:0]``, Q in ``rep_data[25:13]``) in order of
``j``, at most one in 8 cycles, and no candidate report.

The fit runs each sum through a 16-stage CORDIC with one iteration per stage,
unwraps the angles and accumulates the least-squares sums exactly. A restoring
divider, at one quotient bit per cycle, then gives the frequency, the phase and the
pilot position. With one segment the divider is not started for the fit.

The pilot position needs the count of valid tap beats since history beat 0. When
the winner is known, the divider gives ``(64*C - o) mod 16P`` for the count ``C`` at
that moment. A tracker then adds 64 modulo ``16P`` for each later valid beat, so no
catch-up is needed. The result is launched so that the reference beat rule of the
interface specification holds whether beats arrive every cycle, with gaps, or not
at all.

Pass timeline
~~~~~~~~~~~~~

Cycles are counted in the tile, with ``T`` the cycle in which replay beat 511 is in
the tile input flops.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Cycle
     - Event
   * - ``T - 511`` to ``T``
     - Replay beats 0 to 511 in the tile input flops. Their SRAM reads were five
       cycles earlier.
   * - ``T + 1`` to ``T + 16``
     - Load beats of the next pass.
   * - ``T + 2``
     - Last derotated pilot, last segment end.
   * - ``T + 3`` to ``T + 10``
     - Squarer lanes take the last holding registers. The visit counter runs
       freely, so a slot can wait up to eight cycles for its turn.
   * - ``T + 11`` to ``T + 15``
     - The last visit passes the five lane stages (magnitudes, partial products,
       squares, sum of squares, split metric add). The last metric is written at
       the end of ``T + 15``.
   * - ``T + 16``
     - All metrics of the pass are final. Snapshot into the compare trees. The
       snapshot may fall in ``T + 16`` or ``T + 17``, and ``T + 16`` is fixed.
   * - ``T + 17``
     - First replay beat of the next pass. Shadow registers applied, scored bits
       cleared.
   * - ``T + 32 + 8t + (t >> 1)``
     - Set A report of tile ``t``. Set B follows four cycles later.
   * - ``T + 36 + 8t``, ``T + 40 + 8t``
     - Those reports at the south band.
   * - ``T + 96``
     - Last report of the pass at the south band.
   * - ``T + 528``
     - ``T`` of the next pass.


Floorplan
---------

Tile
~~~~

Flops are swapped to ``SDFHx1`` right after synthesis, and the core is sized from
that netlist at 52% utilization with height over width of 1.2. At the first
estimate of 25,000 cells and 3,600 um2 of cell area, the core needs
3,600 / 0.52 = 6,923 um2. The width is then the square root of 6,923 / 1.2, which
is 75.95 um, and the outline rounds to 76.03 um (1,408 sites) by 91.26 um
(338 rows).

The first synthesis at 24 slots gave 33,032 cells with 5,401 flops, and the scan
netlist sized the outline at 90.3 um by 107.9 um (height over width 1.195). The top
below is derived from that outline by the floorplan script, which reads it from the
placed tile, and gives 250.0 um by 500.0 um.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge (as drawn, R0)
     - Pins
   * - west
     - ``feed_*`` in the northern half, ``clk_core`` and ``rst_core_n`` at
       mid-height, ``rep_*`` and ``tile_id`` in the southern half. That is 265 pins.
   * - north
     - ``scan_en``, ``scan_in[23:0]`` and ``scan_out[23:0]``, 49 pins.

The tile routes on M1 to M6. Its abstract obstructs M1 to M6 over the whole tile.
The top reads a second abstract, open on M6, and obstructs M6 over each tile by an
obstruction of its own. OpenROAD's global router takes the layer above a block's
obstruction as closed wherever the obstruction lies: with the tile's M6 obstructed
in the abstract, the top's router found no M7 over any tile (r14), and routed the
tiles' scan feeds round the tiles on M2 and M3. An obstruction of the top's own
does not close the layer above it. In a trial global route of the top on r14's
placement so (ideal clocks), the feeds' worst slack went from -125.9 to +19.2 ps
at ``scan_out`` and from -87.8 to +114.2 ps at ``scan_in``.

M7 stays open over the tiles, but a via down from an M7 track over a tile lands
on the tile's M6 obstruction. The global router's cells are 0.57 um wide, and the
cell that straddles the east edge of the western tiles lies 510 nm over the tile:
the router counts its M7 tracks as free, and in a detailed route from r18's global
route the detailed router ended on 13 shorts and 2 spacing markers on M6 there,
each the landing of a via from an M7 track 56 to 376 nm inside the tile. The top
therefore also obstructs M7 in a band 0.6 um wide inside each tile's west and east
edges (``pdn_top.tcl``), which leaves the router only M7 tracks whose vias land in
the channel. With the band the global route of r18's tree had no overflow and the
same slack (-13.9 ps at SS), with 0.9% less M7 resource.

The detailed route of r25's top ended on two markers of one short: a scan feed from
tile 7 ran north on an M7 track east of a grid strap over tile 5, and jogged west
on M6 at y = 251.3 um, inside tile 5's north edge and on the tile's VSS pin, to
the M7 track that reaches its buffer's pin beside the tile. The ECO's routes leave
a net that they do not change alone, and r25's routed clock balance kept the two
markers. Each routed ECO session therefore routes again the signal nets in the
violation report of the detailed route before it (``eco_procs.tcl``).

**Bit-slice array.** The slot registers are placed by script as bit slices. Each
register bit has a placement row of its own, which holds that bit of all slots, and slot
``s`` lies in column ``s`` counted from the west. A slot has 84 register bits
(``seg_i_q`` and ``seg_q_q`` of 13 bits each, ``hold_i_q`` and ``hold_q_q`` of 13
each, and ``metric_q`` of 32). With ``SDFHx1`` at 1.35 um by 0.27 um the array is

::

   width  = SLOTS * 1.35 um = 43.2 um at 32 slots (32.4 at 24, 54.0 at 40)
   height = 84 * 0.27 um    = 22.68 um

which is 980 um2 at 32 slots. From north to south the rows hold ``seg_i_q`` and
``seg_q_q``, then ``hold_i_q`` and ``hold_q_q``, then ``metric_q``, each from bit 0
up. The steering and accumulation adders sit north of the array, and the squarer
lanes and compare trees south of it, and data flows from north to south. Each
scripted register must stay within 1 um of its site through routing, which a project
script checks on the routed tile.

Top
~~~

The top is a 2:1 rectangle with its long edges west and east. From west to east it
holds these columns.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Column
     - Width
     - Contents
   * - West strip
     - 12 um
     - Tap pins and capture flops, feeder selection, SRAM control, result pins at the
       south end.
   * - History column
     - 33.25 um
     - Six history SRAMs, pins facing west (R0).
   * - Spine
     - 10 um
     - Gather flops, core reset synchronizer and distribution, scan enable
       distribution.
   * - Tile column A
     - 76.03 um
     - Tiles 0, 2, 4 and 6, mirrored (MY) so that their pins face east.
   * - Central channel
     - 12 um
     - Centre flops, row flops and row report stages.
   * - Tile column B
     - 76.03 um
     - Tiles 1, 3, 5 and 7 (R0), pins facing west.

The widths add up to 219.3 um, so the outline is 219.3 um by 438.6 um at the first
estimate. Tile ``t`` is in row ``t >> 1``, with row 0 at the north, and in column
``t & 1``. The four tile rows take 4 x 91.26 + 3 x 12 = 401.0 um. That leaves a
south band of 36 um and a margin of 1.6 um at the north. Both channels between tiles
are 12 um.

The history SRAMs are stacked in order from ``u_history_0`` at the north, with 4 um
gaps, and the stack of 300.8 um is centred on the tile array. The pattern SRAM
(``fakeram7_128x64``, 16.72 um by 21.6 um) sits in the south band below the history
column, mirrored (MY) so that its pins face east towards the logic that reads it.
The south band also holds the pass control, the search best, the fit and the
register port.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Edge
     - Pins
     - Count
   * - west
     - ``tap_data`` and ``tap_valid`` beside the history column, ``clk_core`` and
       ``rst_core_n`` at mid-height, ``res_data`` and ``res_valid`` beside the south
       band
     - 1,537 + 2 + 65
   * - south
     - ``reg_*``, ``clk_cfg`` and ``rst_cfg_n`` in the middle third
     - 83 + 2
   * - north
     - ``scan_in``, ``scan_out`` and ``scan_en``
     - 2 x 216 + 1
   * - east
     - none
     - 0

Each history SRAM takes its 256 tap pins from beside it, so the pin order along the
west edge follows the bit planes and not the symbol order. The group of SRAM ``b``
holds ``tap_data[6*m + b]`` for ``m`` = 0 to 255, with ``m`` rising from south to
north like the macro's write-data pins. At every fourth M4 track (0.192 um) a group
spans 49.2 um, centred on its 46.8 um SRAM. ``tap_valid`` sits with the clock and
reset in the gap between ``u_history_2`` and ``u_history_3``. The north edge places
each tile's 48 scan pins above its column and the top's chains above the
history column.

The top routes signals on M1 to M7 and may use M7 over the tiles. M8 and M9 carry
only power.

**Scan feeds.** Each tile chain runs from its ``scan_in`` port on the north edge to
the tile's north edge and back to its ``scan_out`` port, over the tile rows north of
the tile. In the functional mode these are real paths against 400 ps budgets, and
the tile's own path from its clock pin to ``scan_out`` takes about 460 ps at SS
with the tile's latency. The placement script (``scan_feeds.tcl``) therefore
takes out the buffers that global placement left on the 384 feeds, gives each
port a ``BUFx6f`` and puts one ``BUFx6f`` just north of each tile row that the feed
crosses, so no span is longer than a row and its gap (about 120 um, some 40 ps on
M7), and keeps those cells and nets from repair. The spans need M7 over the tiles
(see the tile's routing layers above). The global router takes the shorter way down
the spine on M3 and M5 unless it assigns layers by resistance, which it does for
the nets that it counts critical: in r24's extracted routes tile 6's feeds ran down
the spine at 114 to 137 ps a span at SS (-126 ps of setup), while a global route of
r24's tree with 1% of the nets critical put the same spans on M7. The top's global
routes, the incremental ones of the repair and the ECO included, therefore take 1%
of the nets as critical with resistance-aware layers (``kidwelly_acq.route.tcl``).


Clock tree
----------

The ``clk_core`` pin is at mid-height on the west edge. The top delivers the clock
to each tile's clock pin earlier by the latency of the tile's port registers, so
that the registers at both sides of a tile edge see the same edge. Flat timing
across both levels checks it. The ``clk_cfg`` tree serves only the register port
in the south band.

Both levels build their trees with OpenROAD's tree builder from ``BUFx4`` roots and
``BUFx4`` to ``BUFx12`` buffers, with clock wires estimated on M5, and without the
builder's insertion delays. With them, the builder padded every branch with delay
buffers to the deepest gated subtree and still left the subtrees 90 ps apart (tile
insertion delay 395 ps at SS in r07). Each clock gate's registers come later than
the ungated registers by the gate and the gate's own subtree, 75 ps for a gate
with two registers and 183 ps for the tile gate with 1,164 registers, at SS with
placement parasitics.

**Tile.** The target insertion delay is the earliest arrival that every register
can reach: the arrival at the loads of the root buffer (86 ps at SS) plus the
deepest gated subtree (183 ps), about 270 ps at SS. The ungated registers are
delayed to it by four buffer levels beside them (23 ps each), and each gate is
tapped on the tree net whose arrival leads the target by the gate's subtree.
Taps are limited to two new gates each and to 25 um from the gate, because every
new load slows the tap for the registers already on it. Two correcting passes
follow. The skew budget at the port registers is the sign-off's 50 ps from their
mean at SS and TT. Within it, the tap spacing (about 23 ps) leaves up to 12 ps,
the gate tolerance 10 ps, the spread inside one subtree up to 10 ps, and the
difference between placement and routed parasitics the rest. On the r07
placement the port registers fell within 37.8 ps of their mean, against 50.3 ps
with the builder's own balancing. Routed in r12, they lie within the sign-off's
50 ps at SS, TT and FF, with a mean latency of 308.9 ps at SS, 220.9 ps at TT and
171.4 ps at FF from the clock pin, and hold repair at the tree added 1,270 buffers
(1,837 in r07).

Each clock gate whose subtree root lies more than 4 um from it after legalizing is
an ``ICGx3`` in place of the ``ICGx1``. The tree builder puts the root on the
gate's own site and legalizing moved it 15 to 22 um away in the dense slot rows,
where the ``ICGx1`` drove that wire at up to 155.9 ps of slew at SS once routed
(r14). A stronger gate adds no stage. On r14's placement it resized 18 gates, and
the routed tile (before its ECO) had no root over the SDC's 80 ps at SS.

Once the target is set, each buffer inside a gate's subtree whose loads read over
80 ps at SS on placement parasitics is given the next size up, and the subtrees
are measured again. In r16 one ``BUFx4`` of the lane-best subtree drove 16 leaf
buffers at up to 82.9 ps once routed; r18's tile, built with this step, had no
clock pin over 80 ps at any corner. Taken before the target, the same step made
the deepest subtree, and the target with it, 14 ps earlier, and gates that found
no tap early enough within 25 um came up to 121 ps late.

**Top.** The tiles' clock pins are detached before the tree and fed after it by a
tree of their own: a trunk from a buffer at the clock port to the middle of the
central channel, which all eight clock pins face, then halves down the channel
to one ``BUFx16f`` at each tile row, with a repeater at most every 100 um (150 um
in r21: there a 150 um span reached its next buffer at 127.8 ps of
slew at SS). The
tile's latency is taken at its port registers, not at its latest register, from
the tile's final netlist and parasitics at each corner (``clock_latency.tcl``).
The top's target arrival is the latest tile's pin arrival plus that latency at
SS. The top's registers are delayed to it by buffer levels, and the top's clock
gates are tapped as in the tile. That moves the mean of the top's registers to the
target but not their spread, and at the top the spread is large: the tree builder
moves branch points off the tiles and leaves some clusters far from their branch
(a level-4 net of r12's tree ran 393 um, with 253 ps of wire delay at FF), so on
r12's placement the ungated registers came between 346 and 639 ps at SS before
padding, and hold repair at the tree found 3,490 endpoints in r12 and 3,705 in r13's
first tree.
Long clock wires are therefore buffered first (at most 60 um, some 6 ps of wire),
since a wire's delay does not shrink with the cells' at FF. The tree builder
clusters the sinks of large nets only, so below the gates of 192 registers (gather,
centre and rows) the last tree level drove about 12 registers over 18 by 50 um, and
the long-wire repair then left up to 23 on one buffer along the spine (r19's
gather registers routed to 98.7 ps of clock slew at TT). Each clock net's registers
are therefore cut by place into groups no larger than one of the builder's clusters
(24 registers, 20 um), each driven by a ``BUFx4`` at its centre
(``cts_leaf_split.tcl``; 43 nets into 128 groups on r20's placement). A group that
needs no cut can still lie far from its driver, since the long-wire repair buffers
a net every 60 um from its driver and so leaves its last buffer up to 60 um from
the registers: in r23's routed top 20 clusters of gather and centre registers hung
47 to 68 um from a ``BUFx12f`` (106.3 ps of clock slew at TT). A group whose
farthest register lies more than a cluster's span from the driver therefore gets
its own buffer at its centre too (63 nets and 154 buffers on r24's tree, from 44
and 135). Then every sink, each
clock gate and each ungated cluster (the first buffer of the chain above a group
of registers), is measured against the target in one pass over all of them
(``cts_gate_taps.tcl``): a late sink moves to the latest tap within 150 um,
the tiles' tree included, whose arrival at the sink comes 10 to 320 ps before it
is wanted; an early sink gets ``BUFx2`` buffers before it, one per 15 ps; a
sink that its buffers made late loses one. A moved sink hangs on its tap through
a ``BUFx4`` every 60 um along a route with one bend whose sideways leg crosses no
tile or SRAM, and a tap with no such route is no tap: over a tile the top routes
only on M7, north to south, so in r24 a gate tapped 95 um across tile 4 was routed
round it through a row gap on M4 (130.6 ps to its first repeater at SS) and came
69 ps late with no pad to take off. The repeaters are placed outside the tiles and SRAMs: on one
unbuffered wire, r21's g_row[3] gate (104 by 177 um from a ``BUFx4`` with three
other such loads) reached 182.0 ps of clock slew at SS once routed. The
long-wire repair at the end of the tree stage buffers each clock net along its
Steiner tree, which does not see the tiles: in r25 it hung u_feeder.g_plane[1]'s
gate on a buffer in the spine, 100 um east of the gate across tile 2 (120.3 ps of
clock slew at TT once routed, the only clock pin of r25's routed top over 60 ps).
A step that moved each clock load that its driver reaches by no such route up its
chain of buffers to the first driver that does, through repeaters, with pads back
to its arrival, mended that gate alone on r25's tree (595.0 ps before, 599.8 ps
after at SS on estimates). Run after the balance in r26's tree stage, it moved 61
loads, most of them inner buffers of the register tree and of the gather and
centre subtrees, onto earlier nets (ten onto the root's ``BUFx4``), and left many
of them 20 to 89 ps later than before on estimates, with no pad to take off. It
was taken out again before r26's tree stage ended; such a load would have to be
mended before the balance, which then counts its repeaters. A tap's
arrival at a sink is taken at its driver plus 44 ps for each repeater and the
delay of each span of wire, half of M5's resistance times its capacitance for
the squared length. A trial of the tree stage on r21's placement measured 40 to
50 ps a repeater; counted at 28 ps, g_row[3]'s gate ended 35.5 ps late, and at
44 ps one sink of 161 ended more than 10 ps off (-10.9 ps), and the clock pins
over 80 ps at SS on placement estimates fell from 71 to 54 (the moved gates'
long wires among them). The passes
repeat eight times, since each move loads its tap, and three more passes only
add and take off pads, which move no other sink: the moving passes swing the
worst sink by a few hundred ps as taps gain and lose loads (r14: +241 to -342
ps), and the settling passes bring every sink to within about 10 ps (r15: worst
+13.6 ps, ungated registers 574.6 to 619.5 ps at SS). A late cluster first sheds
the padding below its first buffer, which moves no other sink, and only then
moves to an earlier tap: on r19's placement, where clusters late with only that
padding below them were moved instead, 39 of 139 sinks ended more than 10 ps off
(worst +115.3 ps), and hold repair at the tree stopped at its limit of 30%
buffers; with the padding shed first, one sink ended off (+27.1 ps), with
ungated registers from 575.5 to 610.9 ps at SS (trial on r19's placement). An SRAM gate whose lead exceeds
the SRAM clock lead below by more than the tolerance is delayed the same way,
and the tiles' tree is among its taps. The tiles' and the top's trees are both chains
of buffers with short wires, so they scale alike across corners, and the tile
edge is judged at FF by the same figures (reported by the balance script) and by
flat timing.

The balance runs on estimated wires, and routing moves the sinks. In r21's routed
top (read from the extraction of its detailed route) the tree came 49 ps earlier at
SS than the global route's estimate on the mean, and 25 ps at FF, with a spread of
12 and 8 ps between sinks, while the tiles' tree, long wires on strong buffers,
came only 25 and 13 ps earlier. Every group of top registers then came before the
tiles' port registers: the rows by 27 ps, the capture planes by 37 ps and the
centre stage by 58 ps at SS. The capture planes missed setup from ``tap_data`` by
22.5 ps at SS, and the centre stage's feeds into the rows missed hold by 29.2 ps at
FF, with 116 ps between the two registers' clocks. The routed ECO therefore
balances the sinks again before its hold repair (``eco_clock.tcl``): each gate
with registers and each ungated cluster is measured on the extracted wires
against the tiles' port registers, blended between SS and FF as above, an early
sink gets one ``BUFx2`` pad before it for each 20 ps (17 ps up to r25), a late one loses its pads,
and only the nets that changed are routed again. The tiles' and the SRAMs' clock
pins are no sinks there, and a cluster with another sink, a tile or a gate below
its first buffer is left alone. On r21's routes it measured 161 sinks, 156 of them
more than 10 ps off (worst -76.6 ps, blended), and added 326 pads; r23, the ECO
with it on r21's routes, took the sign-off's port skew from 111.1 to 97.3 ps at SS
(17 of 1,622 port registers over 50 ps, from 259) and the setup misses from 85
endpoints to 2. The one register left far off lay inside the gather gate's subtree,
which the balance had measured by the mean of its 192 registers, so each cluster
inside a gate's subtree is now a sink too, measured from its gate, and the gate
counts its clusters' planned pads (not yet routed; a dry run on r21's routes found
252 such clusters, the largest lead 63.6 ps). r24's routed balance, the first with
the clusters, measured 441 sinks, 321 more than 10 ps off (worst -112.3 ps), and left
123 off after its 187 pads: 72 late sinks had no pad to take off, most of them leaf
buffers of the gather and centre gates 40 to 71 ps after their gate's mean. The
clusters of a gate are now measured against its latest cluster instead, as far as
the gate can then come earlier by its own pads and its lead on the target (a dry
run on r24's routes: 34 late sinks, 372 pads planned). The registers alone on a
cluster's first net beside another sink are padded one by one. r25, the first run
with both, measured 426 sinks (303 more than 10 ps off, worst -132.3 ps), added 526
pads and left 160 off, 138 of them late (worst +52.3 ps): its pads, planned at
17 ps, took 20.7 ps at SS and 11.3 ps at FF on the mean once routed, some 20 ps
blended, which the balance now plans.

The hold buffers that the earlier stages put in on estimated wires stay after the
routed balance has moved their registers: in r23 each ``tap_data`` input into a
capture plane kept eight, with +47.8 ps of hold left at FF, and missed setup at SS
by 13.6 ps. The ECO's setup repair removes no buffer on the incremental route, so
the routed ECO ends with a session of its own (``eco_vt.tcl``): each combinational
cell on a path that misses setup at SS takes its SLVT twin, whose layout differs
only in the threshold implant, so that no wire changes, and the swap stays only
if the worst hold slack at the cell's output, at either corner, stays at the hold
margin or above. Registers and clock-tree cells keep their threshold. On r23's ECO
database it swapped 18 cells and took setup from -34.3 to -2.9 ps at SS (the last
on ``scan_out[214]``) with hold unchanged at -0.4 ps.

The ECO's hold repair follows its ``repair_design``, which times the nets that it
changes without their new wires until they are routed and extracted: in a clean
run of b8e4c59's top, a long-wire buffer took a flop output's scan branch (27.4
to 3.4 fF of load) and its path into ``u_centre.feed_data[144]`` went from +26.0
to -20.3 ps of hold at FF once routed, where repair had left every endpoint at
+5.0 ps or more. Between the hold session and the threshold session the routed
ECO therefore repairs in rounds (``eco_slew.tcl``), each a session that reads
the last database and its extraction, repairs every pin over its slew or
capacitance limit and every endpoint under the hold margin at either corner,
and routes and extracts again; rounds go on until one finds nothing to repair
or can change nothing, at most three. Each routed session legalizes only new
and resized cells, the fixed clock-tree cells among them, since one that grows
where it stands covers its neighbour (in the same run a fixed clock buffer swapped
from ``BUFx4`` to ``BUFx6f`` covered a hold buffer), and checks the placement
before it saves.

The tile edges need the tiles' port registers within the setup and hold budgets
of the paths between the levels. Setup at SS allows the tile to come up to the
slack of the top-to-tile paths late. Hold at FF allows it to come up to the hold
slack of the tile-to-top paths early, less the 8 ps of hold uncertainty. The
release run's figures are in the run records.

**SRAM clock lead.** The history SRAM inputs need 50 ps of hold in the typical view,
55 ps with the 10% derate. At FF the fastest launch is an ``SDFHx1`` at about 33 ps
after the early derate, and the hold uncertainty is 8 ps. With the macro clock
aligned to its neighbours, each of the 1,536 write-data pins and the control pins
would have a hold slack of 33 - 55 - 8 = -30 ps before skew, which takes about five
hold buffers per pin. Instead, the macro clock arrives
early by a set lead, which adds directly to the hold slack of each path into the
macro. After CTS the clock input of each SRAM wrapper's gate is hung on the register
tree at a point whose arrival leads the mean arrival at the neighbouring capture and
selection flops by the delay of the gate plus the lead.

A lead made by tapping the tree earlier scales with cell delay, which at FF is about
half of that at SS (for ``SDFHx1`` clock to output, 35 ps against 70 ps at a light
load). The lead is therefore set to 60 ps at FF, which is about 120 ps at SS. At FF
it leaves 60 - 30 = 30 ps of hold slack for on-chip skew. At SS it costs setup only
on paths into the macro. They need about 95 ps of flop delay, 20 ps of wire, 55 ps
of setup and 30 ps of uncertainty, which with the lead comes to about 320 ps of the
1,000 ps.
The paths out of the macro gain the lead. Their hold keeps over 120 ps of slack,
because the macro's clock to output is 196 ps with the early derate.


Power
-----

The tile grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top grid has M1 and M2 rails in its rows, M5 straps over the SRAMs to reach
their M4 supply pins, M7 straps that land on the tiles' M6 pins, and an M8 and M9
mesh whose M9 straps are the top's supply pins. The top's M5 and M6 straps stop
outside the tiles: M6, which the tile's routing abstract leaves open, is obstructed
over each tile before the grid is built, because the grid generator otherwise takes
it as free and runs its M6 straps over the tiles' own M6 wires (r19: 140 straps, an
LVS short of VDD, VSS and tile nets, and 167 M6 markers).

The static IR drop limit of 3% per rail is divided into 2% for the top and 1% inside
the tile, because the two drops add. Sign-off adds 2 mW for each history macro and
1 mW for the pattern macro to what their Liberty gives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - First estimate
   * - History macro
     - 2.69 mW of clock power when read every cycle, 0.13 mW leakage, plus the 2 mW
       of sign-off. About 4.7 mW each during a search, 28 mW for six.
   * - Pattern macro
     - 0.13 mW leakage and a few reads per pass, plus the 1 mW of sign-off.
   * - Tile
     - About 12 mW each, 96 mW for eight.
   * - Whole design
     - About 150 mW, about 1.6 W/mm2 over 0.096 mm2.

Each SRAM wrapper gates the macro clock outside its accesses (capture writes, replay
reads, pattern prefetch and register accesses). Without the gate the pattern macro
alone would take about 3.8 mW.


Resets
------

The minimum lengths are given in the interface specification, section Resets. They
follow from the reset paths below.

``rst_core_n`` passes through the synchronizer ``u_reset_core`` (two flops) and then
through one stage each in the gather, centre and row stages and one inside the tile.
The top's flops are reset at the third ``clk_core`` edge after the input falls and
the tiles' flops at the seventh. Clock gates are forced open by the staged reset,
and the gate latch opens in the low phase before that edge, so it adds no cycle.
Valid, load, last, busy and result-valid flops are not gated and are reset
directly, so each pipeline is cleared by one edge. The register port's ``clk_cfg``
side sees the core reset through a two-flop synchronizer of its own. The 16 cycles of
the minimum length are 16 ns, which spans four ``clk_cfg`` cycles and lets that copy
see the reset for at least three of them.

``rst_cfg_n`` passes through a two-flop synchronizer, so the ``clk_cfg`` side is
reset at the third edge. The minimum length of four cycles adds one cycle for a
synchronizer that resolves late.

The register port reset must also outlast the core's answer to a transfer that it
abandons. The core side is not reset, and it acknowledges a request that it has seen
even when the request has fallen since. The port leaves reset in IDLE and starts the
next transfer once its synchronized acknowledge is low, and from then on it takes any
acknowledge as its own. Edges are counted as in the interface specification:

- The port's reset synchronizer resolves late, so the reset takes effect at the
  fourth ``clk_cfg`` edge after the input falls. The port may have raised
  ``request_level`` at the edge before, and it drops the level just after the
  fourth edge.
- The register file's request synchronizer may still take the level at the first
  ``clk_core`` edge after the drop, one ``clk_core`` cycle later at most. Its second
  stage passes the request at the next edge, and serve, busy and finish take one edge
  each, so ``acknowledge_level`` rises at most five ``clk_core`` cycles after the
  fourth edge. It falls at the next edge, since the request now reads low. A request
  that the core took earlier is acknowledged earlier, and its acknowledge falls at
  most four ``clk_core`` cycles after the drop. Either way the acknowledge is low
  again at most six ``clk_core`` cycles after the fourth edge.
- The port's acknowledge synchronizer may take the pulse at any ``clk_cfg`` edge up
  to its end, and its second stage shows it to the handshake one edge later. The
  pulse is harmless if the port is still in reset then, or in IDLE, where it delays
  the start. So the edge before the port's first running edge must come after the
  pulse has ended.
- The port runs again from the third edge after the input rises when its reset
  synchronizer resolves early. The edge before that, the second after the rise,
  comes more than one ``clk_cfg`` cycle after the rise.

The fourth edge after the fall comes at most four ``clk_cfg`` cycles after it, and
the acknowledge ends at most six ``clk_core`` cycles later. A low pulse of at least
3 ``clk_cfg`` cycles plus 6 ``clk_core`` cycles therefore puts the second edge after
the rise after the end of the acknowledge. This is the second part of the minimum
length. It binds whenever six ``clk_core`` cycles are longer than one ``clk_cfg``
cycle: at the rated 1.0 GHz and 250 MHz it is 18 ns, against 16 ns for four
``clk_cfg`` cycles.


Scan and clock gating
---------------------

Full scan uses odb scripts of the project, because ``scan_replace`` fails on
ASAP7. Flops are swapped to ``SDFHx1`` right after synthesis and stitched by location
after global placement. Each clock's flops are cut into strips by x, one strip a
chain, and each strip is threaded down its west half and up its east half. The
strip's flop nearest the chain's ``scan_in`` pin then goes first and the one
nearest its ``scan_out`` pin last, since both port paths are timed in ``func`` too,
at 40% of the period: the U's ends can lie far from the pins, and in r21's top
chain 214 ended on the centre stage's flop in the spine and reached ``scan_out[214]``
above the history column through 16 repeaters, 32.7 ps late at SS. A chain holds at
most 300 flops and one clock, and never ends on a synchronizer's first stage. ``SDFHx1`` has
only ``QN``, so every flop inverts the bit that it passes on. Shift runs at 100 MHz on
both clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Chains
     - Stitched
   * - tile
     - 24
     - 5,401 flops, 225 a chain, all on ``clk_core``
   * - top
     - 24
     - 5,730 flops of the top itself: 23 ``clk_core`` chains of 245 or 246 on ports
       192 to 214, and the 93 ``clk_cfg`` flops on port 215
   * - ports
     - 216 each way
     - Port ``24t + c`` runs straight through chain ``c`` of tile ``t``. All scan pins
       are on the north edge.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``acq_clock_gate``, with
``scan_en`` as the test enable. Each gate is forced open while its domain is in
reset. The gates sit on the SRAM clocks, the capture flops, the broadcast data when
idle, the slot registers and tile parameters, and the fit.

No more than 28% of the cells at each level may be SLVT, so synthesis prefers LVT
and RVT cells.


Size
----

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells, first estimate
   * - Tile at 32 slots (per slot about 630 for steering, derotation, accumulation
       and metric, plus the squarer lanes and compare trees)
     - 25,000
   * - Top (capture 1,600, feeder and broadcast 2,500, loads and pass control 700,
       search best 800, fit 5,400, register port and crossing 1,000)
     - 12,000 to 18,000
   * - Whole design
     - about 210,000

SLOTS is set after the first synthesis to bring the tile nearest 24,000 cells, and
the hypotheses per pass scale with it. The first synthesis is recorded in the runs
folder.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - First synthesis (delay-mapped at SS)
     - Cells
   * - Tile at 32 slots, each slot with its own steering
     - 51,618
   * - Tile at 32 slots, steering shared by groups of eight
     - 43,934
   * - Tile at 24 slots, steering shared (SLOTS = 24 from then on)
     - 33,032
   * - Top's own logic (fit about 14,000, search best 3,900, capture 3,100)
     - 24,476

With 24 slots a full pass tests 192 hypotheses in 528 cycles.


RTL freeze
----------

The RTL is frozen from commit 99e3d5e on. The first full pass through layout called
for one change only, in a simulation check (the D11 assertion now skips cycles while
the reset input is low), and none in the logic. A later change to the RTL needs a
reason from a report, a review or a failing test. Coverage runs in CI from the
freeze on (lines 99.8% and branches 99.8% at the top, against 90%).

The outlines are fixed with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Die
     - Area
     - Derivation
   * - tile
     - 90.3 x 107.9 um
     - 9,745.9 um2
     - Core sized from the 24-slot scan netlist at 52% utilization with height over
       width 1.2, plus a 1.08 um margin all round.
   * - top
     - 250.0 x 500.0 um
     - 125,020 um2
     - Two tile columns with the central channel, the history column, the spine
       and the west strip across, four tile rows with their gaps and the south and
       north bands down, then widened to 2:1 (section Top).
