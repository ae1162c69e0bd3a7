Kidwelly-ACQ interface specification
====================================

Kidwelly-ACQ finds the pilot frame in the received signal of the DSP. You arm it
over the register port, and it stores 4,096 symbols from the equalizer tap. It then
tests each hypothesis of each configured pilot pattern against that history,
fits frequency and phase to the best one, and sends the result once on the result
bus. The result also stays readable in two registers.

This document specifies what you see at the ports and registers. The reference
model and the testbench follow it. How the design is built is described in the
Kidwelly-ACQ implementation plan.


Ports
-----

Inputs are sampled at the rising edge of their clock, and outputs change only after
it. Each tap bit goes straight into a flop at its pin, and each result bit comes
straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, at most 1.0 GHz.
   * - ``rst_core_n``
     - in
     - 1
     -
     - Core reset, active low. It may change at any time and is synchronized inside.
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register port clock, at most 250 MHz, in any ratio to ``clk_core``. The
       minimum length of ``rst_cfg_n`` counts cycles of both clocks (section Resets).
   * - ``rst_cfg_n``
     - in
     - 1
     -
     - Register port reset, active low. It may change at any time and is synchronized
       inside.
   * - ``tap_valid``
     - in
     - 1
     - ``clk_core``
     - The tap carries a beat in this cycle.
   * - ``tap_data``
     - in
     - 1536
     - ``clk_core``
     - One beat of 64 symbols.
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - One-cycle pulse when a new result is on ``res_data``.
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - The last result. It holds its value until the next result.
   * - ``reg_req``
     - in
     - 1
     - ``clk_cfg``
     - Transfer request.
   * - ``reg_write``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - ``clk_cfg``
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``clk_cfg``
     - One-cycle pulse that ends a transfer.
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - Read data in the ``reg_ack`` cycle, 0 in all other cycles and for writes.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Hold it at 0 in functional operation.
   * - ``scan_in``
     - in
     - 216
     - ``clk_core``, bit 215 ``clk_cfg``
     - Scan chain inputs, ignored in functional operation.
   * - ``scan_out``
     - out
     - 216
     - ``clk_core``, bit 215 ``clk_cfg``
     - Scan chain outputs. The chains and their lengths are listed in the
       Kidwelly-ACQ integration notes.

The two clocks are asynchronous. A cycle of either clock may be longer than the
rest, but none may be shorter than the period at its highest frequency.


Tap format
----------

A beat holds 64 symbols, oldest first. Symbol ``s`` (0 to 63) occupies
``tap_data[24*s+23:24*s]`` and holds four 6-bit two's complement fields.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Symbol bits
     - Field ``k``
     - Content
   * - ``[5:0]``
     - 0
     - X polarization, in-phase (XI)
   * - ``[11:6]``
     - 1
     - X polarization, quadrature (XQ)
   * - ``[17:12]``
     - 2
     - Y polarization, in-phase (YI)
   * - ``[23:18]``
     - 3
     - Y polarization, quadrature (YQ)

Bit ``b`` of field ``k`` of symbol ``s`` is therefore ``tap_data[24*s + 6*k + b]``.

The history is the first 64 valid beats captured after you arm the engine. History
beat ``i`` holds history symbols ``64*i`` to ``64*i + 63``, which gives history
symbols 0 to 4,095. Valid beats after the history keep this numbering, so beat ``N``
counted from history beat 0 starts with symbol ``64*N``.

The history is stored by bit plane. History SRAM ``b`` (``u_history_b``, ``b`` = 0
to 5) holds bit ``b`` of every field, and history beat ``i`` is stored at address
``i``. Word bit ``4*s + k`` of that SRAM is bit ``b`` of field ``k`` of symbol ``s``,
which is ``tap_data[6*m + b]`` with ``m = 4*s + k``. The tap pins are placed in the
same order, as the Kidwelly-ACQ integration notes describe.


Pattern store
-------------

The pattern store holds 64 configurations in 128 words of 64 bits. Configuration
``c`` uses words ``2c`` and ``2c + 1``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Word
     - Bits
     - Field
   * - ``2c``
     - ``[8:0]``
     - Pilot period ``P`` in symbols. A value below 16 is taken as 16, and a value
       above 256 as 256.
   * - ``2c``
     - ``[20:16]``
     - Segment length ``L`` in pilots. A value below 4 is taken as 4, and a value above
       16 as 16.
   * - ``2c``
     - others
     - Ignored.
   * - ``2c + 1``
     - ``[4k+3:4k]``
     - Pilot ``k`` (0 to 15) of the repeating pattern. Bit ``4k`` is the sign of X I,
       ``4k + 1`` of X Q, ``4k + 2`` of Y I and ``4k + 3`` of Y Q.

A sign bit of 0 means +1 and 1 means -1. If ``a`` is the in-phase sign and ``b`` the
quadrature sign of a polarization, its pilot is the QPSK point ``a + jb``. All
values below use ``P`` and ``L`` after this clamping.

A search covers configurations 0 to ``NCFG - 1``, where ``NCFG`` is the CONFIG
register plus one.


The search
----------

**Hypotheses.** A hypothesis of configuration ``c`` is a pilot offset ``o``
(0 to ``P - 1``) and a pattern phase ``p`` (0 to 15). It is numbered
``h = 16*o + p``, so a configuration has ``16*P`` hypotheses.

**Pilots.** Pilot ``k`` (``k`` = 0, 1, ...) of hypothesis ``h`` is history symbol
``o + k*P`` and carries pattern pilot ``(p + k) mod 16``.

**Derotation.** Each pilot symbol is multiplied, per polarization, by the conjugate
of its pattern pilot, and the two polarizations are added. With signs ``aX``, ``bX``,
``aY`` and ``bY`` from the pattern pilot, the derotated pilot is::

   I_d = aX*XI + bX*XQ + aY*YI + bY*YQ
   Q_d = aX*XQ - bX*XI + aY*YQ - bY*YI

Both lie in -128 to 128. For example, an X pilot of ``1 + j`` received as
(XI, XQ) = (20, 20) with a zero Y polarization gives (40, 0).

**Segments.** All hypotheses of configuration ``c`` count the same number of
segments::

   n_c = floor(4096 / (P*L))

which lies in 1 to 64. Segment ``j`` (0 to ``n_c - 1``) is the sum ``(I_j, Q_j)`` of
the derotated pilots ``k = j*L`` to ``j*L + L - 1``. Pilots from ``k = n_c*L`` on are
not used. Each offset has at least ``n_c*L`` pilots in the history, so each
hypothesis has all its segments. A segment sum lies in -2,048 to 2,048.

**Metric and scale.** The metric of a hypothesis is the exact integer

::

   M = sum over j of (I_j^2 + Q_j^2)

which is below 2^28. The scale of its configuration is ``S_c = n_c * L^2``, at most
4,096.

**Search order.** A search tests configurations 0 to ``NCFG - 1`` in order of their
index, and the hypotheses of each configuration in order of ``h``. This order does
not depend on ``SLOTS`` or on how the hypotheses are packed into passes.

**Winner.** The winner is the hypothesis with the largest ``M / S``. Hypothesis
``a`` beats hypothesis ``b`` when ``M_a * S_b > M_b * S_a``, compared as exact
integers. A tie, including a tie between configurations of different scale, goes to
the earlier hypothesis in search order, which is the lower configuration index and
then the lower ``h``. A search always has a winner, because every hypothesis has at
least one segment. When every metric is 0, the winner is ``h`` = 0 of
configuration 0.


The fit
-------

The fit takes the ``n = n_c`` segment sums of the winner, in order of ``j``, and
computes its frequency and phase bit for bit as follows.

**Angle.** Each segment sum ``(I, Q)`` gets a 16-bit angle from a 16-step vectoring
CORDIC. The angle unit is 2π/2^16 rad. A zero sum has angle 0. Otherwise::

   x = 64*I
   y = 64*Q
   z = 0
   if x < 0:
       x = -x
       y = -y
       z = 2^19
   for i = 0 to 15:
       if y >= 0:
           x, y, z = x + (y >> i), y - (x >> i), z + A[i]
       else:
           x, y, z = x - (y >> i), y + (x >> i), z - A[i]
   angle = round_half_even(z / 16) mod 2^16

Here ``x`` and ``y`` are 22-bit two's complement values and never overflow, ``>>`` is
an arithmetic shift that rounds towards minus infinity, the new ``x`` and ``y`` are
both computed from the old values, and ``z`` is a signed integer in units of 2^20
per turn. The table holds ``A[i] = round(2^20 * atan(2^-i) / (2π))``, rounded half
up.

.. list-table::
   :header-rows: 1

   * - ``i``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``A[i]``
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
   * - ``i``
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``A[i]``
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

For example, (1024, 0) gives 0, (0, 1024) gives 16,384, (-1024, 0) gives 32,768 and
(1024, 1024) gives 8,192. Small sums carry the error of the algorithm itself, which
the reference model repeats. For example, (1, 0) gives 154.

**Unwrap.** The first angle is read as a signed 16-bit value, ``u_0`` (-32,768 to
32,767). For ``j`` from 1 on, ``u_j = u_(j-1) + d_j``, where ``d_j`` is
``(angle_j - angle_(j-1)) mod 2^16`` taken in -32,768 to 32,767.

**Least squares.** With ``n`` of 2 or more, the fit solves for a line through the
points ``(j, u_j)``::

   Sx  = sum of j            Sxx = sum of j^2
   Sy  = sum of u_j          Sxy = sum of j*u_j
   D   = n*Sxx - Sx^2
   Nb  = n*Sxy - Sx*Sy
   Na  = Sy*Sxx - Sx*Sxy
   frequency = round_half_even(64*Nb / (D*L*P))
   phase     = round_half_even(Na / D) mod 2^16

The frequency unit is 2π/2^22 rad per symbol. It never needs saturation, because the
slope is a weighted average of steps within one half turn and ``P*L`` is at least 64,
so it always lies in -32,768 to 32,767. The phase
unit is 2π/2^16 rad, and the phase is the fitted angle of segment 0.

**One segment.** When ``n`` is 1, which happens when ``P*L`` is above 2,048, the
frequency is 0, the phase is the angle of the one segment and SINGLE is set.

**Rounding.** ``round_half_even`` takes the exact rational value to the nearest
integer, and a value exactly halfway goes to the even integer for either sign. For
example, 2.5 gives 2, -2.5 gives -2 and -3.5 gives -4.


Result
------

The result appears on ``res_data`` with a one-cycle pulse on ``res_valid``, and
RESULT_LO and RESULT_HI hold the same value.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - ``[15:0]``
     - Frequency, two's complement.
   * - ``[31:16]``
     - Phase.
   * - ``[39:32]``
     - Offset of the next pilot from the first symbol of the reference beat, 0 to
       ``P - 1``.
   * - ``[43:40]``
     - Pattern pilot carried by that pilot.
   * - ``[49:44]``
     - Configuration index of the winner.
   * - ``[50]``
     - SINGLE. The winner has one segment, so no slope was fitted.
   * - ``[63:51]``
     - Always 0.

Pilot position
~~~~~~~~~~~~~~

The pilot fields let carrier recovery find the pilots in the live stream. Let
``res_valid`` be 1 in cycle ``n``. The reference beat is the first valid beat
presented at the tap port in cycle ``n - 3`` or later. Its number ``N`` counts each
valid beat from history beat 0, those after the history included, so ``N`` is the
number of valid beats presented from history beat 0 up to and including cycle
``n - 4``. With ``R = 64*N`` and the winner's ``o``, ``p`` and ``P``::

   z = (R - o) mod 16P          (0 to 16P - 1)
   q = floor(z / P)
   r = z mod P
   if r == 0:
       offset = 0
       pilot  = (p + q) mod 16
   else:
       offset = P - r
       pilot  = (p + q + 1) mod 16

The offset counts symbols from the first symbol of the reference beat and runs on
into the following valid beats when it is 64 or more. Each later pilot follows
``P`` symbols after the one before and carries the next pattern pilot.


Register port
-------------

**Transfers.** You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and hold all four stable until the cycle in which ``reg_ack`` is 1.
``reg_ack`` is 1 for one cycle per transfer, and a read returns its data on
``reg_rdata`` in that cycle. You may keep ``reg_req`` high and present the next
transfer from the following cycle. The request crosses to ``clk_core`` and back, so
the number of cycles to ``reg_ack`` is not fixed, and you must wait for it. With
``clk_core`` at 1.0 GHz and outside resets, ``reg_ack`` comes at most 10 ``clk_cfg``
cycles after you raise ``reg_req``. The port latches ``reg_write``, ``reg_addr`` and
``reg_wdata`` when it starts a transfer. Do not withdraw a request before its
``reg_ack``, because whether the port has already started it, and so carries it out
and acknowledges it, is free.

All registers live in the ``clk_core`` domain. Transfers are carried out one at a
time, in the order in which you present them, and each takes effect in one
``clk_core`` cycle. A read returns the value of that cycle.

**Register map.** Addresses are word addresses. Unlisted addresses read 0, ignore
writes and are acknowledged. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 10 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - read
     - see fields
     - ``[31:16]`` 0x4B41, ``[15:8]`` 0x01, ``[7:0]`` slots per tile (SLOTS). It reads
       0x4B410118 with 24 slots.
   * - 0x0001
     - CONTROL
     - write, reads 0
     - 0
     - ``[0]`` ARM, ``[1]`` ABORT. Both are commands that act once per write.
   * - 0x0002
     - STATUS
     - read, ``[4]`` write 1 to clear
     - 0
     - ``[2:0]`` state, ``[3]`` DONE, ``[4]`` REFUSED.
   * - 0x0003
     - CONFIG
     - read and write
     - 0
     - ``[5:0]`` index of the last configuration that a search covers (``NCFG - 1``).
   * - 0x0004
     - RESULT_LO
     - read
     - 0
     - ``res_data[31:0]`` of the last result.
   * - 0x0005
     - RESULT_HI
     - read
     - 0
     - ``res_data[63:32]`` of the last result.
   * - 0x0006
     - PASSES
     - read
     - 0
     - ``[15:0]`` passes of the last search.
   * - 0x0007
     - SEARCH_CYCLES
     - read
     - 0
     - ``[23:0]`` ``clk_core`` cycles from the first replay beat of the first pass to
       the first replay beat of the last pass.
   * - 0x0100 + 2w + h
     - PATTERN
     - read and write in IDLE
     - kept, unknown at power-up
     - Half ``h`` (0 low, 1 high) of pattern store word ``w`` (0 to 127).

ARM clears PASSES and SEARCH_CYCLES. During a search PASSES counts the passes
started, and SEARCH_CYCLES adds 528 at the start of each pass after the first. After
an ABORT they keep the count reached.

**Pattern store access.** A write to the low half of any word goes to one 32-bit
staging register, and the word number of that write is not kept. A write to the
high half of word ``w`` writes the high half and the staging register together into
word ``w``. You therefore write the low half of a word first and its high half
next. The staging register is unknown at power-up and keeps its value through both
resets. A read of either half reads word ``w`` and returns that half, so the
staging register is never read back. You can reach the pattern store only while the
state is IDLE. In any other state a PATTERN access is refused. A refused write has
no effect, a refused read returns 0, and either one sets REFUSED. A write to STATUS
with bit 4 set clears REFUSED.


Commands and states
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Value
     - State
     - What the engine does
   * - 0
     - IDLE
     - Waits for ARM. The pattern store is open to the register port.
   * - 1
     - CAPTURE
     - Stores the next 64 valid tap beats as history beats 0 to 63, then enters SEARCH.
   * - 2
     - SEARCH
     - Runs the passes over the history until all hypotheses are scored, then enters
       FIT.
   * - 3
     - FIT
     - Replays the winner, fits it and sends the result, then enters IDLE.
   * - 4
     - DRAIN
     - Waits 128 ``clk_core`` cycles after an ABORT, then enters IDLE.

State values 5 to 7 never appear.

**ARM** in IDLE clears DONE and the best hypothesis of the previous search and
enters CAPTURE. The result of the previous search stays on ``res_data`` and in
RESULT_LO and RESULT_HI until the next result. From the ``reg_ack`` of the ARM
write on, each valid beat is captured until the history is full. A beat presented
while that write is in progress may or may not become history beat 0. The engine
waits in CAPTURE for as long as ``tap_valid`` stays low.

**The result.** At the end of the fit, ``res_valid`` pulses once, and RESULT_LO and
RESULT_HI take the new value in the same cycle. In the next cycle DONE is set and
the state is IDLE, so a RESULT read that follows a STATUS read with DONE set returns
the new result.

**ABORT** in CAPTURE, SEARCH or FIT stops the engine without a result. DONE stays
0, and the state is DRAIN for 128 ``clk_core`` cycles and then IDLE. The history is
left partly written if the ABORT came during CAPTURE.

A command that does not apply in the present state is ignored. This covers ARM in
any state other than IDLE and ABORT in IDLE or DRAIN. When one write sets both ARM
and ABORT, only ABORT acts.


Resets
------

Each reset input passes a two-flop synchronizer in every clock domain that uses it,
and then acts on the clock edges of that domain. ``rst_core_n`` is synchronized in
``clk_core``, and also in ``clk_cfg`` for the register port, so both clocks must run
during a core reset. ``rst_cfg_n`` needs only ``clk_cfg``. You may stop ``clk_cfg``
between transfers while neither reset is low. The engine runs on ``clk_core`` alone.
Both inputs may fall and rise at any time.

Edges are counted from the first rising edge of the clock after the input changes.
The flops of a domain take their reset values at the third edge after the input
falls, or at the fourth when the first synchronizer stage resolves late. They run
again from the same edge after the input rises. The core reset reaches the tiles
four ``clk_core`` cycles after the rest of the core, which no port shows. Every low
pulse on a reset input must last at least the minimum length below. The lengths are
derived in the Kidwelly-ACQ implementation plan, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Reset
     - Minimum length
     - Scope
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles, and at least 4 ``clk_cfg`` cycles
     - All registers and pipelines in the ``clk_core`` domain, the tiles included,
       and the register port's view of the core.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles, and at least 3 ``clk_cfg`` cycles plus 6 ``clk_core``
       cycles
     - The ``clk_cfg`` side of the register port.

**Core reset alone.** The engine stops and enters IDLE without a result. Each
register takes its reset value, and ``res_valid`` and ``res_data`` are 0 from the
edge at which the reset takes effect. No tap beat is captured while the reset lasts,
and none after it until the next ARM. The history SRAMs, the pattern store and the
PATTERN staging register keep their contents, so you need not reload the patterns.
The ``clk_cfg`` side of the register port is not reset, and transfers follow the
rules below.

**Register port reset alone.** The ``clk_cfg`` side of the register port returns to
idle, ``reg_ack`` and ``reg_rdata`` are 0 from the edge at which the reset takes
effect, and a transfer in progress is abandoned. The engine and the registers keep
running, and a search goes on to its result. When the reset ends, a ``reg_req`` that
is still high is taken as a new transfer.

**Both resets.** Each input must meet its own minimum length, and the two may fall
and rise in either order. The effects add. Only the SRAM contents and the staging
register are kept.

**Transfers and the core reset.** The port starts no transfer while it sees the core
in reset. A request presented during a core reset waits, and is carried out after
the reset ends. A transfer that has started but has not been acknowledged when the
core reset begins is acknowledged exactly once. Normally the port withdraws the
request, waits for the core to leave reset and carries the transfer out again, so
its effect and its read data come from after the reset. A core reset wipes the
effect of the earlier attempt, so a register write takes effect once. A pattern
store write is made twice with the same data, because the staging register keeps
its value. If the core had already carried the transfer out, its ``reg_ack`` may
instead come in the first two ``clk_cfg`` cycles after ``rst_core_n`` falls, or the
first three when the port's copy of the reset resolves late, with read data from
before the reset. Which of the two happens in that window is free. A transfer that
has been acknowledged before the core reset is complete, and the reset then clears
its effect like any other state.

**Transfers and the register port reset.** A transfer that has not been acknowledged
when the reset takes effect is abandoned and never acknowledged. Whether the core
carried it out is free. A ``reg_ack`` in the first two ``clk_cfg`` cycles after
``rst_cfg_n`` falls, or the first three when its synchronizer resolves late,
completes its transfer normally.


Requests that meet
------------------

The register port serves one transfer at a time, so two register requests never
meet at the core. The table gives the outcome wherever a request meets the engine,
the result or a reset on one register or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - PATTERN read or write in CAPTURE, SEARCH, FIT or DRAIN
     - Refused as described under Pattern store access. The search reads the
       pattern store only outside IDLE, so a register access never meets the reads
       of the pattern records by the search.
   * - CONFIG write while a search runs
     - The register changes at once and reads back the new value. The running search
       keeps the value taken at its ARM, and the next ARM uses the new one.
   * - Tap beat while the ARM write is in progress
     - The order is free. The beat may or may not become history beat 0. Every valid
       beat from the ``reg_ack`` of the ARM write on is captured.
   * - ARM in CAPTURE, SEARCH, FIT or DRAIN
     - Ignored. The running search, the state and DONE are not affected.
   * - ABORT in CAPTURE, SEARCH or FIT
     - No result. DRAIN for 128 cycles, then IDLE. This holds in the cycle in which
       CAPTURE ends or SEARCH ends too.
   * - ABORT in IDLE or DRAIN
     - Ignored. A DRAIN in progress is not extended.
   * - ABORT near the end of the fit
     - The order is free. An ABORT carried out before the ``res_valid`` cycle stops
       the fit as above. One carried out in that cycle lets the result stand with
       DONE set, and the state then passes through DRAIN to IDLE. One carried out
       later finds IDLE and is ignored.
   * - ARM and ABORT in one write
     - ABORT acts and ARM is dropped. In IDLE the write has no effect.
   * - STATUS, RESULT_LO or RESULT_HI read in the cycle of ``res_valid``
     - The order is free. RESULT_LO and RESULT_HI return the old or the new result.
       STATUS shows FIT with DONE 0 in that cycle and IDLE with DONE 1 from the
       next.
   * - RESULT_LO and RESULT_HI read while a result arrives
     - They are two transfers, so the pair can hold halves of two results. Read them
       after DONE is set.
   * - STATUS write that clears REFUSED and a refused access
     - They are separate transfers, so the later one wins.
   * - Register transfer while ``rst_core_n`` or ``rst_cfg_n`` is low
     - As described under Resets.
   * - ARM or ABORT write caught by a core reset
     - As for any transfer under Resets. If its ``reg_ack`` comes from after the
       reset, the command acts after the reset, so an ARM starts a search from IDLE.
       If it comes in the window at the start of the reset, its effect is wiped.
   * - ARM write caught by a register port reset
     - The order is free. The search may or may not start, and STATUS tells which.
   * - Refused PATTERN write caught by a core reset
     - If it is carried out again after the reset, it finds IDLE and writes the
       word.
   * - Core reset during a PATTERN write
     - The word is written after the reset with the same data.
   * - Core reset whose input falls shortly before ``res_valid``
     - The order is free. A result due before the reset takes effect is sent, and
       ``res_data``, RESULT_LO and RESULT_HI are cleared at the edge at which it
       takes effect. Otherwise no result is sent.
   * - Tap beats outside CAPTURE
     - Not stored. From history beat 0 on they are counted for the reference beat.


Throughput
----------

A search runs in passes. Each pass tests ``8 * SLOTS`` hypotheses (192 with 24 slots)
in 528 ``clk_core`` cycles, and consecutive passes start 528 cycles apart. The
configurations of a search are packed into the passes without gaps, so with ``H``
the sum of ``16*P`` over the searched configurations::

   PASSES        = ceil(H / (8 * SLOTS))
   SEARCH_CYCLES = 528 * (PASSES - 1)

Capture, the drain of the last pass and the fit add to the time of a search.
``res_valid`` comes at most 528 * PASSES + 861 ``clk_core`` cycles (874 with 40
slots) after the 64th history beat. With 40 slots and three or more configurations
searched, the first pass can wait for the configuration prefetch after a capture at
full rate. The fit takes longest for a winner of 64 segments. Neither ``tap_valid``
nor register transfers after the capture delay the result.
