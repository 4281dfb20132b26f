Dogwood-DFE interface
=====================

Dogwood-DFE equalizes one 1.7 GBd digital subcarrier of a dual-polarization
coherent receiver. The top level ``dogwood_dfe`` receives eight
frequency-domain bins a cycle, equalizes them in eight copies of the hardened
``butterfly_partition``, and sends the result to the east neighbor. The
neighbor returns derotated symbol-spaced samples, which the top's
decision-feedback filter slices, and it sends back the frequency-domain error
that drives the partitions' tap update. This document states what is seen at
the ports and registers of both levels, with exact formats and latencies, so
that the design can be verified from it.

All numbers are two's complement unless a field is called unsigned. A value
with *f* fractional bits is the integer divided by 2^f. ``sat_n(v)`` limits
``v`` to the range of an *n*-bit signed integer. ``v >>> s`` is an arithmetic
shift right, which rounds towards minus infinity. Cycles are ``core_clk``
cycles unless stated otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``core_clk``
     - 850 MHz (1.176 ns). Every stream port, the datapath and every register
       of the register map are in this domain.
   * - ``cfg_clk``
     - 425 MHz, divided by 2 from the source of ``core_clk`` outside the
       block. Each rising edge of ``cfg_clk`` coincides with a rising edge of
       ``core_clk``. Only the AXI4-Lite slave uses it.
   * - ``core_rst_n``
     - Asynchronous, active low. Resets the ``core_clk`` domain.
   * - ``cfg_rst_n``
     - Asynchronous, active low. Resets the ``cfg_clk`` domain.

Each reset is asserted asynchronously and released synchronously in its own
domain by a two-stage synchronizer. Behind the synchronizer the reset is used
synchronously. The core domain's internal reset is stretched so that it lasts
at least four ``core_clk`` cycles, which lets the ``cfg_clk`` domain see every
core reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Datapath, configuration, status, counters, feedback taps and the
       handshake's core side return to their reset values. Stream inputs are
       ignored and every stream valid output is low. While the ``cfg_clk``
       domain sees the core domain in reset, ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` are low. An AXI access accepted
       before the core reset and not yet answered is answered with SLVERR
       (read data 0), exactly once. When the reset ends, every partition runs
       tap initialization (32 cycles). An AXI access presented in the first
       ``cfg_clk`` cycle after the core reset has ended is accepted and
       completes normally.
   * - ``cfg_rst_n``
     - The AXI slave returns to idle and its ready and response valid outputs
       are low. An accepted access is abandoned without a response. The core
       domain keeps running on its configuration. A request that the core side
       is still serving is finished there, its response is discarded, and the
       ready outputs stay low until the core side is idle. A write that had
       reached the core side before the reset takes effect.

Stream ports
------------

Every stream is valid-qualified. A beat is transferred in each cycle in which
its valid is high, and there is no back-pressure. Data bits are ignored while
valid is low. A ``*_block_start`` input is read only together with its valid.
The ``butterfly_block_start`` output is low in every cycle in which
``butterfly_valid`` is low, in reset too.

.. list-table:: Top-level streams
   :header-rows: 1

   * - Interface
     - Ports
     - Data width
     - Direction
     - Edge
   * - bins in
     - ``bins_valid``, ``bins_block_start``, ``bins_data``
     - 320
     - in
     - west
   * - butterfly out
     - ``butterfly_valid``, ``butterfly_block_start``, ``butterfly_data``
     - 352
     - out
     - east
   * - error block in
     - ``freq_error_valid``, ``freq_error_block_start``, ``freq_error_data``
     - 352
     - in
     - east
   * - samples in
     - ``samples_valid``, ``samples_data``
     - 88
     - in
     - east
   * - time-domain error out
     - ``time_error_valid``, ``time_error_data``
     - 88
     - out
     - east
   * - symbols out
     - ``symbols_valid``, ``symbols_data``
     - 80
     - out
     - north

Field layout
~~~~~~~~~~~~

A complex value is packed as I in the low half and Q in the high half.

.. list-table::
   :header-rows: 1

   * - Bus
     - Element
     - Bits
     - Fields, from bit 0 upwards
   * - ``bins_data``
     - bin 8s + p, for p = 0 to 7
     - ``[40p+39:40p]``
     - Xx I, Xx Q, Xy I, Xy Q, 10 bits each, 9 fractional bits
   * - ``butterfly_data``
     - bin 8s + p
     - ``[44p+43:44p]``
     - Yx I, Yx Q, Yy I, Yy Q, 11 bits each, 9 fractional bits
   * - ``freq_error_data``
     - bin 8s + p
     - ``[44p+43:44p]``
     - Ex I, Ex Q, Ey I, Ey Q, 11 bits each, 9 fractional bits
   * - ``samples_data``
     - symbol n + m, for m = 0 and 1
     - ``[44m+43:44m]``
     - zx I, zx Q, zy I, zy Q, 11 bits each, 9 fractional bits
   * - ``time_error_data``
     - symbol n + m
     - ``[44m+43:44m]``
     - ex I, ex Q, ey I, ey Q, 11 bits each, 9 fractional bits
   * - ``symbols_data``
     - symbol n + m
     - ``[40m+39:40m]``
     - yx I, yx Q, yy I, yy Q, 10 bits each, 8 fractional bits

Blocks
~~~~~~

A block is 32 beats. Beat s of a block carries bins 8s to 8s + 7, so partition
p equalizes bin 8s + p. The first beat of a block has ``bins_block_start``
high. The butterfly output and the error block keep the same beat and bin
order.

After reset, after initialization and after memory BIST, the partitions
ignore bins until a beat with ``bins_block_start`` arrives. That beat is beat
0 of block 0, and blocks are numbered from there. The slot counter then counts
valid beats. An early block start, and the first block start after a missing
one, begin the next block in that numbering. A framing error is either of:

* A beat with ``bins_block_start`` while the slot counter is not at beat 0,
  which starts a new block at beat 0 (an early block start).
* A beat after beat 31 without ``bins_block_start``, which is ignored, as is
  every later beat until the next block start (a missing block start).

Both count in ``FRAMING_COUNT`` and cancel every selection and update in
progress (see the update). Gaps between beats are allowed anywhere. The
datapath and the update advance only with beats, so a gap delays the output
and the update but changes no value.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Latency in cycles
   * - ``bins_*`` to ``butterfly_*``
     - 8
   * - ``freq_error_*`` to the partition's error memory write
     - 3
   * - ``samples_*`` to ``time_error_*``
     - 3
   * - ``samples_*`` to ``symbols_*``
     - 3
   * - sample beat to the feedback taps that include its update
     - 5

A beat presented at ``bins_*`` in cycle t appears at ``butterfly_*`` in cycle
t + 8, with ``butterfly_block_start`` copied from ``bins_block_start``, as
long as the partitions accept beats. A beat that the partitions ignore gives
no output beat. The partitions agree, except that a partition whose memory
BIST was started in its own window gives an undefined field of
``butterfly_data`` from the start until it has begun a block again.
``butterfly_valid`` and ``butterfly_block_start`` are partition 0's.

Butterfly
---------

Each partition holds two tap sets, A and B. One is active and the other is the
shadow set. Each set holds four taps for each of its 32 bins: Hxx, Hxy, Hyx
and Hyy, 16-bit I and 16-bit Q with 14 fractional bits. For the multiply a tap
is rounded to 10 bits with 8 fractional bits:

``h = sat_10((H + 32) >>> 6)``, for I and Q alike.

For bin b in the beat the partition computes, with the active set's taps of
bin b:

``Yx = h_xx * Xx + h_xy * Xy`` and ``Yy = h_yx * Xx + h_yy * Xy``

as full-precision complex sums with 17 fractional bits, and outputs

``Y = sat_11((Yfull + 128) >>> 8)``, for I and Q alike.

After initialization both sets hold Hxx = Hyy = 1.0 (I = 16384, Q = 0) and
Hxy = Hyx = 0 in every bin, and set A is active.

Tap update
----------

The update is an unconstrained block LMS. With ``GRADIENT_MULTIPLIERS`` = 1
one block in four is selected, and four passes of one tap each follow. With 2,
one block in two is selected, and two passes of two taps each follow. The
taps of each pass:

.. list-table::
   :header-rows: 1

   * - ``GRADIENT_MULTIPLIERS``
     - Pass 0
     - Pass 1
     - Pass 2
     - Pass 3
   * - 1
     - Hxx
     - Hxy
     - Hyx
     - Hyy
   * - 2
     - Hxx, Hxy
     - Hyx, Hyy
     -
     -

The gradient of a tap pairs the bin's input with the error of its output:
Hxx takes conj(Xx) Ex, Hxy conj(Xy) Ex, Hyx conj(Xx) Ey and Hyy conj(Xy) Ey.
With P the full-precision complex product (18 fractional bits) and ``step``
the value of ``BUTTERFLY_STEP`` sampled when the update's first pass starts,
the new tap is

``H' = sat_16(H + (P >>> (4 + step)))``, for I and Q alike.

The error is the decision minus the equalized value (e = A d - y), so the
taps step along +conj(X) E.

Selection
~~~~~~~~~

At beat 0 of block n, block n is selected when n is a multiple of the update
interval (4 or 2 blocks), ``UPDATE_CONTROL.enable`` is 1 and one of the four
history slots is free. The lowest free slot is taken. A history slot that a
cancel releases can be taken by a selection in the same cycle. When no slot is
free the selection is skipped and ``SKIP_COUNT`` counts it. The 32 input beats
of a selected block are written to its history slot.

Pairing an error block
~~~~~~~~~~~~~~~~~~~~~~

The neighbor returns one error block for every butterfly block.
``ERROR_OFFSET`` is the number of cycles from the cycle in which a block's
``butterfly_block_start`` is at the output port to the cycle in which its
``freq_error_block_start`` is at the input port. Values from 0 to 128 are
supported. When an error block starts:

* If a selected block is waiting for its error and exactly ``ERROR_OFFSET``
  cycles have passed since its butterfly block start, and one of the two error
  slots is free, the error block is written to the lowest free error slot.
* If a selected block matches but no error slot is free, the selection is
  cancelled and its history slot is released. ``CANCEL_COUNT`` and
  ``DROP_COUNT`` each count one.
* Otherwise the error block is dropped and ``DROP_COUNT`` counts it.

A selected block whose error has not started ``ERROR_OFFSET`` cycles after its
butterfly block start is cancelled, its history slot is released and
``CANCEL_COUNT`` counts it. An error block that starts again before 32 beats
have arrived is short: the selection that it belongs to is cancelled and
counted, and the new start is judged as above. ``ERROR_OFFSET`` is read when
each error block starts, so change it only while no update is busy.

An error block start presented in the same cycle as a bins beat with a framing
error is judged first. A matching start is paired, and the framing error then
cancels its selection (``CANCEL_COUNT`` + 1, no drop).

Passes and the swap
~~~~~~~~~~~~~~~~~~~

When the 32nd beat of a paired error block has been written, the update is
ready. Its first pass starts with the first bins block start presented at
``bins_*`` two or more cycles after that last error beat was presented at
``freq_error_*``. If another update's passes are running, it follows that
update at the next block boundary after it. Pass k runs through one block. At
beat s it takes the active tap word of bin s from the butterfly's own read,
computes the new value of the pass's taps of bin s, and writes them into the
shadow word of bin s. The shadow set's other taps are not changed.

The sets swap right after beat 31 of the last pass, whether another beat
follows at once or not. ``UPDATE_COUNT`` and ``UPDATE_STATUS.active_set``
change in the cycle after beat 31, and beat 0 of the next block is the first
beat equalized with the new taps. The history and error slots that a swap
releases are free from the cycle after beat 31 of the last pass, both for the
selection at the next beat 0 and for an error block start presented in that
cycle or later. ``UPDATE_COUNT`` counts swaps.

Each pass rewrites its taps of all 32 bins, so after the last pass every tap
of the shadow set holds the active value plus its gradient step.

Passes advance only with bins. When the bins stop while the error blocks of
blocks already sent keep arriving, the updates in progress keep their error
slots, and a later paired error block that finds no free slot cancels its
selection as stated above.

Enable changes and framing errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing 0 to ``UPDATE_CONTROL.enable`` cancels every selection whose first
pass has not started, each counted in ``CANCEL_COUNT``. An update whose passes
have started completes and swaps. ``UPDATE_STATUS.busy`` is 1 while any
selection or update is in progress, so software can wait for it to fall
before it reads settled taps. A ``BUTTERFLY_STEP`` write takes effect at the
next update's first pass.

A framing error cancels every selection and the update whose passes are
running, without a swap. Each is counted in ``CANCEL_COUNT``. The block that
an early block start begins is selected at that beat by the usual rule.

Timing of the update
~~~~~~~~~~~~~~~~~~~~

With continuous beats, a block selected at block n, and ``ERROR_OFFSET`` = D
cycles, the error block has arrived D + 32 cycles after block n's butterfly
start, which is D + 40 cycles after its bins start. The first pass starts at
the next block boundary, and with one gradient multiplier the swap follows
four blocks later. At D = 128 one multiplier keeps at most three history
slots busy and two multipliers at most four, so continuous traffic never
skips a selection.

Decision-feedback filter
------------------------

The top's feedback filter takes two symbols per polarization in each sample
beat, n (bits 0 to 43) and n + 1 (bits 44 to 87). Each path ab (output
polarization a, decision polarization b) has three feedback taps B_ab[k], k =
1 to 3, stored as 16-bit I and Q with 14 fractional bits, and used as

``b = B >>> 5`` (11 bits, 9 fractional bits).

For output polarization a:

``y_a[n] = z_a[n] - sum over k and b of b_ab[k] * d_b[n - k]``

where the decisions are QPSK signs, ``d = (I >= 0 ? +1 : -1) + j (Q >= 0 ? +1
: -1)``, sliced from y itself. The sums are exact, so ``y`` needs 15 bits. The
decisions of symbol n + 1 use d[n] of the same beat. The decisions before the
first beat after reset are +1 + j.

From the decisions the top forms, with A the unsigned ``DECISION_AMPLITUDE``
(9 fractional bits):

* The error ``e_a = sat_11(A d_a - y_a)`` for I and Q, sent on
  ``time_error_data``.
* The symbol ``sat_10(y_a >>> 1)`` for I and Q, sent on ``symbols_data``.

When ``DFE_CONTROL.update_enable`` is 1, each sample beat updates all twelve
taps by

``G_ab[k] = e_a[n] conj(d_b[n - k]) + e_a[n + 1] conj(d_b[n + 1 - k])``

``B_ab[k]' = sat_16(B_ab[k] + ((-(G_ab[k]) * 32) >>> step))``

with ``step`` from ``FEEDBACK_STEP``. The taps used for a beat that arrives at
``samples_*`` in cycle t include the updates of every beat that arrived in
cycle t - 4 or earlier and of no later beat. While ``samples_valid`` is low
the decisions hold and no update is made. Feedback taps reset to 0.

Register map
------------

AXI4-Lite, 32-bit data, 16-bit byte address. The low two address bits are
ignored. The slave handles one access at a time, and it accepts the next
address only after the response handshake of the one before. When a write
(both ``s_axi_awvalid`` and ``s_axi_wvalid``) and a read are presented in the
same idle cycle, the write is accepted first. ``s_axi_awready`` and
``s_axi_wready`` rise together, for one cycle, once both valids are high.
Responses hold until their ready. OKAY is 0 and SLVERR is 2.

An access answers SLVERR, changing nothing and reading 0, when its address is
unmapped, when a write's ``s_axi_wstrb`` is not 4'hf, when a core reset cuts
it, or when it is a ``TAP`` read of the active set that an early block start
cuts off (section Tap readback). A write to a read-only register is ignored
and answered OKAY. Bits not listed read 0.

.. list-table:: Address windows
   :header-rows: 1

   * - Address
     - Window
   * - 0x0000 to 0x00ff
     - top registers
   * - 0x7000 to 0x7fff
     - all partitions. A write reaches every partition, and partition 0
       answers a read.
   * - 0x8000 + 0x1000 p
     - partition p, p = 0 to 7

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44464531
     - constant
   * - 0x004
     - ``DFE_CONTROL``
     - RW
     - 0
     - bit 0 ``update_enable``
   * - 0x008
     - ``FEEDBACK_STEP``
     - RW
     - 6
     - bits 3:0 step
   * - 0x00c
     - ``DECISION_AMPLITUDE``
     - RW
     - 362
     - bits 9:0 A, unsigned, 9 fractional bits
   * - 0x010
     - ``ERROR_POWER_CONTROL``
     - RW
     - 0
     - bits 3:0 W, the window of the error power monitor (release 1.1)
   * - 0x014
     - ``ERROR_POWER_X``
     - RO
     - 0
     - bits 22:0 error power of polarization x, summed over a beat's two
       symbols, mean over the window (release 1.1)
   * - 0x018
     - ``ERROR_POWER_Y``
     - RO
     - 0
     - bits 22:0 error power of polarization y, summed over a beat's two
       symbols, mean over the window (release 1.1)
   * - 0x01c
     - ``ERROR_POWER_COUNT``
     - RO
     - 0
     - bits 15:0 windows stored, wrapping (release 1.1; from release 1.4
       windows dropped under ``hold`` are not counted)
   * - 0x020
     - ``ERROR_POWER_HOLD``
     - RW
     - 0
     - bit 0 ``hold``: while 1, a window end leaves the three results as
       they are (release 1.4)
   * - 0x040 + 4 (3 path + k - 1)
     - ``FEEDBACK_TAP``
     - RO
     - 0
     - bits 15:0 I, bits 31:16 Q of B[k], with path 0 xx, 1 xy, 2 yx, 3 yy

Of the top offsets, 0x010 to 0x01c are unmapped in release 1.0 and 0x020 in
releases 1.0 to 1.3, and they answer SLVERR there. Every other offset from
0x024 to 0x03c stays unmapped and answers SLVERR.

.. list-table:: Partition registers (offset within the partition's window)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``UPDATE_CONTROL``
     - RW
     - 0
     - bit 0 ``enable``
   * - 0x004
     - ``BUTTERFLY_STEP``
     - RW
     - 4
     - bits 3:0 step
   * - 0x008
     - ``ERROR_OFFSET``
     - RW
     - 64
     - bits 7:0 cycles
   * - 0x00c
     - ``UPDATE_STATUS``
     - RO
     -
     - bit 0 ``busy``, bit 1 ``init_busy``, bit 2 ``active_set`` (0 for A),
       bit 3 ``bist_busy``
   * - 0x010
     - ``DROP_COUNT``
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x014
     - ``SKIP_COUNT``
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x018
     - ``CANCEL_COUNT``
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x01c
     - ``FRAMING_COUNT``
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x020
     - ``UPDATE_COUNT``
     - RO
     - 0
     - bits 15:0, wrapping
   * - 0x024
     - ``BIST_CONTROL``
     - WO
     -
     - bit 0 ``start``, reads 0
   * - 0x028
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 ``done``, bit 1 ``pass`` (all six), bits 13:8 pass of each macro
   * - 0x800 to 0xbfc
     - ``TAP``
     - RO
     -
     - address bit 9 set (0 active, 1 shadow), bits 8:4 bin slot s, bits 3:2
       tap (0 Hxx, 1 Hxy, 2 Hyx, 3 Hyy); data bits 15:0 I, 31:16 Q

The bin slot s of partition p is bin 8s + p of the block. ``BIST_STATUS``
macro bits are, from bit 8: tap set A low, tap set A high, tap set B low, tap
set B high, history, error.

Tap readback
~~~~~~~~~~~~

A ``TAP`` read of the shadow set is served at once from the shadow macros'
read ports, which the butterfly does not use. While an update is writing the
shadow set, such a read returns the word as it stands at that cycle.

A ``TAP`` read of the active set is served by the first of:

* The butterfly's own read of the requested bin slot, whose data it shares.
* A cycle with no beat entering the tap read and no update write in flight, in
  which the partition reads the word itself.

It therefore waits for at most 32 beats while blocks arrive whole. It returns
the word as the butterfly sees it, before any write to the same word in the
same cycle. An update write is in flight for five cycles after its beat's tap
read, so a read made by the partition itself right after a swap returns the
word with the last pass's write in it.

An early block start restarts the butterfly's reads at bin slot 0, so they may
never reach the requested slot. From release 1.5, a read of the active set
that is still waiting when an early block start enters the tap read, and is
not served by that beat (a read of bin slot 0 is), ends there with an error.
The partition answers with ``reg_rsp_error`` high and ``reg_rsp_rdata`` 0 two
cycles after the early block start was presented at ``bins_*``, and the AXI
read answers SLVERR.

From release 1.5 every ``TAP`` read of the active set is therefore decided,
served or cut, by one of the first 32 beats counted from the cycle of its
request, or by a cycle without a beat. Beats that the partitions ignore after a
missing block start are not beats here. When the bins stop, it is served within
six cycles of the last beat. During initialization and memory BIST a ``TAP``
read waits until they have ended, and no beat is counted. In releases 1.0 to
1.4 a read that early block starts keep from its slot is never answered.

A served read answers two cycles after the cycle that serves it, which is at
the earliest the cycle after its request. A shadow read therefore answers
three cycles after its request, and a read served by the butterfly's read
three cycles after that beat was presented at ``bins_*``. With a beat in every
cycle a ``TAP`` read of the active set answers at most 34 cycles after its
request.

At the top, a partition access reaches the partitions' ``reg_req_*`` in the
cycle c in which a top register access would be performed (section Timing of a
top register access), and bins reach the partitions one cycle after the top's
``bins_*``. An early block start presented at the top's ``bins_*`` in cycle
c - 1 or later can therefore cut a read of cycle c, and one presented in cycle
c - 2 or earlier cannot.

Register bus between top and partitions
---------------------------------------

The top decodes every AXI access in the core domain. A partition access goes
out on the broadcast register bus as a one-cycle request (``reg_req_valid``
with ``reg_req_write``, ``reg_req_broadcast``, the window's partition number
``reg_req_target``, the 12-bit offset ``reg_req_addr`` and ``reg_req_wdata``).
The partition whose ``partition_id`` equals ``reg_req_target`` answers once
with a one-cycle ``reg_rsp_valid``, and ``reg_rsp_error`` and
``reg_rsp_rdata``. For the broadcast window every partition performs a write,
and only partition 0 answers. Partitions that do not answer drive their
response outputs low, and the top ORs the eight responses. The top issues one
request at a time. A register answers 2 cycles after its request, and a
``TAP`` read as section Tap readback states.

Control crossing
~~~~~~~~~~~~~~~~

Requests from the ``cfg_clk`` domain to the core domain and responses back
cross as level handshakes, never as one-cycle strobes. The ``cfg_clk`` side
raises a request level with its fields and a 4-bit sequence tag and holds them.
The core side serves it and raises an acknowledge level with the response and
the same tag. The ``cfg_clk`` side answers the AXI master, lowers the request,
and waits for the acknowledge to fall before it accepts the next access. A
response whose tag is not the awaited one is discarded. The crossing is timed
as a synchronous path, because the two clocks come from one source.

Error power monitor
-------------------

From release 1.1 the top reports the mean error power of its subcarrier for
each polarization, so that firmware can follow the SNR of every subcarrier
while traffic flows. The monitor reads the beats that leave on
``time_error_valid`` and ``time_error_data`` and changes neither their values
nor their timing.

Each beat, that is each ``core_clk`` cycle in which ``time_error_valid`` is
high, contributes for polarization a (x or y)

``P_a = e_aI[n]^2 + e_aQ[n]^2 + e_aI[n + 1]^2 + e_aQ[n + 1]^2``

with the four signed 11-bit errors of both symbols of the beat as they stand
on ``time_error_data`` (section Field layout). ``P_a`` is at most 2^22 and is
counted in units of 2^-18, since each error has 9 fractional bits. Because
it sums both symbols of the beat, its mean is twice the mean error power of
one symbol. A cycle in
which ``time_error_valid`` is low contributes nothing and is not counted, and
its data bits are ignored.

Windows
~~~~~~~

The monitor sums ``P_x`` and ``P_y`` over windows of N = 2^(W + 10) beats, W
being the value of ``ERROR_POWER_CONTROL`` that was in force when the window
began. Windows follow one another without a gap: the first window begins
with the first beat after a core reset or after a write to
``ERROR_POWER_CONTROL``, and each later window with the beat after the last
beat of the one before. A window counts beats, not cycles, so it lasts at
least N cycles and has no upper bound while ``time_error_valid`` stays low.

When the last (N-th) beat of a window is presented in cycle t, the three
result registers change together, and from cycle t + 3 on

* ``ERROR_POWER_X`` holds floor(S_x / N) and ``ERROR_POWER_Y`` holds
  floor(S_y / N), S_a being the sum of ``P_a`` over the window's N beats
* ``ERROR_POWER_COUNT`` holds its previous value plus one, modulo 2^16

The sums are exact (43 bits), so a window of 2^20 beats of the largest errors
does not overflow, and each result fits in 23 bits. Between window ends the
three registers hold their values.

Control register
~~~~~~~~~~~~~~~~

Bits 3:0 of a write to ``ERROR_POWER_CONTROL`` give W. A value from 11 to 15
is stored as 10, the largest window, and reads back as 10. Bits 31:4 are
ignored and read 0.

Every write to ``ERROR_POWER_CONTROL``, the same value included, restarts the
monitor. With the write performed in cycle c (section Timing of a top register
access):

* from cycle c + 1 on, ``ERROR_POWER_CONTROL`` reads the new W and
  ``ERROR_POWER_COUNT`` reads 0
* the beats presented in cycles c - 2, c - 1 and c are dropped, and if the
  last beat of a window is among them, that window's end is cancelled:
  ``ERROR_POWER_X`` and ``ERROR_POWER_Y`` keep their values and the count is
  not incremented
* a window whose last beat was presented in cycle c - 3 or earlier has ended
  normally, and its results stand
* the window in progress is abandoned, and the first beat presented in cycle
  c + 1 or later begins a new window of 2^(W + 10) beats with the new W
* ``ERROR_POWER_X`` and ``ERROR_POWER_Y`` keep their values until the new
  window ends

Writes to ``ERROR_POWER_X``, ``ERROR_POWER_Y`` and ``ERROR_POWER_COUNT`` are
ignored and answered OKAY, like every write to a read-only register.

Result hold
~~~~~~~~~~~

From release 1.4 the register ``ERROR_POWER_HOLD`` keeps the three results
still while firmware reads them. Bit 0 of a write gives ``hold``; bits 31:1
are ignored and read 0. A write of ``ERROR_POWER_HOLD`` whose
``s_axi_wstrb`` is not 4'hf answers SLVERR and changes nothing, as for every
register.

``hold`` is sampled in cycle t + 2, t being the cycle in which the last beat
of a window is presented. With ``hold`` as it stands in cycle t + 2:

* if ``hold`` is 0, the window ends as in release 1.1: from cycle t + 3 on
  the three results hold the window's results and the count
* if ``hold`` is 1, the window's results are dropped: ``ERROR_POWER_X``,
  ``ERROR_POWER_Y`` and ``ERROR_POWER_COUNT`` keep their values, and
  ``ERROR_POWER_COUNT`` therefore counts the windows whose results were
  stored

Since a write performed in cycle c holds its new value from cycle c + 1 on
(section Timing of a top register access), a write of ``hold`` performed in
cycle c decides every window whose last beat is presented in cycle c - 1 or
later, and none whose last beat was presented in cycle c - 2 or earlier.

``hold`` changes nothing else. The windows, their beats and the sums go on:
a window whose results are dropped ends all the same, and the next window
begins with the next beat and sums from zero. The next window's results,
once stored, are those of that window alone. A write of ``ERROR_POWER_HOLD``,
of either value, never restarts the monitor. A write of
``ERROR_POWER_CONTROL`` restarts the monitor as above whatever ``hold`` is
(``ERROR_POWER_COUNT`` reads 0 from cycle c + 1 on) and leaves ``hold`` as it
is; a window end that such a write cancels is cancelled whatever ``hold`` is.

Firmware that reads the results writes ``ERROR_POWER_HOLD`` with 1, reads
``ERROR_POWER_COUNT``, ``ERROR_POWER_X`` and ``ERROR_POWER_Y`` once each,
and writes ``ERROR_POWER_HOLD`` with 0. The three values then belong to one
window, whatever the window's length, and windows that end while ``hold``
is 1 are lost.

Timing of a top register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access to a top register is performed in one ``core_clk`` cycle c. Cycle c
begins at the second rising edge of ``core_clk`` after the ``cfg_clk`` rising
edge at which the slave accepts the address (``s_axi_awvalid`` and
``s_axi_awready`` high, or ``s_axi_arvalid`` and ``s_axi_arready`` high). A
read returns the register as it stands in cycle c. A write's new value holds
from cycle c + 1 on.

A read that meets a window's end therefore returns either the value before it
or the value after it, following the cycle rule above, and never a mix of
bits. Because the three results are read in three accesses, firmware reads
``ERROR_POWER_COUNT``, then ``ERROR_POWER_X`` and ``ERROR_POWER_Y``, then
``ERROR_POWER_COUNT`` again, and takes the results only when both counts
agree and are not 0. The sequence must end within one window, so firmware
chooses W so that a window outlasts its four reads: at W = 0 a window lasts
at least 1,024 cycles (1.2 us), at W = 10 at least 1.23 ms. After a restart
``ERROR_POWER_X`` and ``ERROR_POWER_Y`` still hold the last window before it
until the count reads 1.

That sequence is the one for releases 1.1 to 1.3. From release 1.4 firmware
holds the results instead (section Result hold), and the sequence of four
reads still works with ``hold`` left at 0.

Resets and test modes
~~~~~~~~~~~~~~~~~~~~~

A core reset returns the whole monitor to its reset state: W is 0, ``hold``
is 0, the three results and the count are 0, the sums and the beat count are cleared and the
beats in the pipeline are dropped. The first window after the reset begins
with the first beat presented after it. An access presented in the first
``cfg_clk`` cycle after a core reset has ended completes normally (section
Clocks and resets) and reads the reset values, and a write of
``ERROR_POWER_CONTROL`` made so takes effect as above.

A ``cfg_clk`` reset alone changes nothing in the monitor: the window,
``hold``, the sums, the results and the count go on. A write of ``ERROR_POWER_CONTROL`` that
had reached the core side before the reset takes effect. An access accepted
after the reset completes normally.

The monitor's registers are scan flops on the top's chains 0 to 3; from
release 1.4 the ``hold`` register is a scan flop on one of them too. In
``capture`` and ``shift`` they hold whatever the test leaves in them, like
every other register, and a core reset is needed before functional use.

Memory BIST
-----------

Writing 1 to ``BIST_CONTROL.start`` starts a March C- test of the partition's
six macros in parallel, each over all its words (64 or 128) with solid
backgrounds of all zeros and all ones. The partition stops accepting bins,
cancels every selection and update without counting, and ``BIST_STATUS.done``
falls. A swap that falls due in the cycle in which the test starts is counted
in ``UPDATE_COUNT``. Error blocks that start during the test and the
initialization after it are dropped and counted in ``DROP_COUNT``. When the
test ends, ``done`` rises with the pass bits, and tap initialization follows.
``UPDATE_STATUS.active_set`` keeps its value during the test, and the
initialization after it makes set A active. The partition then waits for the
next block start. A start written while a test runs is ignored.

Scan and test ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Scan shift enable. 0 in ``func`` and ``capture``, 1 in ``shift``.
   * - ``test_mode``
     - 1
     - 1 in ``capture`` and ``shift``. Enables every clock gate and bypasses
       the reset synchronizers' asynchronous inputs.
   * - ``scan_in``, ``scan_out``
     - 36
     - Chains 0 to 3 belong to the top. Chain 4 + 4p + i is chain i of
       partition p. Each partition has ports ``scan_in[3:0]`` and
       ``scan_out[3:0]``.

In ``func`` the test ports are held at 0 and ``scan_out`` carries no
function. In ``shift`` both clocks run at 10 ns in phase.

Errors and status at a glance
-----------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - error block with no matching selection
     - dropped, ``DROP_COUNT`` + 1
   * - selection with no free history slot
     - skipped, ``SKIP_COUNT`` + 1
   * - matching error block with no free error slot
     - selection cancelled, ``CANCEL_COUNT`` + 1, ``DROP_COUNT`` + 1
   * - error block missing at its expected cycle
     - selection cancelled, ``CANCEL_COUNT`` + 1
   * - error block shorter than 32 beats
     - selection cancelled, ``CANCEL_COUNT`` + 1
   * - enable cleared
     - every selection not yet in its passes cancelled and counted
   * - early or missing bins block start
     - ``FRAMING_COUNT`` + 1, every selection and update in progress cancelled
       and counted
   * - ``TAP`` read during initialization or BIST
     - waits until they end
   * - ``TAP`` read of the active set waiting at an early block start that does
       not serve it (from release 1.5)
     - SLVERR, data 0
   * - AXI access cut by a core reset
     - SLVERR, exactly one response
