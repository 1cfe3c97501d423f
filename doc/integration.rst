=============================
Quetzal-DTS integration notes
=============================

``quetzal_dts`` sits between the PHY on its west edge and the FFT on its
east edge, with the packetizer to the north and the AXI4-Lite master to the
south. The back-end chip carries eight of these slices, one per beam and
polarization. The ports, their budgets and the registers are given in
*Quetzal-DTS ports and registers*.

Pins
====

Each interface sits on the edge that faces its neighbour. The lane groups
run up the west edge with lane 0 lowest, the samples and the bins face the
FFT on the east edge (the bins and ``core_clk`` in the channel between the
two SRAM rows), the spectrum faces the packetizer on the north edge above the
SRAM array, and control faces south. Signal pins are on M4 (west and east)
and M5 (north and south). The table is taken from the routed block.

.. include:: pin_map.rst

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Clock
     - Source
     - Requirement
   * - ``core_clk``
     - chip PLL, east edge
     - 1.125 GHz
   * - ``lane_clk0`` to ``lane_clk3``
     - PHY, west edge, one per lane
     - 281.25 MHz, frequency-locked to the reference of ``core_clk`` at
       one quarter of its rate, any phase, running while the lane is out of
       lock
   * - ``cfg_clk_out``
     - the block, south edge
     - ``core_clk`` divided by two inside the block, clock of the AXI
       master

The lane clocks must stay locked in frequency to ``core_clk``. The buffers
absorb phase and skew but not a frequency error, which would show as
overflows or alignment errors.

Reset
=====

``rst_n`` is asynchronous and active low, and resets all domains of the
block. The FFT, the AXI master and every other flop clocked by
``cfg_clk_out`` must be reset with ``rst_n``. The lane resets are the
block's own and need nothing from the chip but the PHY's ``laneN_up``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 4 ``core_clk`` periods (3.6 ns)
     - every domain, the registers and ``cfg_clk_out``, which stops low
   * - ``laneN_up`` low
     - 4 ``core_clk`` periods
     - that lane's buffer, then 1024 ``core_clk`` cycles of settling after
       it rises
   * - ``LANE_RESET`` bit N
     - none (a write of 1)
     - that lane's buffer, held until the lane domain acknowledges, at least
       3 core cycles

The lengths are those of the specification, Minimum lengths. For the FFT this keeps spectra from before a reset
out of the banks after it. ``cfg_clk_out`` stops low during the reset and
restarts after it, and logic on it that is not reset at the same time can be
left in the middle of a transfer that the block has abandoned.

Lane PHY
========

Each lane delivers 64-bit words with ``laneN_valid`` and ``laneN_marker``,
launched on the rising edge of ``lane_clkN``. The PHY must meet these rules:

* While ``laneN_up`` is high, a valid word is sent in each ``lane_clkN``
  cycle. A missing word empties the buffer and is reported as an alignment
  error.
* Every 64th valid word carries the marker, and the marker words of the four
  lanes carry four consecutive groups of the stream, lane 0 first.
* The skew between the lanes' marker words, the time between the earliest
  and the latest marker capture edge at the block's lane registers, stays
  within the tolerated skew of the specification, Tolerated skew. With a
  larger skew the early lanes drop their markers and hunt again, and the
  stream does not start until the skew is back within that limit.
* ``laneN_up`` is low while the lane is out of lock, for at least the
  minimum time given in the specification, Minimum lengths. The lane stays
  in reset for the settle time after ``laneN_up`` rises.

The order of samples across the lanes is given in *Quetzal-DTS ports and
registers*, Bit packing.

FFT
===

The FFT takes ``smp_`` and returns ``bin_`` on ``core_clk``. Neither stream
can be stalled. The block relies on this contract:

* The FFT is reset with ``rst_n``.
* A frame is 16,384 samples starting at ``smp_first``. A frame that is cut
  short by the next ``smp_first`` is dropped and gets no spectrum.
* Each whole frame gets one spectrum, and spectra come back in the
  order of their frames.
* The spectrum of a frame begins (``bin_first``) no later than three frames
  after the frame's last sample. The block's frame queue holds four records,
  so this leaves one record of margin.
* A spectrum's ``bin_first`` is at the block's pins no earlier than the
  cycle in which its frame's record is pushed, which is the cycle of the
  frame's last output on ``smp_``. The FFT's own latency is far longer, so
  this holds for any FFT that keeps the other rules.
* A spectrum is 4096 cycles of ``bin_valid``, with bins 4t to 4t + 3 in its
  cycle t and ``bin_first`` with ``bin_valid`` in cycle 0. Gaps in
  ``bin_valid`` are allowed within a spectrum, and the next ``bin_first``
  comes only after the 4096th bin cycle.

A spectrum that breaks the order or the timing is taken with the wrong
record. A ``bin_first`` that finds no record, or a frame whose record finds
the queue full, sets ``QUEUE_ERR``. The outcome of a ``bin_first`` inside a
spectrum is given in the specification, Spectra and the frame queue.

Packetizer
==========

The north port sends four 39-bit sums per cycle with ``spec_valid``,
``spec_first`` and ``spec_channel``. It has no ready signal, so the
packetizer must take each valid cycle. Sums leave only in the first
spectrum of each integration, one cycle for each bin cycle of that spectrum,
so ``spec_valid`` has a gap wherever ``bin_valid`` had one.

AXI master
==========

The master is clocked by ``cfg_clk_out`` and reset by ``rst_n``. Because
the AXI budgets count from ``cfg_clk_out`` at its pin, the chip must time
the master's paths from that pin and not from ``core_clk``. ``cfg_clk_out``
is low during reset. ``irq`` is a level on ``cfg_clk_out``, to be cleared by
writing 1 to the ``STATUS`` bit that raised it.

Scan
====

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both
are 1, and the tester drives ``core_clk`` at 200 MHz. The block then
multiplexes ``core_clk`` onto the lane clocks and onto ``cfg_clk``, so the
lane clocks need not run. ``scan_in[15:0]`` and ``scan_out[15:0]`` carry
sixteen chains, one for each lane domain, one for ``cfg_clk`` and eleven for
``core_clk``. The chains are stitched after placement, so their order and
lengths come with the netlist. Each chain's first flop takes ``scan_in``
and its last drives ``scan_out`` through a gate that ``scan_en`` opens, so
``scan_out`` is 0 in functional mode. The ASAP7 scan flop has only an
inverted output, so a chain with an odd number of inversions shifts out the
complement of what was shifted in. The table is taken from the routed
netlist by the project's scan shift check.

.. include:: scan_chains.rst

The chains hold every flop but those of the reset synchronizers, which have
asynchronous resets and no scan twin in the kit.

Views
=====

The block is handed over as these views, built by the Makefile from the
routed database:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout merged with the standard cells, in which the kit's SRAM
       macros, which have no layout, stand as empty cells of their name
   * - LEF
     - abstract with the outline, pins and blockages
   * - Liberty
     - timing model of the block's ports
   * - netlist
     - routed netlist with the scan chains
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - constraints by mode, the functional and shift clocks and the port
       budgets

Supply
======

The supply pins are ``VDD`` and ``VSS``, seven M9 straps each, 1.6 um wide
on a 21.6 um pitch, the two nets 3.6 um apart. The grid below them
has straps on M8, M7, M6 and M5 and followpin rails on M1 and M2, and M5 straps
cross the SRAMs' M4 supply pins.

The static IR figure assumes C4 bumps on a 43.2 um grid, ``VDD`` and ``VSS``
in a checkerboard, each bump feeding the M9 strap under it over 12 um. The
chip must place its bumps on that pattern over the block, or feed the M9
straps at least as densely.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - static drop, bump to cell, worst rail
     - 1.62% (11.3 mV), sign-off run 012
     - 3% (the specification, Targets)
   * - SRAM power counted in it
     - 3 mW each
     - the specification's figure

The block's limit is its share of the chip's drop. The drop through the
bumps, the package and the chip's own grid adds to it, so the chip must keep
that part within what remains of its budget.

Figures from the SRAM model
===========================

The kit's ``fakeram7_2048x39`` has one Liberty view, at typical, which every
corner reads, and no layout. The figures that rest on it are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Why it is an estimate
   * - setup slack at SS (the worst path runs from the SRAM's ``rd_out``
       through the add to its ``wd_in``)
     - the clock-to-output and setup of the SRAM are typical values at
       every corner
   * - hold at the SRAM's inputs at FF
     - the same, with the flow's own hold margin on those pins
   * - power and the IR figure
     - each SRAM is counted at the specification's 3 mW, not from a model
   * - the SRAM cells in the GDS
     - they are drawn from the LEF abstract, so DRC of their inside reads
       the abstract
