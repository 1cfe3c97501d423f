=========================
Quetzal-DTS specification
=========================

Design
======

Quetzal-DTS is the Doppler-tracking slice of a millimetre-wave spectrometer
back end. It receives four PHY lanes, each on its own recovered clock, and
deskews and gears them into four complex 8-bit samples per core cycle. The
samples are mixed with a ramped NCO and resampled by a cubic Farrow
interpolator on a ramped timing phase, and four 10-bit complex samples per
cycle go to the 16,384-point FFT. The FFT returns four bins per cycle. The
block squares them, rotates them by the Doppler bin offset onto eight banks,
and accumulates 16,384 channels of 39-bit sums in eight 2048x39 SRAMs. The
first spectrum of each integration sends the previous sums out on the north
port. Control is an AXI4-Lite slave with double-buffered Doppler settings
that take effect at frame boundaries.

The block is one flat level, ``quetzal_dts``, of about 50,000 cells and eight
``fakeram7_2048x39`` macros in ASAP7. It is signed off at the SS corner
(0.63 V, 100 C) together with TT and FF. A hardened partition would add
views, a second clock-tree balance and flat timing for no gain at this size.

Ports and registers are specified in *Quetzal-DTS ports and registers*, and
what the neighbours must provide in *Quetzal-DTS integration notes*.

Data flow
---------

Each lane word is written into that lane's elastic buffer on its lane clock
and read on ``core_clk``. Once each lane holds a marker at the head of its
buffer, the four readers start together and take one word a cycle in the
order lane 0, 1, 2, 3. Each word is one group of four samples, and the
deskew delivers one group per core cycle. The NCO and mixer rotate each
sample by the NCO phase. The resampler produces four outputs per cycle from
a window of mixed samples and sends them on the ``smp_`` port, counted in
frames of 4096 output cycles. A frame that is sent whole pushes a record
into the frame queue. Each spectrum that the FFT returns takes the oldest
record, which gives its bin offset and whether it starts an integration. The
detector squares the bins, the crossbar maps them onto the banks, and each
bank reads, adds and writes its channels.

Units
-----

The estimates are in cells and are to be replaced by the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 14 10 60 10

   * - Unit
     - Clock
     - Function
     - Estimate
   * - ``lane_write`` (x4)
     - ``lane_clkN``
     - input register, D words of 65 bits (data and marker) behind per-word
       clock gates, binary and Gray write pointers, read-pointer
       synchronizer, overflow flag
     - 1,400 each
   * - ``lane_read`` (x4)
     - ``core_clk``
     - write-pointer synchronizer, read pointer, read multiplexer at the
       storage with a core register after it, marker hunt
     - 600 each
   * - ``deskew``
     - ``core_clk``
     - start of the four readers, gearing of four lanes into one group of
       four samples a cycle, alignment check
     - 1,000
   * - ``nco_mixer``
     - ``core_clk``
     - frequency accumulator with ramp, four phases a cycle, sine and cosine
       table, four complex multiplies
     - 12,000
   * - ``resampler``
     - ``core_clk``
     - timing phase recurrence with ramped step, window buffer, per-output
       fraction and tap offset, Farrow coefficients and Horner evaluation,
       frame counting, Doppler commits, frame records
     - 18,000
   * - ``detector``
     - ``core_clk``
     - bin input register, four squared magnitudes
     - 1,500
   * - ``crossbar``
     - ``core_clk``
     - rotation of four powers onto eight banks by the bin offset, transport
       registers along the macro columns
     - 1,500
   * - ``acc_bank`` (x8)
     - ``core_clk``
     - read, add and write on alternate cycles, one-entry write buffer with
       read bypass, integration control, readout
     - 600 each
   * - ``frame_queue``
     - ``core_clk``
     - four frame records
     - not estimated
   * - ``spectrum_out``
     - ``core_clk``
     - gathers four sums a cycle onto the north port
     - 800
   * - ``axi_regs``
     - ``cfg_clk``
     - AXI4-Lite slave, registers, shadow and committed Doppler sets,
       interrupt
     - 2,000
   * - ``reset_ctrl``
     - all
     - reset synchronizers, divider hold, lane reset handshake
     - 200

The wrappers are ``acc_ram`` (the SRAM), ``clock_gate`` (the ICG cell
``ICGx1_ASAP7_75t_R``), ``clock_mux``, ``clock_div2``, ``sync_cell`` (two
flops per bit) and ``reset_sync`` (two flops, asynchronous assertion,
synchronous release). Each module is in a file of its name.

The buffer depth D (parameter ``BUFFER_DEPTH``) is the sizing parameter. It
is 8 by default and legal from 6 to 12. Each step of D moves about 700 cells,
and D is set after the first synthesis to bring the cell count nearest
50,000. The estimates above add up to 49,800 at D = 8.

Pipeline
--------

The data path is pipelined for 888.9 ps at the slow corner. A stage holds at
most about one 8x8 multiply, or one 32-bit add and a multiplexer. The only
recurrence that closes in one cycle is the resampler's phase, window start
and slip decision, which is a 56-bit add and a compare. Everything that
depends on the phase is pipelined behind it, and the window data is delayed
to match.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 28

   * - Clock
     - Source
     - Period
     - Domain
   * - ``lane_clk0`` to ``lane_clk3``
     - input ports, from the PHY
     - 3555.6 ps
     - write half of each lane buffer
   * - ``core_clk``
     - input port, from the chip PLL
     - 888.9 ps
     - everything else, the SRAMs included
   * - ``cfg_clk``
     - ``core_clk`` divided by two in ``clock_div2``
     - 1777.8 ps
     - AXI4-Lite slave and registers
   * - ``cfg_clk_out``
     - ``cfg_clk`` forwarded to an output port
     - 1777.8 ps
     - the AXI master outside

Each lane clock runs at one quarter of the ``core_clk`` frequency because
both come from the same reference. Their phases are unknown, and they are
asynchronous to each other and to ``core_clk``. They keep running when a
lane is out of lock. The rising edges of ``cfg_clk`` coincide with rising
edges of ``core_clk``. The two are timed together, so a signal between them
is a plain timed path, but a one-cycle core pulse would be missed by
``cfg_clk``. Each event from the core to the ``cfg_clk`` domain is therefore
a level, a toggle or a pulse stretched to two core cycles.

There are two modes. In functional mode ``test_mode`` and ``scan_en`` are 0.
In shift mode both are 1 and ``core_clk`` runs at 200 MHz (5 ns). A
``clock_mux`` in each lane clock and in the ``cfg_clk`` path then selects
``core_clk`` for all domains. Setup uncertainty is 3% of the period and hold
uncertainty is 8 ps in both modes.

Lanes and deskew
================

Buffers
-------

``lane_write`` registers ``laneN_data``, ``laneN_valid`` and
``laneN_marker`` on ``lane_clkN``. A registered valid word is written into
slot ``wptr`` of D words of 65 bits (64 data bits and the marker). Each word
register has its own ``clock_gate``, enabled by a write to that word, with
``scan_en`` as test enable. No word is written while the lane is in reset. A
valid word that arrives while the buffer is full, as the write side sees it,
is dropped and sets the lane's sticky overflow flag.

Both pointers count modulo 2D to tell a full buffer (the pointers D apart)
from an empty one (equal pointers). They cross between the clocks in a
cyclic Gray code of ceil(log2(2D)) bits, 4 bits at D = 8. The code is the
reflected Gray code cut down symmetrically to its 2D central values, so one
bit changes on each step, the wrap included, for odd D as well as even. The
write side keeps binary and Gray write pointers and synchronizes the read
pointer with a ``sync_cell`` on ``lane_clkN``. ``lane_read`` synchronizes
the write pointer with a ``sync_cell`` on ``core_clk``. The read multiplexer
sits at the storage and is followed by a core register.

Tolerated skew
--------------

The tolerated skew between the earliest and the latest lane is S = D - 5
words, 3 words at D = 8. The buffer of the earliest lane must hold, at the
moment the readers start:

* its marker word,
* S words that arrive before the latest lane's marker,
* one word that arrives while the latest marker's write pointer passes
  through the synchronizer,
* one word of start margin,
* two words that its write side still counts as unread after the start,
  because the read pointer reaches ``lane_clkN`` through two flops.

That is S + 5 words, so D = S + 5.

Marker hunt and start
---------------------

Every 64th valid word of a lane carries ``laneN_marker`` (marker period
M = 64). A reader that is hunting discards words until a marker word is at
the head of its buffer, and then holds it. The hunt runs only while all four
lanes are out of reset.

The readers start when all four lanes hold a marker at the head with at least
one more word behind it (the start margin). In the first cycle t0 the deskew
reads lane 0, at t0 + 1 lane 1, at t0 + 2 lane 2, at t0 + 3 lane 3, at
t0 + 4 lane 0 again, and so on, one word a cycle. Each word read is emitted
as one group of four samples on the internal stream (``grp_valid``,
``grp_start``, ``grp_data``). Lane 0's marker word is group 0 (samples 0 to
3), lane 1's marker word is group 1 (samples 4 to 7), and so on. Counting a
lane's marker word as its word 0, word k of lane N is group 4k + N. Groups
are then continuous, one every cycle, until the stream stops. ``grp_start``
marks group 0 of a start.

Alignment errors and the drop rule
----------------------------------

A holding reader whose buffer fill, as it sees it, reaches S + 3 words drops
its marker and hunts for the next one. The latest lane is then more than S
words behind, and dropping the marker before the write side fills keeps an
early lane from overflowing while a late lane (or one that is relinking)
catches up. The readers all meet again on a later marker.

While the stream runs, each rotation of four reads must see the marker bit
in all four lanes or in none. A rotation with the marker in some lanes but
not in all is an alignment error, as is an empty buffer at a read. Either
sets ``ALIGN_ERR``, stops the stream (no further groups) and sends all four
readers back to the hunt. An overflow in any lane sets ``OVERFLOW`` and
stops the stream and restarts the hunt in the same way. A lane reset stops
the stream, and the hunt resumes once all four lanes are out of reset.

NCO and mixer
=============

Phase and frequency
-------------------

The input sample index i counts from 0 at a start, and sample j of group g
is i = 4g + j. The NCO keeps a 48-bit frequency accumulator F in units of
2^-48 cycles per sample, a signed 32-bit ramp r in units of 2^-48 cycles per
sample added once per group, and a 32-bit phase in units of 2^-32 cycles.
The frequency used for a group is f = F[47:16]. At a start, sample 0 has
phase 0, F = ``NCO_FREQ`` << 16 and r = ``NCO_RAMP``, both from the active
set. Within group g, with frequency f_g and group phase Phi_g::

   phase(4g + j) = Phi_g + j * f_g          (mod 2^32)
   Phi_(g+1)     = Phi_g + 4 * f_g          (mod 2^32)
   F_(g+1)       = F_g + sign-extended r    (mod 2^48)

Switch inside a group
---------------------

A new set switches the NCO at the input sample s that the resampler gives
it, with the new frequency F' = ``NCO_FREQ`` << 16 (f' = F'[47:16]) and the
new ramp r'. If s = 4g + js falls in group g, samples j < js use f_g as
above, and for j >= js::

   phase(4g + j) = Phi_g + js * f_g + (j - js) * f'
   Phi_(g+1)     = Phi_g + js * f_g + (4 - js) * f'
   F_(g+1)       = F'
   F_(g+2)       = F' + r'

There is no ramp step in the switch group, and r' applies from group g + 1
on. With js = 0 this is a plain switch at the group boundary.

Table and mixer
---------------

The phase index is n = phase[31:22]. The table holds, for
theta = 2 pi (n + 0.5) / 1024, C(n) = round(127 cos theta) and
S(n) = round(127 sin theta) as signed 8-bit values. The half-step offset
keeps all values away from a rounding tie. The RTL can store a quarter-wave
table of 256 entries and use symmetry, provided the values are equal.

The mixer multiplies each sample by exp(-j phase). With xI and xQ signed
8-bit and ``>>>`` an arithmetic shift::

   yI = (xI * C + xQ * S + 64) >>> 7
   yQ = (xQ * C - xI * S + 64) >>> 7

The largest magnitude is (2 x 128 x 127 + 64) / 128, about 254, so the
results fit the 10-bit signed output without saturation. The mixer passes
``mix_valid``, ``mix_start`` and ``mix_data[79:0]`` to the resampler, packed
as ``smp_data``. The NCO and mixer pipeline is about 6 cycles.

Resampler
=========

Numbers
-------

The timing phase p is a 56-bit fraction in units of 2^-56 samples. The step
is 1 + delta input samples per output, where the fraction delta is 46 bits
unsigned in units of 2^-56, so 0 <= delta < 2^-10 by construction and the
resampler never needs more samples than arrive. ``RS_STEP`` gives
delta = ``RS_STEP`` << 14. ``RS_RAMP`` is signed 32-bit in units of 2^-56
per producing step. Step and ramp both carry fraction bits below 2^-32.

Recurrence and slips
--------------------

The resampler takes one step per core cycle after a start, k = 0, 1, 2, and
so on, slips included. Its state is the integer window start w (an input
sample index), p, delta and k. At a start w = 0, p = 0 and
delta = ``RS_STEP`` << 14 of the active set. Each step computes::

   c3 = floor(p + 3 * delta)          (0 or 1)
   c4 = floor(p + 4 * delta)          (0 or 1)

The step produces four outputs if w + 5 + c3 <= 4k + 7, which is when all
the samples that they need have arrived, with group k + 1 the newest. This
fixes a constant lag of one group. Otherwise the step slips. It sends
nothing (``smp_valid`` is 0 in that cycle) and leaves w, p and delta
unchanged.

On a producing step, output j (0 to 3) is found from::

   x_j  = p + j * delta
   c_j  = floor(x_j)
   m_j  = bits [55:48] of frac(x_j)          (0 to 255)
   n_j  = w + j + c_j

It interpolates the mixed samples y[n_j - 1], y[n_j], y[n_j + 1] and
y[n_j + 2], where y of a negative index is 0 for the first outputs after a
start. The step then
updates p to frac(p + 4 delta), w to w + 4 + c4 and delta to
delta + ramp_eff (see Frames). The phase p, the window start w and the slip
decision form the one-cycle recurrence. At the largest step a slip occurs
about once in 1,025 cycles, and less often at smaller steps.

Farrow interpolator
-------------------

The interpolator is a Catmull-Rom cubic, evaluated per component in integers
with ym1 = y[n - 1], y0 = y[n], y1 = y[n + 1], y2 = y[n + 2] and m = m_j::

   A0 = 2 * y0
   A1 = y1 - ym1
   A2 = 2 * ym1 - 5 * y0 + 4 * y1 - y2
   A3 = -ym1 + 3 * y0 - 3 * y1 + y2
   h2 = A2 + ((A3 * m) >>> 8)
   h1 = A1 + ((h2 * m) >>> 8)
   h0 = A0 + ((h1 * m) >>> 8)
   out = (h0 + 1) >>> 1, saturated to [-512, 511]

Here ``>>>`` is an arithmetic shift (floor division). No multiplier wider
than 8x8 is evaluated in one pipeline stage, and wider products are split
into 8-bit slices over several stages.

Frames
------

Producing steps are counted in frames of 4096, which is 16,384 output
samples. The first producing step after a start begins frame 0 of that start
and is marked by ``smp_first``. Each frame starts with one set of Doppler
values, and the ramp acts within the frame. At each frame start, with the
step delta_0 and the ramp rho of that moment, the resampler checks the last
step of the frame. If delta_0 + 4095 rho < 0 or delta_0 + 4095 rho >= 2^46,
ramp_eff is 0 for the whole frame and ``RAMP_LIMIT`` is set. Otherwise
ramp_eff = rho. Without a new set, delta and rho carry on into the next
frame. The step carried over, delta_0 + 4096 ramp_eff, takes one ramp step
more than the frame checked and can leave the range. It is then held at the
nearest end of the range, 0 or 2^46 - 1.

Frame advance
-------------

Each producing step advances w + p by 4 + 4 delta, and delta grows by
ramp_eff after each step. Summed over the 4096 steps of frame F, which
starts at w_F and p_F, the first output of frame F + 1 lies at::

   w_(F+1) + p_(F+1) = w_F + p_F + 16384
                       + 4 * (4096 * delta_0 + 8386560 * ramp_eff)

with 8386560 = 4095 x 4096 / 2, in units of 2^-56 and without rounding. The
resampler computes s = w_(F+1) during frame F, pipelined over its 4096
cycles. It hands s to the NCO as the switch sample only if a new set is to
be applied at frame F + 1. Counting 16,384 inputs at the NCO instead would
drift by up to 16 samples a frame, because a frame consumes
16,384 (1 + delta) inputs.

Doppler commits
---------------

The Doppler set is the NCO frequency and ramp, the resampler step and ramp,
and the bin offset. Software writes the shadow registers and then
``COMMIT``, which copies the shadow set into a committed set at once and
sets ``COMMIT_PENDING``. ``axi_regs`` holds the committed set stable while
it is pending and signals each commit to the core by a toggle. The
``resampler`` owns the core side.

The closing point of frame F is its producing step 4032, 64 steps before the
frame ends. A commit that the core has seen before the closing point of
frame F applies at frame F + 1, in all three places together:

* the NCO switches at sample s = w_(F+1),
* the resampler loads delta = ``RS_STEP`` << 14 and rho = ``RS_RAMP`` at the
  start of F + 1,
* the record of frame F + 1 carries the new ``BIN_OFFSET``.

A commit seen after the closing point waits for the next closing point and
applies at frame F + 2. The 64 steps between the closing point and the end
of the frame leave time for the NCO, which processes sample s well before
the resampler's first output of F + 1 uses it. ``COMMIT_PENDING`` clears
when the frame that the set applies to starts, and the core tells
``axi_regs`` by toggling back.

Starts as frame boundaries
--------------------------

Each start of the stream is a frame boundary. At a start any pending set is
applied at once to the NCO, the resampler and the bin offset, pending
clears, and a switch sample planned for the NCO is discarded. A commit made
while the lanes are down therefore stays pending until the next start.
After ``rst_n`` the active set is all zero until the first commit applies.

Frame records
-------------

When the last output of a frame has been sent on the ``smp_`` port, the
frame is whole and the resampler pushes a record {bin_offset[13:0],
int_start} into the frame queue (``fq_push``, ``fq_offset``,
``fq_int_start``). A frame cut short by a stop (a relink or an alignment
error) pushes nothing. The integration start comes from a 24-bit down
counter R, which ``rst_n`` sets to 0. At each push int_start = (R == 0), and
then R is loaded with ``INT_LENGTH`` - 1 if int_start is set (an
``INT_LENGTH`` of 0 counts as 1), else decremented. ``INT_LENGTH`` is read at
the push of each int_start record, so a new length takes effect at the next
integration. ``smp_data``, ``smp_valid`` and ``smp_first`` are registered at
the port.

Accumulation
============

Frame queue
-----------

The frame queue holds four records. The resampler pushes one per whole
frame, and each ``bin_valid`` with ``bin_first`` pops the oldest. A
``bin_first`` that finds the queue empty sets ``QUEUE_ERR``, and that
spectrum is not accumulated (its bins up to the next ``bin_first`` are
ignored). A push into a full queue sets ``QUEUE_ERR`` and the record is
lost. Bins before the first ``bin_first`` after reset are ignored, and
``rst_n`` empties the queue.

Channel mapping
---------------

A spectrum with record {off, int_start} arrives as 4096 cycles of four bins.
In cycle t, counted in ``bin_valid`` cycles from ``bin_first`` (0 to 4095),
bin b = 4t + j is in lane j. The detector forms
power = I x I + Q x Q, 16 bits unsigned (at most 2 x 128^2 = 32,768). The
crossbar maps the power to::

   channel c = (b + off) mod 16384
   bank      = c mod 8
   address   = c div 8          (11 bits)

Four consecutive channels fall in four different banks, and the next cycle's
four fall in the other four. Within a spectrum each bank is therefore hit at
most every other cycle.

Bank timing
-----------

A bank reads a channel in cycle T and adds and writes it in cycle T + 1. The
SRAM output is registered inside the macro and feeds the adder directly,
with the write buffer bypass in between. The macro has no write mask, and a
cycle with ``ce_in`` and ``we_in`` writes ``wd_in``. The project uses its
own model of the macro with the same pins, because the kit's behavioural
model ORs writes into the old word.

Write buffer and bypass
-----------------------

When the offset changes at a spectrum boundary, a bank can be read in two
consecutive cycles, the last cycle of one spectrum and the first of the
next. The write that belongs to the first read would then fall on the second
read's cycle. That write goes into the bank's one-entry write buffer
instead. The buffer is written to the SRAM in the first cycle with neither a
read nor a write of that bank. Until then it serves any read of its address
by bypass, and a write of a newer sum to its address replaces the entry,
which is then dropped. The same bypass covers a read of the address whose
sum is being added in that cycle, so each read sees all earlier writes and
the sums do not depend on the offsets' timing. Each channel is read and
written once in each spectrum, so the entry is dropped within the next
spectrum at the latest, and one entry is enough even when the bins arrive
without gaps.

Integrations and readout
------------------------

A spectrum whose record has int_start set begins an integration. Each
channel is then written with its power alone. If the banks hold sums, the
old sum of each channel is read out on the ``spec_`` port in the same pass,
one cycle per bin cycle and four sums a cycle. Sum j of readout cycle t is
channel (4t + j + off) mod 16384, ``spec_channel`` is (4t + off) mod 16384,
and ``spec_first`` marks t = 0. The banks hold sums from the end of the first
int_start spectrum after reset, so the first integration after reset sends
nothing out. Any other spectrum adds its power to the sum.

Sums are 39 bits, modulo 2^39. An integration of the longest length (2^24 -
1 spectra) of the largest power (2^15) stays below 2^39. The modulo
therefore does not act on valid data.

Throughput and latency
======================

Throughput
----------

Four samples arrive per core cycle. Each producing step consumes
4 (1 + delta) of them on average, so a fraction 1 / (1 + delta) of the cycles
produce and the remainder slip. At the largest step, delta just below
2^-10::

   samples per cycle = 4 / (1 + 2^-10) = 4096 / 1025 = 3.9961

At 1.125 GHz this is just under 4.5 GS/s complex. The bin side takes four
bins per cycle and has no stall. Apart from the slips there is no stall, and
a frame takes 4096 cycles plus its slips, at most about 4 of them.

Latency
-------

Latency runs from the capture edge of the slowest lane's marker word to the
``smp_first`` cycle of frame 0, in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - lane write
     - 4
   * - write-pointer synchronizer
     - 3
   * - hunt and start
     - 2
   * - read
     - 2
   * - gearing
     - 1
   * - NCO and mixer
     - 6
   * - resampler
     - 12
   * - output register
     - 1
   * - total
     - 31

The limit is 40 cycles, which leaves 9 cycles of margin. Because each start
restarts the NCO and resampler phases at the marker, the latency is the same
after each reset and relink, within the one cycle that the lane clock's
phase against ``core_clk`` can move the write-pointer synchronizer.

Reset
=====

Sources and domains
-------------------

``rst_n`` is the only reset input. It asserts all domains at once, the
core, ``cfg_clk`` and all four lane domains. Each domain's ``reset_sync``
releases it on two edges of its own clock. All other flops take a
synchronous reset from their domain's synchronized reset, so that all of
them can be scan flops.

The divider ``clock_div2`` is held by a core reset that is synchronized on
assertion as well as on release, by two core flops. The divider therefore
stops on a core edge, after a whole high phase, and ``cfg_clk`` and
``cfg_clk_out`` stay low during reset with no runt pulse. The two-flop
delay leaves one ``cfg_clk`` rising edge inside the reset, which clears the
``cfg_clk`` domain before its clock stops. After release the divider
restarts on the third core edge.

Handshake outputs are ANDed with their domain's synchronized reset, which
asserts at once. The AXI ready and response valid outputs follow the
``cfg_clk`` domain, and ``smp_valid``, ``smp_first``, ``spec_valid`` and
``spec_first`` follow the core domain. No port accepts or offers a transfer
while the logic behind it is in reset.

Lane reset
----------

Lane N is in reset while any of these holds:

* the core domain is in reset,
* ``laneN_up``, after its synchronizer, is low,
* ``CTRL.LANE_RESET[N]`` is 1,
* the settle counter runs, for 1024 core cycles after the synchronized
  ``laneN_up`` rises.

A request flop in the core domain collects the sources. It asserts the reset
of ``lane_read`` at once and asserts the ``lane_clkN`` domain's
``reset_sync`` asynchronously. That domain's synchronized reset returns to
the core through a ``sync_cell`` as the acknowledge. The request falls only
when the source has gone and the acknowledge has been seen. ``lane_read`` is
released at that point and ``lane_write`` two ``lane_clkN`` edges later. Both
halves of the buffer are thus in reset together for each source, and no
pointer of one half survives a reset of the other.

Reset of one domain alone
-------------------------

The core and ``cfg_clk`` domains are only ever reset together, by ``rst_n``.
A lane domain can be reset alone, by its own ``laneN_up``, its
``LANE_RESET`` bit or its settle counter. Such a reset clears both halves of
that lane's buffer and the lane's own overflow flag (the ``OVERFLOW``
status bit stays set until software clears it). It stops the stream, so
``LOCKED`` falls, and the frame in progress is cut and pushes no record. The
registers, the shadow, committed and active sets, a pending commit, the
integration counter, the frame queue and the banks keep their state, and
spectra of frames already queued are still accumulated. While any lane is in
reset the readers of the others do not hunt. They discard their words, so
their buffers do not fill. When all four lanes are out of reset the hunt
resumes, and the next start is a frame boundary with the usual latency.

Minimum lengths
---------------

``rst_n`` must be low for at least 4 core periods (3.6 ns). That is one
``lane_clk`` period, so each clock of the block has a rising edge while
``rst_n`` is low. The lane write halves are cleared by ``rst_n`` itself
before the lane reset handshake takes over, and the divider hold samples the
reset on at least three core edges. The ``cfg_clk`` edge that clears the
``cfg_clk`` domain therefore falls inside the reset. The pipelines take the
synchronous reset that their ``reset_sync`` holds for two edges after
release, and so need no more.

``laneN_up`` must be low for at least 4 core periods. Its synchronizer then
samples it low on at least three edges, so the synchronized level falls for
at least two cycles even if the first and last samples resolve high. That
restarts the settle counter and sets the request flop.

A ``LANE_RESET`` bit needs no minimum. Any write of 1 gives a whole lane
reset, because the request flop holds until the acknowledge has come back.

Scan
====

The scan ports ``test_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]`` stand in the RTL, with ``scan_in`` unused and
``scan_out`` tied low. Sixteen chains are stitched after placement, one for
each lane domain, one for ``cfg_clk`` and eleven for ``core_clk``. No chain
mixes domains and none ends on the first stage of a synchronizer. In shift
mode the clock multiplexers give all domains ``core_clk`` at 200 MHz, and
the clock gates are enabled by ``scan_en``.

Floorplan
=========

Outline
-------

The outline is three times as tall as it is wide, with a starting
utilization of 53% (standard cells and macros over the core area). About
7,600 um2 of cells after scan and eight macros of 20.33 x 166.6 um
(27,100 um2) need::

   core area = (7,600 + 27,100) / 0.53  = 65,470 um2
   width     = sqrt(65,470 / 3)         = 148 um
   height    = 3 x 148                  = 443 um

The mean cell area is about 0.15 um2 (7,600 um2 over 50,000 cells), which
the strip loads below use.

Macro array
-----------

The eight macros stand in two rows of four columns against the east edge,
about 15 um below the north edge. Their signal pins lie on one long side on
M4, and the columns face each other in pairs, so that two vertical channels
of about 14 um each carry the pipelines of four banks. A horizontal channel
of about 14 um between the rows carries the bin input register, the detector
and the crossbar root. The array measures::

   width  = 4 x 20.33 + 2 x 14   = 109.3 um
   height = 2 x 166.6 + 14       = 347.2 um

The crossbar root in the middle channel is then within about 175 um
(166.6 um plus half the channel) of the far end of each bank.

A vertical channel carries, at its busiest height, the transport to two
banks (16 bits of power, 11 of address and a few controls, about 30 nets
each) and the 39-bit readout of four banks toward the north strip, about 220
nets. Its 14 um offer about 388 vertical tracks on M3, 291 on M5 and 218 on
M7, so the channel uses about a quarter of its tracks and the bank pipelines
(about 2,400 cells, about 370 um2) fit beside the 92 signal pins of each
macro. Since the macros block only M1 to M4, M5 to M7 can also cross them.
The horizontal channel holds the detector and the crossbar root, at most
about 3,000 cells or 460 um2, in 109 x 14 um, about 30% of its area.

Strips and pins
---------------

The width left west of the array is 148 - 109.3 = 38.7 um, of which about
35 um is the west strip once the space kept clear at the macro edge is set
aside. The strip holds the four lane write halves next to their pin groups,
which are spread about 80 um apart along the west edge with lane 0 lowest.
The lane read halves, their synchronizers and the deskew point sit at the
middle of the strip, so the outer lanes' Gray buses run about 120 um and the
inner ones about 40 um. The strip's 9,000 cells take only about 11% of it.

The band below the array is 443 - 15 - 347.2 = 80.8 um tall across the full
width. The NCO, mixer and resampler run south from the deskew point into
this band and end at the ``smp_`` pins on the east edge. The AXI slave,
registers, clock divider and reset controller sit along the south edge.
About 32,000 cells (4,900 um2) fill the band's 11,960 um2 to about 41%.

The spectrum output stage runs along the 15 um north strip, under the
``spec_`` pins. The ``bin_`` pins and ``core_clk`` sit on the east edge at
the horizontal channel, whose 14 um of edge give about 290 M4 tracks for 67
pins.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - west
     - ``lane_clkN``, ``laneN_data``, ``laneN_valid``, ``laneN_marker``,
       ``laneN_up``, in four groups, lane 0 lowest
   * - east
     - ``bin_`` and ``core_clk`` at the horizontal channel, ``smp_`` at the
       south band
   * - north
     - ``spec_``
   * - south
     - ``axi_``, ``irq``, ``cfg_clk_out``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``

Power grid and routing layers
-----------------------------

The grid has followpin rails on M1 and M2, straps on M5 and M6, and straps
on M8 and M9. The M9 straps are the block's supply pins. The M4 supply pins
of each macro are crossed by M5 straps. Signals route on M1 to M7, and M8
and M9 carry only the grid.

Timing budgets
==============

The setup uncertainty is 26.7 ps on ``core_clk``, 53.3 ps on ``cfg_clk``,
106.7 ps on the lane clocks and 150 ps in shift, each 3% of its period. Port
budgets count from the mean clock arrival at the port registers, which must
lie within the port-skew bound of that mean. Two interfaces differ. The
lanes count from the lane clock at its pin, because the PHY launches on it.
AXI counts from ``cfg_clk_out`` at its pin, because the master is clocked by
it, and the ``cfg_clk`` registers are balanced to ``cfg_clk_out``. The
outside delays are those of the statement of work, Floorplan and
interfaces.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget inside the block
   * - ``core_clk`` register to register
     - 888.9 - 26.7 = 862 ps, before the 5% OCV derate
   * - SRAM read, add, bypass, write
     - about 560 ps of 888.9 ps: 218 ps clock to output plus 10% derate,
       the 39-bit add, the bypass multiplexer and the setup of ``wd_in``
       (an estimate, because the SRAM model is typical only)
   * - ``smp_`` out, ``bin_`` in
     - 888.9 - 320 - 26.7 = 542 ps, registers at the pins
   * - ``spec_`` out
     - 888.9 - 440 - 26.7 = 422 ps
   * - AXI and ``irq``
     - 1777.8 - 980 - 53.3 = 744 ps, from ``cfg_clk_out`` at its pin
   * - lane inputs, setup
     - 3555.6 - 1400 - 106.7 = 2049 ps, from ``lane_clkN`` at its pin
   * - lane inputs, hold
     - the input path must be longer than the lane tree's insertion less
       the 200 ps that the data stays valid after the next edge
   * - scan ports in shift
     - 5000 - 1000 - 150 = 3850 ps
   * - Gray pointer, launch flop to first synchronizer flop
     - 400 ps by ``set_max_delay -ignore_clock_latency``, all bits within
       150 ps of each other

Targets
=======

These are the targets of the statement of work, Targets. They are measured
on the routed block.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Limit
   * - clock insertion, ``core_clk`` and each ``lane_clkN``
     - 350 ps
   * - clock insertion, ``cfg_clk``
     - 420 ps
   * - clock skew, every domain
     - 80 ps
   * - Gray pointer bus, launch flop to first synchronizer flop
     - 400 ps
   * - Gray pointer bus, spread between its bits
     - 150 ps
   * - latency, slowest lane marker to matching samples
     - 40 core cycles, the same within one cycle across resets and relinks
   * - SLVT cells
     - 28% of cells
   * - static IR drop, each rail
     - 3% of the supply, with each SRAM counted at 3 mW
