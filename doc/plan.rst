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
       storage with a core register after it, marker hunt, ready and drop
       limits
     - 600 each
   * - ``deskew``
     - ``core_clk``
     - reader states, start of the four readers, gearing of four lanes
       into one group of four samples a cycle, marker check and stops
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
is 12 by default and in the delivered block, and legal from 6 to 12. Each
step of D moves about 700 cells,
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
a level or a toggle, and a toggle changes at most once between two
``cfg_clk`` edges, since two changes there would cancel.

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
``laneN_marker`` on ``lane_clkN``. Only the valid flop of this input
register is reset. A registered valid word is written into the next slot of
D words of 65 bits (64 data bits and the marker). Each word register has its
own ``clock_gate``, enabled by a write to that word, with ``scan_en`` as
test enable. The write enable is gated by the lane's reset, so no word is
written while the lane is in reset.

The write side counts the buffer as full when (write pointer - synchronized
read pointer) mod 2D >= D. A valid word that arrives while the buffer is
full is dropped and sets the lane's overflow flag, which stays set until the
lane's next reset.

The write side keeps binary and Gray write pointers and synchronizes the
read pointer with a ``sync_cell`` on ``lane_clkN``. ``lane_read``
synchronizes the write pointer with a ``sync_cell`` on ``core_clk``. The
read multiplexer sits at the storage and is followed by a core register,
which is loaded only while the buffer is not empty. The storage words cross
to ``core_clk`` without a synchronizer, because a word is read only after
its pointer has passed the write-pointer synchronizer.

Pointer code
------------

Each pointer is a binary count b that runs from OFF to OFF + 2D - 1 and then
wraps to OFF. It has n bits, with n = 4 for D <= 8 and n = 5 for D = 9 to
12, and OFF = 2^(n-1) - D, so the 2D values lie in the middle of the n-bit
range. A separate count modulo D selects the slot. The pointer crosses
between the clocks in the code::

   g = (b ^ (b >> 1)) ^ (OFF ^ (OFF >> 1))

The reflected Gray code is symmetric about the middle of its range, so
exactly one bit of g changes on each step, the wrap included, for odd D as
well as even. The constant term makes g = 0 at b = OFF. The Gray registers
and the synchronizers therefore reset to 0, while b resets to OFF. At
D = 8, n = 4 and OFF = 0.

Crossing times
--------------

The read side computes its fill, (write pointer - read pointer) mod 2D, from
the second synchronizer flop. A word counts in that fill from the second
core edge after its write. The write side sees a read from the third
``lane_clkN`` edge after it, which is the first edge at which a word can
take the freed slot.

These counts hold while rho, the write-pointer crossing plus the
read-pointer crossing of one lane, is below one core period T (888.9 ps).
Each crossing runs from the launch edge to the setup of the first
synchronizer flop, and rho includes the difference of clock arrival between
the lane and the core trees. The start and drop rules below are derived
from rho < T, and the timing budgets hold each Gray bus to a share of it.

Reader states
-------------

The deskew runs all four readers in one of three states.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - State
     - Readers
     - When
   * - FLUSH
     - each reader discards one word a cycle while its buffer is not empty
     - while any lane is in reset, and for one cycle after the last lane
       leaves reset
   * - HUNT
     - each reader discards words until a marker word is at its head, holds
       that word, and drops it (reads it and hunts on) when its fill
       reaches D - 2
     - from the end of FLUSH, and from any stop other than a lane reset,
       until a start
   * - RUN
     - one word a cycle, lane 0, 1, 2, 3, 0 and so on
     - from the cycle after a start until a stop

A holding reader of lane N is ready when::

   2 <= f <= D - 3   and   (f <= D - 4  or  a <= 4 - N)

where f is the fill that it sees and a is the age of that fill, the number
of core cycles since the visible fill last rose (0 in the cycle in which it
rises, saturating at 3).

Start
-----

The start is decided in a cycle t in which the deskew is in HUNT, all four
readers are ready, no lane is in reset and no synchronized overflow flag
rises. The decision is combinational. Lane 0 is read in cycle t, lane j in
cycle t + j, lane 0 again in t + 4, and so on, one word a cycle, and RUN
holds from cycle t + 1. A word read in cycle u appears on the internal
stream (``grp_valid``, ``grp_start``, ``grp_data``) in cycle u + 2 as one
group of four samples. ``LOCKED`` is high while the deskew is in RUN.

Lane 0's marker word is group 0 (samples 0 to 3) and carries ``grp_start``,
lane 1's marker word is group 1 (samples 4 to 7), and so on. Counting a
lane's marker word as its word 0, word k of lane N is group 4k + N. Groups
then follow one every cycle until the stream stops.

Start and drop limits
---------------------

A start must not let a lane overflow before its first read reaches the
write side. Let the newest word that lane N's reader sees be written at the
lane edge W, and let the reader see the fill f with age c in the decision
cycle. The read of lane N, at the end of cycle t + N, comes at most
(3 + N + c)T plus the write-pointer crossing after W, and reaches the first
synchronizer flop of the write side after the read-pointer crossing. The
lane writes one word every 4T, and the (D - f + 1)th word after W finds the
buffer full unless that flop has taken the read by the lane edge
4(D - 1 - f)T after W. The start is therefore safe if::

   (3 + N + c) T + rho <= 4 (D - 1 - f) T

With rho < T this holds whenever N + c <= 4 (D - f) - 8. A fill of D - 4 or
less is therefore safe for every lane and age. At f = D - 3 the bound is
N + c <= 4, which lanes 0 and 1 always meet, and which needs c <= 2 on
lane 2 and c <= 1 on lane 3. That is the age condition of the ready rule.

A marker drop is a read by the holding reader itself, with N = 0. A reader
may hold its marker for one more cycle only if both states that can follow,
the same fill one cycle older and one more word with age 0, still allow a
safe drop. At f = D - 3 both do, and at f = D - 2 the second does not, so
the marker is dropped in the cycle in which the fill reaches D - 2.

Tolerated skew
--------------

Lane skew is the time between the earliest and the latest marker capture
edge at the lane input registers, so it includes the phases of the lane
clocks. The tolerated skew is S = D - 5 lane periods, 7 lane periods
(28 core cycles) at the delivered D = 12.

A start needs the latest lane's marker word and the word after it. That
word is captured one lane period after the marker, written one lane period
later, and seen after two more core edges, so the latest lane becomes ready
about 10 core cycles after its marker capture edge. By then a lane whose
marker was captured S lane periods earlier holds its marker and at most
S + 1 further words. That fill, S + 2, must not exceed D - 3, which gives
D = S + 5.

With a larger skew the early lanes drop their markers at D - 2 = S + 3 and
hunt for the next ones, and no lane overflows, given rho < T. The stream
starts once the skew is back within S.

Marker check and stops
----------------------

While the stream runs, each word read from lanes 1 to 3 is compared with
lane 0's word of the same rotation, and their marker bits must be equal. A
word whose marker bit differs is found in the cycle after its read, and is
not sent.

A stop occurs in a cycle u of RUN when any of these holds:

* a lane is in reset,
* a lane's synchronized overflow flag rises,
* a read finds its buffer empty,
* a word's marker bit differs from lane 0's.

A stop in cycle u also discards the group read in cycle u - 1, and no group
is sent after it. A lane reset sends the deskew to FLUSH from any state,
and every other stop sends it to HUNT. A stop does not discard a marker
that a reader already holds.

``ALIGN_ERR`` is set by an empty read or a differing marker bit in RUN,
except in a cycle in which a lane is in reset. ``OVERFLOW`` is set when a
lane's synchronized overflow flag rises, which happens at most once per lane
between two resets of that lane. In release 1.4 the same event of lane N also
sets ``LANE_OVERFLOW`` bit N (*Quetzal-DTS ports and registers*, Registers).
A rising flag in HUNT blocks the start in that cycle.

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

The resampler passes s as ``nco_switch_sample``, which is s mod 2^16. The
NCO compares bits [15:2] with its group count, which counts groups from 0 at
the start modulo 2^14, and bits [1:0] give js.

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
as ``smp_data``. The NCO and mixer pipeline is 7 cycles.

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
samples, and numbered from 0 within each frame. The first producing step
after a start begins frame 0 of that start and is marked by ``smp_first``.
Each frame starts with one set of Doppler values, and the ramp acts within
the frame.

At each frame start, with the step delta_0 and the ramp rho of the active
set, the resampler checks the last step of the frame. If
delta_0 + 4095 rho < 0 or delta_0 + 4095 rho >= 2^46, ramp_eff is 0 for the
whole frame and ``RAMP_LIMIT`` is set. Otherwise ramp_eff = rho.

The step of frame F + 1 is either the new set's ``RS_STEP`` << 14, when a
set applies at F + 1, or the carried step delta_0 + 4096 ramp_eff of frame
F. The carried step takes one ramp step more than the frame checked and can
leave the range, and it is then held at the nearest end, 0 or 2^46 - 1. The
step is loaded after the last producing step of frame F, so the slip steps
between the two frames and the first step of frame F + 1 all use it.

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
and the bin offset. Software commits a set through ``COMMIT``
(*Quetzal-DTS ports and registers*, AXI4-Lite behaviour), and ``axi_regs``
signals each commit to the core by toggling ``commit_toggle``. The committed
values must stay stable from the toggle until the apply has come back to
the register side. The ``resampler`` owns the core side.

The toggle passes three core flops, and a commit counts as seen by the core
three cycles after the toggle. The closing point of frame F is its
producing step 4032, 64 steps before the frame ends. A commit seen no later
than the cycle of that step applies at frame F + 1, and a commit seen later
applies at frame F + 2. It applies in all three places together:

* the NCO switches at sample s = w_(F+1),
* the resampler loads delta = ``RS_STEP`` << 14 and rho = ``RS_RAMP`` for
  the steps after the last step of frame F,
* the record of frame F + 1 carries the new ``BIN_OFFSET``.

The 64 steps between the closing point and the end of the frame leave time
for the NCO, which processes sample s well before the resampler's first
output of F + 1 uses it.

At the ports, a ``COMMIT`` accepted 20 or more core cycles before the
``smp_`` cycle of producing step 4032 of frame F (the frame's 4,033rd output
cycle) applies at F + 1, and one accepted later applies at F + 2.

The active set, the offset of the frame, ``apply_toggle`` and
``ramp_limit_toggle`` change two cycles after the cycle of the frame's first
producing step. ``apply_toggle`` tells the register side that the set has
applied, and ``COMMIT_PENDING`` clears when the register side sees it.

Starts as frame boundaries
--------------------------

Each start of the stream is a frame boundary. At a start a set that has been
seen and not yet applied is applied at once to the NCO, the resampler and the
bin offset, and ``apply_toggle`` changes one cycle after ``grp_start``. A
switch sample planned for the NCO is discarded. A commit made while the
lanes are down therefore waits for the next start. After ``rst_n`` the
active set is all zero until the first commit applies.

Frame records
-------------

A frame is whole when its last producing step has been taken. Its last
output then reaches the ``smp_`` port, and ``fq_push`` is a one-cycle pulse
in that cycle, with the record {bin_offset[13:0], int_start} on
``fq_offset`` and ``fq_int_start``. ``FRAME_COUNT`` increments in the same
cycle.

The integration start comes from a 24-bit down counter R, which ``rst_n``
sets to 0. At each push int_start = (R == 0), and then R is loaded with
``INT_LENGTH`` - 1 if int_start is set (an ``INT_LENGTH`` of 0 counts as 1),
else decremented. ``INT_LENGTH`` is sampled in the cycle before the push, so
a new length takes effect at the next integration. R and ``FRAME_COUNT``
advance on every whole frame, including one whose record a full queue drops.

Stops
-----

When the stream stops, the outputs of the steps already taken still drain
to the ``smp_`` port, for up to 15 cycles. A frame whose last step was taken
before the stop is whole and gets its record, and a frame cut short gets
none. ``grp_valid`` without a start is ignored, and a start while the
resampler runs is a new start.

Accumulation
============

Spectra and the frame queue
---------------------------

``bin_data``, ``bin_valid`` and ``bin_first`` are registered at the port,
and all cycle counts below start from the cycle in which a signal is at the
port. ``bin_first`` with ``bin_valid`` low is ignored. The port register
takes ``bin_first`` at the end of its cycle at the port, and the queue pops
its oldest record at the end of the next cycle to begin the spectrum. A
record pushed no later than the cycle in which ``bin_first`` is at the port
therefore serves that spectrum. A spectrum is 4096 ``bin_valid``
cycles, and later bins are ignored until the next ``bin_first``. Bins before
the first ``bin_first`` after reset are ignored, and ``rst_n`` empties the
queue. ``SPECTRUM_COUNT`` counts each ``bin_first`` that pops a record.

The frame queue holds four records. A pop frees its slot for a push in the
same cycle. A ``bin_first`` whose pop finds the queue empty sets
``QUEUE_ERR``, and that spectrum is not accumulated (its bins up to the next
``bin_first`` are ignored). This holds even if a record is pushed in the
cycle of the pop, and that record stays in the queue. A push into a full
queue without a pop sets ``QUEUE_ERR`` and the record is lost. Every error
sets the bit, including each error of a run in consecutive core cycles that
follows a clear of the bit. The frame queue sends errors to ``QUEUE_ERR`` as
events at most every other core cycle, so that none is lost to the half-rate
clock, and an error in the cycle after an event goes with the next one.

A ``bin_first`` inside a spectrum breaks the FFT's contract (*Quetzal-DTS
integration notes*, FFT). It pops a record and starts a new spectrum, and
the bins already taken stay in the sums. A write held in a bank's write
buffer can then be lost.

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

Bin pipeline
------------

A bin cycle passes these eight registers, so its read-out leaves on
``spec_`` 8 cycles after the bin cycle is at the port, and ``spec_first``
comes 8 cycles after ``bin_first``:

#. port register,
#. squares,
#. power and channel,
#. crossbar transport register,
#. bank command register at the macro pins,
#. macro read,
#. add and write, and the old sum,
#. ``spec_`` output register.

A bank reads a channel in one cycle and adds and writes it in the next. The
SRAM output is registered inside the macro and feeds the adder directly,
with the write buffer select in between. The macro has no write mask, and a
cycle with ``ce_in`` and ``we_in`` writes ``wd_in``. The project uses its
own model of the macro with the same pins, because the kit's behavioural
model ORs writes into the old word.

Write buffer and bypass
-----------------------

When the offset changes at a spectrum boundary, a bank can be read in two
consecutive cycles, the last cycle of one spectrum and the first of the
next. The write that belongs to the first read would then fall on the second
read's cycle, and it goes into the bank's one-entry write buffer instead.
The entry is written to the SRAM in the first cycle with neither a read nor
a write of that bank (a drain). A write of the buffered address, direct or
by a drain, drops the entry. A read of the buffered address is served from
the entry by bypass, and that includes the same channel read in two
consecutive cycles (the offset decreasing by 1 to 7), which is served from
the entry written in that cycle. Each read therefore sees all earlier
writes, and the sums do not depend on the offsets' timing.

One entry is enough while spectra are whole. A deferred entry's channel is
read again within the next spectrum at some t <= 4094. The bank is read at
t = 0 of that spectrum and so only at even t, which makes t = 4095
impossible. The write-back of that read drops the entry before the next
boundary.

Integrations and readout
------------------------

A spectrum whose record has int_start set begins an integration. Each
channel is then written with its power alone. If the banks hold sums, the
old sum of each channel is read out on the ``spec_`` port in the same pass,
one cycle per bin cycle and four sums a cycle. Sum j of readout cycle t is
channel (4t + j + off) mod 16384, ``spec_channel`` is (4t + off) mod 16384,
and ``spec_first`` marks t = 0. An idle bin cycle inside the spectrum gives
an idle ``spec_`` cycle. The banks hold sums from the cycle in which the
4096th bin cycle of an int_start spectrum is taken, so the first integration
after reset sends nothing out. Any other spectrum adds its power to the sum.

Sums are 39 bits, modulo 2^39. An integration of the longest length (2^24 -
1 spectra) of the largest power (2^15) stays below 2^39. The modulo
therefore does not act on valid data.

Throughput and latency
======================

Throughput
----------

Four samples arrive per core cycle. Each producing step consumes
4 (1 + delta) of them on average, so a fraction 1 / (1 + delta) of the
cycles produce and the remainder slip. The largest step, ``RS_STEP`` =
0xFFFFFFFF, gives delta = 2^-10 - 2^-42 and a bound of::

   samples per cycle = 4 / (1 + delta) = 3.996098

At this step the recurrence slips first at step 768 and then every 1025
cycles. The reference model gives 3.996094 samples a cycle over 2^18 steps,
and the testbench's workload run measured 3.9961 with no stall cycle. At
1.125 GHz this is just under 4.5 GS/s complex. The bin side takes four bins
per cycle and has no stall. Apart from the slips there is no stall, and a
frame takes 4096 cycles plus its slips, at most about 4 of them.

Latency
-------

Latency runs from the capture edge of the slowest lane's marker word to the
``smp_first`` cycle of frame 0, in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - capture of the word after the marker (the start margin)
     - 4
   * - write of that word
     - 4
   * - write-pointer synchronizer
     - 2
   * - start and read
     - 1
   * - group register
     - 1
   * - lane part, to ``grp_start``
     - 12
   * - NCO and mixer
     - 7
   * - resampler
     - 8
   * - output register
     - 1
   * - ``grp_start`` to ``smp_first``
     - 16
   * - total
     - 28

Over the phases of the lane clocks against ``core_clk`` the total lies
between 27 and 28 cycles, against the limit of 40. Because each start
restarts the NCO and resampler phases at the marker, the latency is the same
after each reset and relink within that one cycle. Every testbench run that
starts the stream measured 28 cycles with a spread of 0 (*Quetzal-DTS
verification plan*, Results).

Reset
=====

Sources and domains
-------------------

``rst_n`` is the only reset input. It asserts the synchronized resets of the
core, the ``cfg_clk`` domain and all four lane domains at once. Each
domain's ``reset_sync`` releases it on two edges of its own clock. Flops that
need a reset take a synchronous reset from their domain's synchronized
reset, so that all of them can be scan flops. The data path flops (lane
input data, buffer words, groups, the NCO and resampler pipelines, bins and
sums) have no reset.

The divider ``clock_div2`` is held by two core flops fed from the core
reset, so the hold is synchronized on assertion as well as on release. The
divider therefore stops on a core edge after a whole high phase, and
``cfg_clk`` and ``cfg_clk_out`` stay low during reset with no runt pulse.
The two-flop delay leaves exactly one full-width ``cfg_clk`` rising edge
while the ``cfg_clk`` reset is asserted, or none when ``rst_n`` falls again
before the third core edge after it rose, while the divider is still held.
The one edge clears the ``cfg_clk`` domain before its clock stops. Without
it the domain is still in reset from the earlier ``rst_n``.

Counting core edges from the change of ``rst_n``, the domains respond as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - After ``rst_n`` falls
     - After ``rst_n`` rises
   * - core synchronized reset
     - asserted at once, flops cleared at edge 1
     - released at edge 2
   * - divider hold
     - ``cfg_clk`` low from edge 3
     - released at edge 4, first ``cfg_clk`` rising edge at edge 5
   * - ``cfg_clk`` synchronized reset
     - asserted at once, flops cleared at the one ``cfg_clk`` edge
     - released at edge 7
   * - ``lane_read`` resets
     - asserted at once
     - released at about edge 1029, after the settle time
   * - ``lane_write`` resets
     - asserted at once
     - released two ``lane_clkN`` edges after ``lane_read``

Handshake outputs are ANDed with their domain's synchronized reset, which
asserts at once. The AXI ready and response valid outputs follow the
``cfg_clk`` domain, and ``smp_valid``, ``smp_first``, ``spec_valid`` and
``spec_first`` follow the core domain. No port accepts or offers a transfer
while the logic behind it is in reset. ``irq`` is ANDed with the ``cfg_clk``
domain's synchronized reset too, because ``cfg_clk`` stops during reset and
the ``irq`` register is cleared only by the first ``cfg_clk`` edges.

Lane reset
----------

Lane N is in reset while any of these holds:

* the core domain is in reset,
* ``laneN_up``, after its synchronizer, is low,
* ``CTRL.LANE_RESET[N]`` is 1,
* the settle counter runs, for 1024 core cycles after the synchronized
  ``laneN_up`` rises. The counter also restarts after ``rst_n``.

A request flop in the core domain collects the sources. The reset of
``lane_read`` is the request or the core reset. The request asserts the
``lane_clkN`` domain's ``reset_sync`` asynchronously, and that domain's
synchronized reset returns to the core through a ``sync_cell`` as the
acknowledge. The request falls only when the sources have gone and the
acknowledge has been seen. ``lane_read`` is released at that point and
``lane_write`` two ``lane_clkN`` edges later. Both halves of the buffer are
thus in reset together for each source, and no pointer of one half survives
a reset of the other.

The stream stops at most 8 core cycles after ``laneN_up`` falls at the pin,
and at most 10 after the acceptance of a write that sets ``LANE_RESET[N]``.
The steps already taken then drain as Stops describes. After ``laneN_up``
rises, the lane writes every word captured 1,035 or more core cycles later
(1,024 for the settle time and 11 for the synchronizer, the request and the
write half's release). After ``rst_n`` rises, it writes every word captured
1,037 or more core cycles later.

Reset of one domain alone
-------------------------

The core and ``cfg_clk`` domains are only ever reset together, by ``rst_n``.
A lane domain can be reset alone, by its own ``laneN_up``, its
``LANE_RESET`` bit or its settle counter. Such a reset clears both halves of
that lane's buffer and the lane's own overflow flag (the ``OVERFLOW``
status bit, and in release 1.4 the lane's ``LANE_OVERFLOW`` bit, stay set
until software clears them). It stops the stream (see
Marker check and stops), so ``LOCKED`` falls, and the resampler ends as
described in Stops. The registers, the shadow, committed and active sets, a
pending commit, the integration counter, the frame queue and the banks keep
their state, and spectra of frames already queued are still accumulated.
While any lane is in reset the deskew stays in FLUSH, so the buffers of the
other lanes do not fill. When all four lanes are out of reset the hunt
resumes, and the next start is a frame boundary with the usual latency.

Minimum lengths
---------------

``rst_n`` must be low for at least 4 core periods (3.6 ns). The logic needs
two core edges inside the reset, and the rest is margin.

``laneN_up`` must be low for at least 4 core periods. The synchronized level
then falls, which restarts the lane reset and the 1024-cycle settle time.

A ``LANE_RESET`` bit needs no minimum. Any write of 1 gives a whole lane
reset, because the request stays until the acknowledge has returned. That
takes at least 3 core cycles, and ``lane_write`` is held in reset for at
least two ``lane_clkN`` edges.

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
utilization of 53% (standard cells and macros over the core area). It is
derived from the netlist of the RTL freeze: 6,958.4 um2 of cells, 869.9 um2
more once the scan flops replace the plain ones, and eight macros of 20.33 x
166.6 um (27,095.8 um2)::

   core area = (6,958.4 + 869.9 + 27,095.8) / 0.53   = 65,894.5 um2
   width     = sqrt(65,894.5 / 3) = 148.206 um, as 343 x 0.432 um  = 148.176 um
   height    = 3 x 148.176 = 444.528 um, as 206 x 2.16 um         = 444.96 um
   die       = core and 2.16 um on each side   = 152.496 x 449.28 um

The width is a whole number of 0.432 um steps, where sites meet M5 tracks,
and the height a whole number of 2.16 um steps, where rows meet M4 tracks.
The die is 68,513.4 um2 and the core 65,932.4 um2.

The outline is the block's contract with the chip, so these figures are
fixed. A later netlist (an ECO, a synthesis setting) keeps them and changes
only the utilization inside the core. The floorplan check holds the placed
design to exactly this die and core, and reports the utilization of the
placed cells, taps included, and the macros: 53.8% at the freeze (run 013).
That utilization is held to at most 65%. At 65% the standard cells would be
1.9 times those of the frozen placement (8,378.9 um2), and the band below the
array, which holds 45% of them at 31% of its area in that placement, would
reach about 58%, near the placer's target density of 62%.

The strip loads below take a mean cell area of about 0.15 um2 (7,600 um2 of
planned cells over 50,000).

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
106.7 ps on the lane clocks and 150 ps in shift, each 3% of its period. Speed
grade 1200 runs ``core_clk`` at 833.3 ps, ``cfg_clk`` at 1666.7 ps and the
lane clocks at 3333.3 ps, with 25 ps, 50 ps and 100 ps of setup uncertainty.
Port budgets count from the mean clock arrival at the port registers, which
must lie within the port-skew bound of that mean. Two interfaces differ. The
lanes count from the lane clock at its pin, because the PHY launches on it.
AXI counts from ``cfg_clk_out`` at its pin, because the master is clocked by
it, and the ``cfg_clk`` registers are balanced to ``cfg_clk_out``. The
outside delays are those of the statement of work, Floorplan and
interfaces, and are the same in both speed grades.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Path
     - Budget inside the block, 1.125 GHz
     - Budget inside the block, speed grade 1200
   * - ``core_clk`` register to register
     - 888.9 - 26.7 = 862 ps, before the 5% OCV derate
     - 833.3 - 25 = 808 ps, before the 5% OCV derate
   * - SRAM read, add, bypass, write
     - about 560 ps of 888.9 ps: 218 ps clock to output plus 10% derate,
       the 39-bit add, the bypass multiplexer and the setup of ``wd_in``
       (an estimate, because the SRAM model is typical only)
     - the same path against 833.3 ps. On the routed layout it also holds
       the hold buffers of ``wd_in``, and it misses by 9 ps before the
       1200 round (an estimate, as at 1.125 GHz)
   * - ``smp_`` out, ``bin_`` in
     - 888.9 - 320 - 26.7 = 542 ps, registers at the pins
     - 833.3 - 320 - 25 = 488 ps
   * - ``spec_`` out
     - 888.9 - 440 - 26.7 = 422 ps
     - 833.3 - 440 - 25 = 368 ps
   * - AXI and ``irq``
     - 1777.8 - 980 - 53.3 = 744 ps, from ``cfg_clk_out`` at its pin
     - 1666.7 - 980 - 50 = 637 ps
   * - lane inputs, setup
     - 3555.6 - 1400 - 106.7 = 2049 ps, from ``lane_clkN`` at its pin
     - 3333.3 - 1400 - 100 = 1833 ps
   * - lane inputs, hold
     - the input path must be longer than the lane tree's insertion less
       the 200 ps that the data stays valid after the next edge
     - the same
   * - scan ports in shift
     - 5000 - 1000 - 150 = 3850 ps
     - the same, because shift is unchanged
   * - Gray pointers of one lane, launch flop to first synchronizer flop
     - the write-pointer and read-pointer crossings together, with the
       difference of clock arrival between the lane and core trees, below
       888.9 ps (rho < T, see Crossing times). Each bus is therefore held
       to 350 ps (2 x 350 + 2 x 80 < 888.9), tighter than the 400 ps of
       the targets, by ``set_max_delay -ignore_clock_latency``, with all its
       bits within 150 ps of each other.
     - below 833.3 ps. Two buses and two skews of 80 ps leave each bus
       (833.3 - 160) / 2 = 336.7 ps, and the constraints hold it to 330 ps
       (2 x 330 + 2 x 80 = 820)
   * - buffer words and other lane crossings
     - 888.9 ps by ``set_max_delay -ignore_clock_latency``, because a word
       is read only after its pointer has crossed
     - 833.3 ps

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

Planned size
============

The planned size of the block is the measured one, 43,903 cells after
synthesis at ``BUFFER_DEPTH`` 12 (43,911 with the eight SRAMs), against the
estimate of about 50,000. The table gives each unit's cells and registers from
a second synthesis of the same RTL, constraints and options that keeps every
module and optimises logic across the borders (``make unit-size``). Its sum
differs from the flat netlist by a few tens of cells. The estimates are those
of the table in Units, made at D = 8. Nothing is padded or cut to reach them.

.. include:: unit_size.rst

Five units fall far below their estimates, and the resampler lies above its
own.

* ``nco_mixer`` holds sixteen 8 x 8 products (four complex multiplies), a
  quarter-wave table of 256 entries of 8-bit values and the phase
  accumulators. Synthesis builds that in about 7,000 cells, where 12,000 were
  estimated.
* ``lane_write`` is mostly its D words of 65 bits, 780 of its 871 registers.
  The per-word clock gates need no enable multiplexer in front of the words,
  so the word registers carry almost no logic.
* ``deskew`` holds only control (the reader states, the start decision, the
  marker check and the gearing counter). The read multiplexers and the core
  registers of the lane words are counted in ``lane_read``.
* ``crossbar`` rotates four 16-bit powers onto eight banks with one
  multiplexer level a bank and its transport registers, about a third of the
  estimate.
* ``axi_regs`` decodes 13 registers from one address, with no FIFO on any
  AXI channel.
* ``resampler`` is 1,700 cells above its estimate. Its four Farrow taps are
  3,100 cells each, and the recurrence of the timing phase is split into
  carry-save adders (``split_adder``) to close in one cycle.

RTL freeze
==========

The RTL is frozen at commit ``bdab04c`` with ``BUFFER_DEPTH`` 12, the depth
that brings the block nearest its planned size. Synthesis gives 43,903 cells
(43,813 without buffers and ties), about 6,000 short of 50,000. At 53%
starting utilization and a 3:1 outline the die is 152.496 by 449.28 um
(68,513 um2) and the core 148.176 by 444.96 um (65,932 um2). A later RTL
change needs a reason from a report, a review or a failing test.
