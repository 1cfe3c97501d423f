=================================
Quetzal-DTS ports and registers
=================================

This is what the neighbours and software see of ``quetzal_dts``. The
function behind the ports is given in *Quetzal-DTS specification*.

Ports
=====

The budget is the outside delay that the neighbour may take, as an input or
output delay. It counts from the mean clock arrival at the port registers,
except where the table names a pin. Minimum delays are 0 unless given.
Inputs are driven by a BUFx4 and outputs carry 4 fF. In shift mode
all ports have 1.0 ns each way against ``core_clk`` at 200 MHz, and the
functional budgets below do not apply. N runs from 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 12 17 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - reset of all domains, active low
   * - ``lane_clkN``
     - in
     - 1
     -
     -
     - clock of lane N, 281.25 MHz
   * - ``laneN_data``
     - in
     - 64
     - ``lane_clkN``
     - 0.2 to 1.4 ns, from ``lane_clkN`` at its pin
     - one lane word, four samples
   * - ``laneN_valid``
     - in
     - 1
     - ``lane_clkN``
     - as ``laneN_data``
     - the word is valid
   * - ``laneN_marker``
     - in
     - 1
     - ``lane_clkN``
     - as ``laneN_data``
     - set on every 64th valid word
   * - ``laneN_up``
     - in
     - 1
     - async
     -
     - PHY lock of lane N, synchronized inside
   * - ``smp_data``
     - out
     - 80
     - ``core_clk``
     - 0.32 ns
     - four samples to the FFT, meaningful only with ``smp_valid``
   * - ``smp_valid``
     - out
     - 1
     - ``core_clk``
     - 0.32 ns
     - the samples are valid (low in a slip cycle)
   * - ``smp_first``
     - out
     - 1
     - ``core_clk``
     - 0.32 ns
     - with ``smp_valid`` in the first output cycle of each frame
   * - ``bin_data``
     - in
     - 64
     - ``core_clk``
     - 0.32 ns
     - four bins from the FFT
   * - ``bin_valid``
     - in
     - 1
     - ``core_clk``
     - 0.32 ns
     - the bins are valid
   * - ``bin_first``
     - in
     - 1
     - ``core_clk``
     - 0.32 ns
     - with ``bin_valid`` in the first cycle (bins 0 to 3) of a spectrum
   * - ``spec_data``
     - out
     - 156
     - ``core_clk``
     - 0.44 ns
     - four sums to the packetizer
   * - ``spec_valid``
     - out
     - 1
     - ``core_clk``
     - 0.44 ns
     - the sums are valid
   * - ``spec_first``
     - out
     - 1
     - ``core_clk``
     - 0.44 ns
     - first cycle of a read-out spectrum
   * - ``spec_channel``
     - out
     - 14
     - ``core_clk``
     - 0.44 ns
     - channel of sum 0, sum j is channel (``spec_channel`` + j) mod 16384
   * - ``axi_awaddr``
     - in
     - 12
     - ``cfg_clk_out``
     - 0.98 ns, from ``cfg_clk_out`` at its pin
     - write byte address
   * - ``axi_awprot``
     - in
     - 3
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - ignored
   * - ``axi_awvalid``
     - in
     - 1
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - write address valid
   * - ``axi_awready``
     - out
     - 1
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - write address accepted
   * - ``axi_wdata``
     - in
     - 32
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - byte enables, honoured on RW registers
   * - ``axi_wvalid``
     - in
     - 1
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - write data valid
   * - ``axi_wready``
     - out
     - 1
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - write data accepted
   * - ``axi_bresp``
     - out
     - 2
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - write response, OKAY 00 or SLVERR 10
   * - ``axi_bvalid``
     - out
     - 1
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - write response valid
   * - ``axi_bready``
     - in
     - 1
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - write response accepted
   * - ``axi_araddr``
     - in
     - 12
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - read byte address
   * - ``axi_arprot``
     - in
     - 3
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - ignored
   * - ``axi_arvalid``
     - in
     - 1
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - read address valid
   * - ``axi_arready``
     - out
     - 1
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - read address accepted
   * - ``axi_rdata``
     - out
     - 32
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - read response, OKAY 00 or SLVERR 10
   * - ``axi_rvalid``
     - out
     - 1
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - read data valid
   * - ``axi_rready``
     - in
     - 1
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - read data accepted
   * - ``irq``
     - out
     - 1
     - ``cfg_clk_out``
     - as ``axi_awaddr``
     - interrupt, a registered level
   * - ``cfg_clk_out``
     - out
     - 1
     -
     -
     - ``cfg_clk`` (``core_clk`` / 2) for the AXI master
   * - ``test_mode``
     - in
     - 1
     -
     - shift only
     - 0 in functional mode, 1 in shift
   * - ``scan_en``
     - in
     - 1
     -
     - shift only
     - 0 in functional mode, 1 in shift
   * - ``scan_in``
     - in
     - 16
     - ``core_clk`` in shift
     - shift only
     - chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     - ``core_clk`` in shift
     - shift only
     - chain outputs, tied low in the RTL

No stream port has a ready signal. The FFT must take ``smp_`` in each
cycle, and the block takes ``bin_`` in each cycle and gives ``spec_`` in
each cycle that it has sums to send.

``smp_data`` has no reset and changes in slip cycles, and it is unknown
until the first output after reset. ``spec_data``, ``spec_channel`` and
``spec_first`` are zero while ``spec_valid`` is low, from the second core
edge of a reset on.

Bit packing
===========

Lane words and bins are packed alike. Sample or bin j (0 to 3) occupies
bits [16j+15:16j], with I in the low byte and Q in the high byte, both
signed 8-bit. Samples and sums are packed as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Bus
     - Element j
     - Fields
     - Format
   * - ``laneN_data``
     - [16j+15:16j]
     - I [16j+7:16j], Q [16j+15:16j+8]
     - signed 8-bit
   * - ``bin_data``
     - [16j+15:16j]
     - I [16j+7:16j], Q [16j+15:16j+8]
     - signed 8-bit, bin 4t + j in cycle t of a spectrum
   * - ``smp_data``
     - [20j+19:20j]
     - I [20j+9:20j], Q [20j+19:20j+10]
     - signed 10-bit, output 4k + j of step k
   * - ``spec_data``
     - [39j+38:39j]
     - sum j
     - unsigned 39-bit, modulo 2^39

Counting lane N's marker word as its word 0, word k carries samples
16k + 4N to 16k + 4N + 3 of the stream, and sample j of the word is the j-th
of those four in time.

Registers
=========

The registers are 32 bits wide at 12-bit byte addresses, in the ``cfg_clk``
domain. The Doppler registers are shadows, which take effect only through
``COMMIT`` (see the specification, Doppler commits).

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x51445401
     - releases 1.0 to 1.3, [7:0] the revision
   * - 0x000
     - ``ID``
     - RO
     - 0x51445402
     - release 1.4, [7:0] the revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [3:0] ``LANE_RESET``, lane N is held in reset while bit N is 1
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - see the next table
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [11:8] enables of the sticky status bits
   * - 0x010
     - ``NCO_FREQ``
     - RW
     - 0
     - [31:0] NCO frequency, units of 2^-32 cycles per sample
   * - 0x014
     - ``NCO_RAMP``
     - RW
     - 0
     - [31:0] signed NCO ramp, units of 2^-48 cycles per sample per group
   * - 0x018
     - ``RS_STEP``
     - RW
     - 0
     - [31:0] resampler step fraction, units of 2^-42 samples
   * - 0x01C
     - ``RS_RAMP``
     - RW
     - 0
     - [31:0] signed resampler ramp, units of 2^-56 samples per producing
       step
   * - 0x020
     - ``BIN_OFFSET``
     - RW
     - 0
     - [13:0] bin offset in channels
   * - 0x024
     - ``COMMIT``
     - WO
     -
     - a write commits the shadow set, reads return 0
   * - 0x028
     - ``INT_LENGTH``
     - RW
     - 1
     - [23:0] spectra per integration, 0 acts as 1
   * - 0x02C
     - ``FRAME_COUNT``
     - RO
     - 0
     - [31:0] whole frames sent on ``smp_``, wraps
   * - 0x030
     - ``SPECTRUM_COUNT``
     - RO
     - 0
     - [31:0] ``bin_first`` cycles that popped a frame record, wraps

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - Bit
     - Name
     - Access
     - Releases
     - Set by
   * - 0
     - ``LOCKED``
     - RO
     - all
     - level, the deskew is in RUN
   * - 7:4
     - ``LANE_UP``
     - RO
     - all
     - level, the synchronized ``laneN_up`` in bit 4 + N
   * - 8
     - ``ALIGN_ERR``
     - W1C
     - all
     - an empty read or a marker bit that differs from lane 0's, while the
       stream runs
   * - 9
     - ``OVERFLOW``
     - W1C
     - all
     - a lane's overflow flag rising (a word dropped at a full buffer), one
       event per lane between resets of that lane
   * - 10
     - ``RAMP_LIMIT``
     - W1C
     - all
     - a frame start at which the resampler ramp was zeroed
   * - 11
     - ``QUEUE_ERR``
     - W1C
     - all
     - a pop that finds the frame queue empty, or a record dropped at a
       full queue
   * - 15:12
     - reserved
     - RO
     - 1.0 to 1.3
     - reads 0
   * - 15:12
     - ``LANE_OVERFLOW``
     - W1C
     - 1.4
     - bit 12 + N by lane N's overflow event, the event that sets bit 9
   * - 16
     - ``COMMIT_PENDING``
     - RO
     - all
     - a commit not yet applied

Bits 8 to 11 are sticky, and so are bits 12 to 15 in release 1.4. The events
that set them are specified in *Quetzal-DTS specification* (Marker check and
stops, Frames, Spectra and the frame queue). ``irq`` is a register, high one
``cfg_clk`` cycle after any of bits 8 to 11 is set with its enable in
``IRQ_ENABLE``. ``LANE_OVERFLOW`` has no enable of its own, and an overflow
raises ``irq`` through bit 9 and its enable as in the earlier releases. Each
bit of ``LANE_OVERFLOW`` is cleared like bit 9, by a write of 1 with
``axi_wstrb[1]`` set or by the reset of the ``cfg_clk`` domain, and an event
in the cycle of its clear leaves it set. Status events from the core and
lane domains reach the register as levels or toggles, so none is lost to the
half-rate clock.

A sticky bit is set at most 10 core cycles after its event in the core (the
pop or push, the stop, the frame start, the rise of the synchronized
overflow flag). ``FRAME_COUNT`` and ``SPECTRUM_COUNT`` count at most 8 core
cycles after the push or the pop, and ``LOCKED`` follows RUN within 8 core
cycles.

AXI4-Lite behaviour
===================

The slave follows AXI4-Lite with these rules:

* The write address and write data can arrive in either order or together.
* One write and one read can be in progress at once.
* Address bits [1:0] are ignored. The registers occupy 0x000 to 0x030, and
  bits outside a register's fields read as 0.
* A read of an address above 0x030 returns 0 with SLVERR, and a write to
  one changes nothing and is answered SLVERR.
* A write to a RW register changes the bytes whose ``axi_wstrb`` bit is set.
* A write to a RO register is ignored and answered OKAY.
* A write of 1 to a sticky ``STATUS`` bit clears it, provided
  ``axi_wstrb[1]`` is set.
* A write to ``COMMIT`` while ``COMMIT_PENDING`` is clear copies the five
  shadow registers into the committed set, sets ``COMMIT_PENDING`` and is
  answered OKAY. ``COMMIT_PENDING`` clears when the register side sees that
  the core has applied the set.
* A read of ``COMMIT`` returns 0.
* ``axi_awprot`` and ``axi_arprot`` are ignored.

``axi_bvalid`` rises at the first ``cfg_clk_out`` rising edge after the
edge that accepts the later of the write address and the write data, and
``axi_rvalid`` at the first after the edge that accepts the read address.
The read returns the value that the register holds just before the edge at
which ``axi_rvalid`` rises. The ready outputs are registered. ``axi_awready`` and
``axi_wready`` are low from the acceptance of their channel until the write
response has been taken, and ``axi_arready`` is low from the acceptance of
the read address until the read data has been taken.

Shadow registers can be written at any time, a commit pending or not. Only
``COMMIT`` moves them into the committed set, which stays unchanged while
pending.

Conflicts
=========

These are the places where two requests can meet on one register, with the
outcome of each.

Write and read of one register
   When a read and a write of the same register are accepted in the same
   cycle, the read returns the old value.

Commit while pending
   A write to ``COMMIT`` while ``COMMIT_PENDING`` is set is answered SLVERR
   and changes nothing. This includes a write handled in the cycle in which
   the register side sees the apply, because the bit clears only at the end
   of that cycle. The earlier committed set stays as it was. At the ports,
   a ``COMMIT`` accepted 20 or more core cycles before the ``smp_`` cycle of
   producing step 4032 of frame F applies at F + 1, and one accepted later
   at F + 2. A further ``COMMIT`` is answered SLVERR when it is accepted 14
   or more core cycles before ``smp_first`` of the frame at which the set
   applies, and OKAY from 13 cycles before it on.

Status bit cleared as it is set again
   A W1C of a sticky bit in the cycle in which its event sets it again
   leaves the bit set.

The conflicts inside the data path are specified in *Quetzal-DTS
specification*: a commit near a frame boundary (Doppler commits), a stop
while a commit is pending (Starts as frame boundaries), two reads of one
bank in consecutive cycles (Write buffer and bypass), and a frame queue that
is empty at a pop, full at a push, or pushed and popped in one cycle
(Spectra and the frame queue).

Reset at the ports
==================

``rst_n`` asserts all domains, and a lane reset asserts only its lane. The
cycles below count rising edges of ``core_clk`` after ``rst_n`` changes.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - During ``rst_n``
     - After ``rst_n`` rises
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid``
     - low at once, when ``rst_n`` falls, without waiting for a clock edge
     - low until the ``cfg_clk`` domain is released on the seventh core
       edge. The ready outputs rise on the next ``cfg_clk_out`` rising edge,
       the ninth core edge.
   * - ``cfg_clk_out``
     - completes its high phase and is low from the third core edge on, or
       earlier, with exactly one rising edge after ``rst_n`` falls, or none
       when ``rst_n`` falls again before the third core edge after it rose,
       while the divider is still held
     - first rising edge on the fifth core edge, then runs with whole
       phases
   * - ``irq``
     - low at once
     - low until an enabled sticky bit is set
   * - ``smp_valid``, ``smp_first``
     - low at once
     - low until frame 0 of the first start, which follows the release of
       the lanes, about 1029 core cycles after ``rst_n`` rises, and the
       marker hunt
   * - ``spec_valid``, ``spec_first``
     - low at once
     - low until the first integration that begins after the banks hold
       sums, since the first integration after reset has no earlier sums to
       send
   * - registers
     - reset values
     - reset values, ``COMMIT_PENDING`` clear, active Doppler set all zero,
       frame queue empty, bins ignored up to the first ``bin_first``

The core takes inputs from core edge 3. A status event of the core after
its release and before that of the ``cfg_clk`` domain is kept, and sets its
bit at the first ``cfg_clk`` edge after the domain's release.

A lane reset of lane N alone leaves the AXI port, ``cfg_clk_out``, ``irq``
and the registers as they are. ``LOCKED`` falls and ``LANE_UP`` follows the
synchronized ``laneN_up``. The stream stops, and only a frame whose last
step was taken before the stop gets a record (the specification, Stops).
``smp_first`` marks frame 0 of the next start once all lanes are out of
reset and the markers have been found. ``spec_`` carries on with the spectra
of frames already in the queue.
