Kidwelly-ACQ design review
==========================

The implementation plan of Kidwelly-ACQ was reviewed against the requirements by
reading only, before any design work. Concrete cases were worked through it step by
step, and its budgets were recomputed. Findings D1 to D11 come from that review. The
changes to the architecture that followed were reviewed in the same way, which gave
findings R1 to R5. Rows C1 to C5 record those changes against the plan. After the first
full pass through layout, the changes and the top's first clock tree were reviewed
again, which gave findings R6 to R8.

Bench runs are named by their plusarg (``+test=cases`` and so on), with the test
case in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - At 40 slots a configuration with ``P`` = 16 fills 16 slots of tile 6. The
       other slots keep the metrics of the previous search, or unknown values after
       reset, and one of them can win with a hypothesis that does not exist.
     - high
     - Each slot has an active bit from its load and a scored bit from its first
       segment end. Slots that are not scored compare as empty, and a set with no
       scored slot sends no report.
     - ``+test=workload`` (partial_pass after workload), ``+test=after_reset``
   * - D2
     - ``P`` = 256 with ``L`` = 16 gives one complete segment, and the least-squares
       divisor is zero. An all-zero history gives zero sums, which a plain CORDIC
       turns into about 99.9 degrees.
     - high
     - With one segment the fit gives frequency 0 and the segment's angle as phase,
       sets SINGLE and does not start the divider. A zero sum has angle 0.
     - ``+test=cases`` (single_segment, zero_capture)
   * - D3
     - With one configuration per tile, 64 configurations of ``P`` = 17 take 72
       passes instead of 68, which is 241.8 hypotheses per pass, 5.6% short.
     - medium
     - Hypotheses are packed across configurations. A tile holds up to two parameter
       sets split at a multiple of 8 slots, and the split tile takes a second load
       beat.
     - ``+test=workload`` (figures pass_cycles and pass_hypotheses)
   * - D4
     - A load reaches tile 0 while the pilot of beat 511 is still in its pipeline.
       With a new ``L`` the segment counter misses its end, and the last segment of
       all slots is lost.
     - medium
     - Loads go to shadow registers that apply on the first replay beat of the next
       pass. The holding register carries the first-segment flag, and the metrics
       are sampled in one cycle between the drain and the next pass.
     - ``+test=cases`` (mixed_p_l)
   * - D5
     - An all-zero history makes all metrics 0, and the row compare stages had no
       rule that followed search order, so the RTL and the model could pick
       different winners.
     - medium
     - Ties go to the earlier hypothesis in search order. Reports carry the
       configuration index and ``h``, and each compare is strictly greater-than.
     - ``+test=cases`` (zero_capture, equal_peaks)
   * - D6
     - A core reset in mid-replay closes the broadcast's idle gate, and the flops
       behind it keep ``feed_valid`` = 1 with stale data, which the tiles
       accumulate. At power-up a gate enable is unknown.
     - high
     - Each clock gate is forced open while its domain is in reset. Valid, load,
       last, busy and result-valid flops are not gated. The reset's minimum length
       counts the gate latch.
     - ``+test=core_reset``, four-state simulation after reset
       (``flow/checks/four_state.py``)
   * - D7
     - With ``scan_en`` held at 1 as the gates' test enable, static timing passes no
       clock through the gates. Shift-mode hold on more than half of the flops is
       then not repaired, and the enable net is not timed.
     - medium
     - The flow leaves ``scan_en`` free. Sign-off holds it at 0 in ``func`` and
       times it as an input in ``shift``.
     - Sign-off timing in ``shift`` at FF, scan shift simulation through every
       chain (``flow/checks/scan_shift.py``)
   * - D8
     - Five registers per slot bit in one row make 160 ``SDFHx1`` (216 um) in a
       76 um tile, so legalization moves flops by tens of um.
     - high
     - One placement row per register bit, holding that bit of all slots. That is
       84 rows of 32 flops, 43.2 um by 22.7 um.
     - Bit-slice check of the routed tile against its floorplan sites
       (``flow/checks/bit_slice.tcl``)
   * - D9
     - Sizing the tile at 52% before 5,200 flops are swapped to ``SDFHx1`` adds
       379 um2 and lands at 58%.
     - medium
     - Flops are swapped right after synthesis, and the core is sized from that
       netlist. A square tile was also proposed. Height over width stays 1.2, which
       is near-square, because with square tiles the top's south band grows to
       94 um and is about 11% used, and the top grows by 11%.
     - Floorplan check of tile utilization (``flow/scripts/check_floorplan.tcl``)
   * - D10
     - The SRAM Liberty gives 2.69 mW of clock power per macro clocked every cycle.
       Ungated, the pattern macro alone takes about 3.8 mW with the sign-off
       addition.
     - medium
     - Each SRAM wrapper gates the macro clock outside its accesses. The history
       clock lead is taken ahead of the gate.
     - Sign-off power and IR drop at the top
   * - D11
     - Reading the six SRAMs once per 8 beats and holding the words makes beat 7
       reach the tiles 12 cycles after its read.
     - medium
     - The feeder reads all six SRAMs on each replay beat at address ``r >> 3``.
     - Assertion in the top RTL on the five-cycle latency
   * - R1
     - Raw metrics were compared across configurations. A true configuration A
       (``P`` = 256, ``L`` = 4, four segments of 8) scores 256, and a wrong B
       (``P`` = 16, ``L`` = 4) collects 64 segments of noise and scores about 512.
     - high
     - The winner has the largest ``M / (n_c * L^2)``, compared exactly by
       cross-multiplication. ``n_c`` is the same for all hypotheses of a
       configuration.
     - ``+test=cases`` (normalized), model unit test
   * - R2
     - The pilot position in the result had no time reference for carrier recovery,
       because ARM crosses clocks and ``tap_valid`` has gaps during a search.
     - high
     - The result gives the offset and pattern pilot of the next pilot at a
       reference beat, the first valid beat in cycle ``n - 3`` or later.
     - All bench runs that check a result
   * - R3
     - The next pass's parameters replaced the old ones before the finished pass was
       reported, so a winner of configuration 0 was reported as configuration 1.
     - high
     - The snapshot into the compare trees holds each set's configuration index,
       scale and first ``h``, and nothing downstream reads the live parameters.
     - ``+test=cases`` (same_period)
   * - R4
     - Derotation by sign changes and an I/Q swap leaves a constant error of 45
       degrees in the phase.
     - medium
     - Each polarization is multiplied by the conjugate of its pilot. The sums and
       differences fit the 9-bit and 13-bit widths.
     - ``+test=cases`` (derotation), model unit test
   * - R5
     - With tiles numbered by column, the row compare chain met tiles out of search
       order and broke the tie rule.
     - medium
     - Tiles are numbered by rows, so row ``r`` holds tiles ``2r`` and ``2r + 1``.
     - ``+test=cases`` (equal_peaks)
   * - R6
     - The top tree taps each tile clock pin by the tile's latest sink, the gated
       flops, which come about 190 ps after the ungated flops at SS. Every flop at
       the tile edge is ungated, so the edge flops launch 190 ps (SS) and 95 ps (FF)
       early. Hold into ``g_report`` at FF is 90 ps of data path, less 95 ps and
       the 8 ps of uncertainty, which gives -13 ps, and -22 ps at SS, on 520
       endpoints even with the rest of the tree right. r08 measured -336.3 ps on
       this edge with its first tree.
     - high
     - Gated and ungated sinks are balanced inside the tile. The top taps each tile
       by the latency of its edge flops, within the band that both SS setup and FF
       hold allow. The tile's port budgets get hold (min) input delays, and flat
       hold must pass at SS, TT and FF.
     - Flat timing at SS, TT and FF (``make flat-timing``) and sign-off at both
       levels. In r26 the top's sign-off passes hold (+0.2 ps at FF, +4.0 ps into
       ``g_report``), and flat hold is +4.8 ps at SS and +5.9 ps at TT but -0.3 ps at
       FF into ``g_report[1]``, because the tile's timing view takes its
       clock-to-output from the late path alone (open, ``signoff/pending``)
   * - R7
     - Each history SRAM's ``ICGx1`` drives the macro clock pin with no buffer. The
       gates are hung on the tree after it is built, and the tree builder adds no
       root buffer there. r08 measured 309.5 ps of slew at
       ``u_history_0.u_gate.u_icg/GCLK`` at TT, against 80 ps.
     - medium
     - A buffer between the gate and the macro clock pin, placed at the pin by the
       tree script. Its delay is counted in the lead tap. Since 46d24d9 the gate
       moves beside its SRAM's clock pin and the buffer is a ``BUFx12``, for the
       pin's 25 fF.
     - Clock-slew check at every corner (``flow/checks/clock_slew.tcl``). It fails
       in r27: the buffers are in, but a ``BUFx4`` reaches ``u_history_0``'s clock
       pin at 107.5 ps at SS and 82.7 ps at TT (its gate 60 um from the pin), and
       the other SRAMs' buffers put out 84.6 to 86.3 ps at SS. r28 runs with the
       ``BUFx12`` beside each pin; not yet measured (open, ``signoff/pending``)
   * - R8
     - The pass timeline of the plan had every metric final at ``T + 14`` and the
       snapshot at ``T + 15``. The squarer lane has five stages, and with the visit
       counter in its worst phase the last metric is written at the end of
       ``T + 15``, so a snapshot at ``T + 14`` or ``T + 15`` would drop that slot's
       last segment. The RTL samples at ``T + 16``, which is right.
     - low
     - The pass timeline now has the metrics final at ``T + 16``, a snapshot window
       of ``T + 16`` to ``T + 17`` and five lane stages. The RTL is unchanged.
     - ``+test=slot_sweep`` (slot_sweep, searched in each of the eight visit
       phases, so that one search writes the winner's last metric at the end of
       ``T + 15``)
   * - C1
     - The plan compared raw metrics in a compare stage at each tile row (R1).
     - change
     - One search best in the south band compares ``M * S`` products across
       configurations, with the ``n_c`` cap on segments. Candidates arrive at least
       four cycles apart, which leaves room for pipelined 32 by 13 products.
     - ``+test=cases`` (normalized, equal_peaks), ``+test=workload``
   * - C2
     - The row compare stages had no fixed order of arrival (R5).
     - change
     - The report chain is a pipelined OR. Tile ``t`` reports in cycle
       ``T + 32 + 8t + (t >> 1)`` and four cycles later for set B, so reports do not
       overlap and reach the south band in search order.
     - ``+test=workload``, ``+test=cases`` (equal_peaks)
   * - C3
     - Tiles 0 to 3 were in the west column (R5).
     - change
     - Tile ``t`` is in row ``t >> 1`` and column ``t & 1``.
     - ``+test=cases`` (equal_peaks)
   * - C4
     - Derotation by sign changes and a swap (R4).
     - change
     - Derotation by the conjugate of the pilot.
     - ``+test=cases`` (derotation)
   * - C5
     - The result had no reference beat (R2).
     - change
     - Offset and pattern pilot at the reference beat of rule ``n - 3``.
     - All bench runs that check a result
