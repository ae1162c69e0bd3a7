Kidwelly-ACQ integration notes
==============================

Kidwelly-ACQ is delivered as one hard block, ``kidwelly_acq``, for the top level of
the DSP. It holds eight copies of the correlator tile ``acq_tile``, six history
SRAMs and the pattern SRAM, and it runs on two asynchronous clocks: ``clk_core`` at
up to 1.0 GHz for the engine and ``clk_cfg`` at up to 250 MHz for the register port.
What the block does at its ports is specified in the Kidwelly-ACQ interface
specification, and how it is built in the Kidwelly-ACQ implementation plan.

The outlines were fixed at RTL freeze and stay as they are in later runs. Figures
that come from a layout run are collected in section Figures from the layout runs,
and each names its run. The figures of both levels come from run r26
(``make -j2 -k signoff`` in a clean clone). The runs are listed in the project's
run table, with the commits of each.
The tile is signed off, and the top is not (section What was checked).


Outline and pins
----------------

The block is 250.02 um wide and 500.04 um high, a 2:1 rectangle with its long edges
to the west and east. The west edge faces the equalizer and carrier recovery, the
register port is on the south edge and the scan ports are on the north edge. Inside,
each tile is 90.3 um by 107.928 um, with its broadcast, report, clock and reset pins
on its west edge as drawn and its scan pins on its north edge. The tiles of the west
column are mirrored, so that every tile faces the central channel.

.. list-table::
   :header-rows: 1
   :widths: 10 56 10 24

   * - Edge
     - Pins
     - Count
     - Layers
   * - west
     - ``tap_data``, ``tap_valid``, ``clk_core`` and ``rst_core_n`` beside the
       history SRAMs, ``res_valid`` and ``res_data`` at the south end
     - 1,604
     - M4 and M6, alternating
   * - south
     - ``reg_*``, ``clk_cfg`` and ``rst_cfg_n``, in the middle third
       (x = 83.3 to 165.7 um)
     - 85
     - M5 and M7
   * - north
     - ``scan_in``, ``scan_out`` and ``scan_en``
     - 433
     - M5 and M7
   * - east
     - none
     - 0
     -

The supplies ``VDD`` and ``VSS`` are straps on M9 (section Power).

**Tap pin order.** The tap pins follow the six history SRAMs, not the symbol order.
Each SRAM stores one bit plane of the history and takes its 256 tap bits from the
pins beside it, so that each bit reaches its capture flop over a short wire. You
must therefore bring the equalizer's tap bus to the pins in the order below. Within
a group, pin ``m`` carries ``tap_data[6*m + b]``, which is bit ``b`` of field
``m & 3`` of symbol ``m >> 2``, with ``m`` rising from south to north. The pins lie
at every fourth M4 track (0.192 um), so a group of 256 spans 49.0 um beside its
46.8 um SRAM.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Beside
     - Pins
     - y (um)
   * - ``u_history_0``
     - ``tap_data[6*m]``, ``m`` = 0 to 255
     - 363.7 to 412.7
   * - ``u_history_1``
     - ``tap_data[6*m + 1]``
     - 312.9 to 361.9
   * - ``u_history_2``
     - ``tap_data[6*m + 2]``
     - 262.0 to 311.0
   * - gap between ``u_history_2`` and ``u_history_3``
     - ``rst_core_n``, ``clk_core``, ``tap_valid``, from south to north
     - 260.9 to 261.3
   * - ``u_history_3``
     - ``tap_data[6*m + 3]``
     - 211.2 to 260.2
   * - ``u_history_4``
     - ``tap_data[6*m + 4]``
     - 160.4 to 209.3
   * - ``u_history_5``
     - ``tap_data[6*m + 5]``
     - 109.5 to 158.5
   * - south band
     - ``res_valid``, then ``res_data[0]`` to ``res_data[63]``
     - 1.0 to 25.9

The pin script places each group from the position of its SRAM, which the fixed
floorplan sets. The positions above are read from the abstract of r26 (the same in r24).


Port budgets
------------

Each budget is taken against the mean clock arrival at the block's own port
registers, so it holds only when you deliver the clock as section Clocks describes.
In the block's timing every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output carries 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``tap_valid``, ``tap_data``
     - ``clk_core``
     - 650 ps, 0 ps
     -
   * - ``res_valid``, ``res_data``
     - ``clk_core``
     -
     - 650 ps, 0 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_cfg``
     - 1.8 ns, 0 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_cfg``
     -
     - 1.8 ns, 0 ns
   * - ``scan_en``
     - ``clk_core``
     - 4 ns, 0 ns in shift, held at 0 in functional operation
     -
   * - ``scan_in``, ``scan_out``
     - as the chain (section Scan)
     - 40% of the period, 0
     - 40% of the period, 0
   * - ``rst_core_n``, ``rst_cfg_n``
     - none
     - at most 1 ns to the first synchronizer stage, no hold check
     -

**What the block assumes outside.** The equalizer drives the tap from its final
adder, and carrier recovery sits across the DSP, so neither side can add a pipeline
stage. The 650 ps of the tap must cover the clock to output of the equalizer's last
flop, its final adder and the wire to the pin. The 350 ps left inside the block hold
only the 30 ps of uncertainty, the wire from the pin to a capture flop that is placed
at the pin, and that flop's setup. The 650 ps of the result bus must cover the wire
across the DSP to the carrier recovery flop and that flop's setup. Each result bit
leaves the block from a flop at its pin, and the block is timed with only 5 fF on
the pin, so you must place the first repeater of the result bus at the pin and count
its delay in the 650 ps.

The minimum delays are 0, so the block's hold checks assume that the equalizer's
last flop and the carrier recovery flop are clocked at the same time as the block's
port registers. Any skew that your tree leaves between them comes out of the 8 ps of
hold uncertainty and must be timed at the DSP level. The register port budgets leave
2.08 ns inside the block after the 120 ps of uncertainty.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 12 18 18

   * - Clock
     - Pin
     - Period
     - Period in shift
     - Uncertainty, setup and hold
     - Domain
   * - ``clk_core``
     - west, y = 261.1 um, M4
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
     - everything but the register port
   * - ``clk_cfg``
     - south, x = 132.3 um, M5
     - 4.0 ns
     - 10 ns
     - 120 ps, 8 ps
     - the ``clk_cfg`` side of the register port

The two clocks are asynchronous, and the block synchronizes every signal that
crosses between them, so you need no phase relation between them in either mode.
Setup is timed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF
(0.77 V, 0 C). The periods above are the shortest that the block is timed for.
Slower clocks, their ratio, single long cycles and stopping ``clk_cfg`` are covered
in the interface specification, sections Ports and Resets.

Deliver ``clk_core`` to its pin earlier than to the equalizer's last flop and to the
carrier recovery flop, by the block's insertion delay to its port registers (the
mean arrival at the tap capture flops and the result flops in section Figures from
the layout runs). The budgets above then hold as stated. Do not take the
``max_clock_tree_path`` arc of the Liberty view as the insertion delay. With
``min_clock_tree_path`` it bounds the view's own clock paths and does not give the
port registers' arrival (r26 at SS: 386 and 626 ps, against a mean of 629 ps at the
tap capture flops), and a level tapped by its latest sink fails hold at its edges
(finding R6 of the Kidwelly-ACQ design review). The insertion delay is 1.7 to 1.8 times as long at SS as at FF, so a
DSP tree whose delay scales differently leaves an offset at one corner. Time the
boundary at both. Deliver ``clk_cfg`` in the same way, by its insertion delay to the
register port's flops.

The block's own constraints limit the slew on its clock paths to 80 ps. Drive each
clock pin with a sharp edge, at least as strong as the ``BUFx2_ASAP7_75t_R`` that its
timing assumes, and within the clock pins' ``max_transition`` in the timing views
(section Hand-off views). From 46d24d9 on, a ``BUFx16f`` at the ``clk_core`` pin
drives both the register tree and the tiles' tree; the insertion delays in section
Figures from the layout runs are r26's, from before it.


Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low. You may assert and release each at
any time and from any clock, because each passes a two-flop synchronizer in every
domain that uses it. The block's constraints bound each input to 1 ns up to its
first synchronizer stages, with no hold check. Which clocks must run during each
reset is given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Minimum length
     - Pin
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles, and at least 4 ``clk_cfg`` cycles
     - west, beside ``clk_core``
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles, and at least 3 ``clk_cfg`` cycles plus 6 ``clk_core``
       cycles
     - south, beside ``clk_cfg``

Every low pulse must last at least the minimum length, so a reset input must not
glitch. A core reset leaves the history and the pattern store intact, so you need
not reload the patterns after it. What each reset does alone and with the other is
given in the interface specification, section Resets.


Result and carrier recovery
---------------------------

The result arrives once per search on ``res_data`` with a one-cycle pulse on
``res_valid``. Its offset and pattern pilot fields refer to a reference beat, the
first valid tap beat at or after the third cycle before ``res_valid``. Carrier
recovery counts symbols from the first symbol of that beat to find the next pilot,
and then follows the pilots every ``P`` symbols, each carrying the next pattern
pilot. It needs the period and the pattern of the winning configuration, whose
index is in the result, so the software that loads the pattern store must pass that
table on. The exact rule is in the interface specification, section Pilot position.


Scan
----

The block has full scan. All 216 chains run from ``scan_in[c]`` to ``scan_out[c]``
on the north edge, and no chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Ports ``c``
     - Clock
     - Chain
   * - 0 to 191
     - ``clk_core``
     - Chain ``c mod 24`` of tile ``c / 24``, straight through the top.
   * - 192 to 214
     - ``clk_core``
     - The top's own ``clk_core`` flops.
   * - 215
     - ``clk_cfg``
     - The register port's ``clk_cfg`` flops.

A chain holds at most 300 flops. The lengths of the present runs are listed in
section Figures from the layout runs, and each level's chains, with their first and
last flops, in ``build/LEVEL/reports/scan_chains.txt``. Every scan flop is an
``SDFHx1``, which has only an inverted output, so each flop inverts the bit that it
passes on. A chain of odd length therefore returns its input inverted.

Both clocks shift at 100 MHz. In shift, ``scan_en`` is timed against ``clk_core``
with 4 ns of input delay, which is 40% of the period, and it also drives the test
enable of every clock gate. Hold ``scan_en`` at 0 in functional operation. Paths
between the two clocks are bounded in delay but have no hold check, so your patterns
must not capture across them.


Power
-----

The supplies are twelve ``VDD`` and twelve ``VSS`` straps on M9, each 1.6 um wide,
at a pitch of 21.6 um for each net. They run north to south over y = 1.07 to
498.97 um, from x = 2.28 um (``VSS``) and x = 5.88 um (``VDD``). M8 and M9 carry
only power inside the block. Connect your grid to every strap.

The static IR drop limit of 3% of each rail is spent inside the block, as 2% in the
top's grid and 1% inside each tile, measured from an ideal supply at the M9 straps.
None of it is left for your grid, so the drop from your supply to the straps must
come from the DSP's own budget, on top of the block's 3%. The current that your grid
must carry to the straps is given in section Figures from the layout runs.


Routing layers
--------------

The tiles route signals on M1 to M6 and the top on M1 to M7, with M7 over the tiles.
M8 and M9 carry only power. The block's abstract obstructs M1 to M9 over the whole
outline, so you must route nothing across the block. Reach its pins from outside
its edges, on the layers given under Outline and pins.


Hand-off views
--------------

``make views`` builds the views of each level from its final routed database into
``build/views/LEVEL/``, for ``acq_tile`` and ``kidwelly_acq`` (``make views-tile``
and ``make views-top`` build one level). It then loads each view once in the tool
that reads it at the level above and stops on a view that is missing or does not
load. A ``MANIFEST`` in each folder names the commit, whether the checkout was
clean, the run (``make views RUN=NAME``) and the database, lists each file with its
size and checksum, and marks the files that rest on the typical-only SRAM model.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - Content
     - Corners and modes
   * - ``LEVEL.gds``
     - The layout of the level, with the tiles' layout merged at the top. The
       kit's SRAMs have an abstract and no layout, so their cells are empty.
     - none
   * - ``LEVEL.lef``
     - The abstract, with the outline, the signal pins, the supply pins and an
       obstruction over every layer that the level uses.
     - none
   * - ``LEVEL.v``
     - The final netlist with the scan chains stitched, without fill cells.
     - none
   * - ``LEVEL.spef``
     - The extracted parasitics of the level. The kit has one OpenRCX rule set,
       so one SPEF serves every corner.
     - one extraction
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The level's constraints in each mode, written out on the built tree with
       every name and number resolved. ``func`` holds ``scan_en`` at 0, and
       ``shift`` runs both clocks at 10 ns and times ``scan_en`` as an input.
     - ``func``, ``shift``
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing views with the clock tree propagated, each written in a session
       with its corner alone and from constraints without port drivers. Each
       input carries its slew budget as ``max_transition``, and its setup and
       hold values are measured at that budget with the level's derates.
     - SS, TT, FF

Each timing view gives every input check at one slew, so the view holds only
while the slew at the pin stays within the pin's ``max_transition``: 80 ps at SS and
TT and 50 ps at FF on every data input of ``kidwelly_acq``, and 40 ps at SS and TT
and 30 ps at FF on ``clk_core`` and ``clk_cfg``. Setup is measured with the data at
that budget and the capturing clock at its least slew (20 ps at SS, 12 ps at TT and
FF), hold with the data at zero slew and the clock at its budget, and both with the
block's 0.95 and 1.05 derates, which ``write_timing_model`` leaves out. The views'
clock-to-output values come from the latest path to each output. The earliest path
is shorter: for the tile, as low as 0.870 of the view's value at SS and 0.878 at FF
(r26), so the top's constraints derate the tile's view by 0.87 for early and 1.06
for late paths. Give ``kidwelly_acq``'s view early and late derates of your own
that cover the same spread, or time its outputs' hold on the netlist and SPEF.

The SRAM macros have a typical-only Liberty view, which the block's timing derates
by 10% at every corner. Any timing or power figure that rests on the SRAMs is
therefore an estimate, and so are the SRAM arcs inside the timing views at every
corner. The port paths of the block do not pass through an SRAM.


Figures from the layout runs
----------------------------

**Clock insertion delay** of r26, read in OpenSTA from the top's final netlist and
parasitics with ``flow/scripts/insertion_delay.tcl``, one corner a session, with the
clocks propagated and without the OCV derate. The mean arrival at the port registers
is what the DSP's tree must match. The last two rows are the arcs of the Liberty
view.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arrival (ps)
     - SS
     - TT
     - FF
   * - ``clk_core`` at the tap capture flops, mean (min to max)
     - 629 (602 to 664)
     - 452 (435 to 481)
     - 352 (340 to 377)
   * - ``clk_core`` at the result flops, mean (min to max)
     - 608 (604 to 610)
     - 450 (445 to 452)
     - 360 (355 to 362)
   * - ``clk_cfg`` at the register port flops, mean (min to max)
     - 147 (143 to 149)
     - 103 (99 to 105)
     - 79 (75 to 80)
   * - ``clk_core`` Liberty ``min_clock_tree_path`` and ``max_clock_tree_path``
     - 386, 626
     - 283, 479
     - 226, 398
   * - ``clk_cfg`` Liberty ``min_clock_tree_path`` and ``max_clock_tree_path``
     - 87, 103
     - 65, 77
     - 52, 63

**Power and current** at TT (0.7 V, 25 C) over the bench's sustained workload, from
sign-off's power check. The SRAM share rests on their typical-only view, so it and
the whole block's figure are estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Power
     - Current
     - Run
   * - Top's own cells
     - 20.8 mW
     - 30 mA
     - r26
   * - Seven SRAMs, their Liberty view's 12.8 mW and sign-off's 2 mW per history
       SRAM and 1 mW for the pattern SRAM (estimate)
     - 25.8 mW
     - 37 mA
     - r26
   * - One tile, with the activity of tile 0
     - 7.24 mW
     - 10.3 mA
     - r26
   * - Whole block, with eight tiles at that figure (estimate)
     - 104.5 mW
     - 149 mA
     - r26

Tile 0 also runs the fit's replay, so the eight tiles at its figure are an upper
estimate.

**Static IR drop**, worst over ``VDD`` and ``VSS``, from sign-off's IR check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Drop
     - Limit
     - Run
   * - Top's grid (estimate)
     - 1.03% (7.2 mV)
     - 2%
     - r26
   * - Tile
     - 0.26% (1.8 mV)
     - 1%
     - r26

The top's figure carries the whole block's 104.5 mW, with each tile drawing its
7.24 mW through the top's grid.

**Scan chains.**

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Chains
     - Flops each
     - Run
   * - 24 in each tile
     - 225, one of 226 (5,401 a tile)
     - r26
   * - 23 ``clk_core`` chains of the top
     - 245, two of 246
     - r26
   * - 1 ``clk_cfg`` chain of the top
     - 93
     - r26


What was checked
----------------

The tile of r26 passes every check of sign-off (SIGNOFF PASS from ``signoff run``
inside ``make signoff``, record included). Its port registers lie within 35.2 ps of
their mean arrival at SS, within the 50 ps limit, its clock pins see at most 49.1 ps
of slew at TT, and its slack is +33.2 ps for setup at SS and +9.7 ps for hold at FF.

The top of r26 fails sign-off (SIGNOFF FAIL). It passes 26 checks: placement, size,
structure, grid, design, parasitics, electrical, slack, corners, crossings, equiv,
bench, power, routing, macros, gatesim, coverage, lvs, ir, exceptions, constrained,
sdc, rtl, drc (on the windows that sign-off draws), levels and goals. Lock, frozen,
antenna, rebuilt and faults do not apply. The other three are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Check
     - Verdict
     - Figure
   * - record
     - FAIL
     - The recorded power, cell area, wire length and slack are an earlier run's.
   * - clocks
     - open
     - 384 of 5,730 clock pins over 60 ps of slew at TT, the worst at 74.2 ps
       (``g_report[0].u_report.rep_data[2]``).
   * - mutants
     - open
     - 13 of 20 caught in control logic, where 14 are needed (26 of 30 over all).

The top's slack passes in both modes at SS, TT and FF, and its port registers lie
within 37.8 ps of their mean arrival at SS. Flat timing (``make flat-timing``)
times the final netlists and parasitics of both levels together, with the port
budgets counted from the top's own reference registers. The top's own timing reads
each tile through its timing view. In ``func`` they give the worst slack below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Setup, top
     - Setup, flat
     - Hold, top
     - Hold, flat
   * - SS
     - +0.2 ps
     - -21.2 ps
     - +4.8 ps
     - +4.8 ps
   * - TT
     - +92.9 ps
     - +91.4 ps
     - +5.6 ps
     - +5.9 ps
   * - FF
     - +134.5 ps
     - +135.6 ps
     - +0.2 ps
     - -0.3 ps

The flat setup miss is one scan feed, ``scan_in[156]`` into tile 6's
``scan_in[12]``, which the top reads at +14.7 ps. The tile's timing view gives its
input checks as scalars, written at zero input slew and without the tile's OCV
derates, so it reads that feed 36 ps optimistic. The block's own Liberty view
times its scan inputs into the tiles through the same view, so its setup figures on
``scan_in`` in ``func`` can be as optimistic. The flat hold miss runs
from tile 3's ``rep_data_q[59]`` into ``g_report[1]``, and the top reads the same
path at +4.0 ps. In ``shift`` flat setup is at least +148.1 ps, and hold is as in
``func``.

The project's own checks pass on the tile of r26: the four-state start, scan shift
through every chain, the chains, the bit slices, SLVT share, clock slew and the
floorplan. The top passes the same checks, bit slices aside, except clock slew,
which fails at every corner. At SS 467 of 9,169 clock pins exceed 80 ps, the worst
at 154.3 ps on the input of ``wire10002``, a buffer of the long-wire repair.
``signoff/pending`` lists every open item with its figure.

Not checked are the boundary with the DSP, the Liberty views against the layout,
the SRAMs at SS and FF, and extraction at more than one corner. ``make views``
built and loaded every view of both levels in r26.
