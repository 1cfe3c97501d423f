==========================
Quetzal-DTS project checks
==========================

The block is signed off by the sign-off command. Five short checks of the
project's own measure what that command does not: the clock trees against
the insertion and skew targets, the Gray pointer buses, the share of SLVT
cells, unknown control outputs after reset, and the scan chains in shift.
Each is a make target, and ``make checks`` runs all five. Each prints one
line that starts with its name and ends in ``PASS`` or ``FAIL`` with the
figure nearest its limit, and writes its reports to
``build/quetzal_dts/checks/``. A check that cannot run (a missing file, a
report without its verdict, a crash or a time-out) fails.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 12 20 16 26 26

   * - Target
     - Limit
     - Input
     - Not checked
     - Latest result
   * - ``check-clocks``
     - insertion 350 ps (``core_clk``, each ``lane_clkN``) and 420 ps
       (``cfg_clk``), skew 80 ps in every domain (the specification,
       Targets)
     - routed database and SPEF, at the slow, typical and fast corners
     - shift mode, falling edges, clock slew and hold, the insertion of
       ``cfg_clk_out`` at its port
     - PASS, ``core_clk`` insertion 280.3 ps at the slow corner
   * - ``check-gray``
     - 400 ps launch to first synchronizer flop and 150 ps between bits,
       for each bus, and the two crossings of a lane with both skews below
       888.9 ps (the specification, Targets and Crossing times)
     - routed database and SPEF, at three corners
     - single-bit synchronizers, buffer words, the one-bit-a-step property
       of the code
     - PASS, lane 1 crossings 356.5 ps at the slow corner, worst bus
       155.4 ps, widest spread 9.6 ps
   * - ``check-cells``
     - SLVT at most 28% of the cells (the specification, Targets),
       utilization reported
     - routed database
     - SLVT area or leakage
     - PASS, SLVT 11.67% of 49,486 cells, utilization 54.2%
   * - ``check-xprop``
     - no control output unknown after reset
     - RTL and ``build/quetzal_dts/synth.v``
     - data outputs, values between samples, outputs during reset
     - PASS on both, 64,819 samples over 2,400 cycles
   * - ``check-scan``
     - every chain shifts a pattern through unchanged or inverted as
       traced
     - ``build/quetzal_dts/final.v``
     - capture, shift timing, lockup between trees
     - PASS, 16 chains, longest 871 flops

The latest results come from the first routed build at depth 12, with
parasitics extracted from ``final.odb`` by the router's own extraction and
the platform's rules, because the flow writes no SPEF yet::

   make checks CHECK_SPEF=build/checks-dev/final/final.spef THREADS=3

Inputs
======

The inputs are make variables, so that a check can be pointed at another
build or at a copy.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Variable
     - Default
     - Used by
   * - ``CHECK_DB``
     - ``build/quetzal_dts/final.odb`` (a DEF is read as well, with the
       kit's LEF)
     - ``check-clocks``, ``check-gray``, ``check-cells``
   * - ``CHECK_SPEF``
     - ``build/quetzal_dts/final.spef``
     - ``check-clocks``, ``check-gray``
   * - ``CHECK_SYNTH``
     - ``build/quetzal_dts/synth.v``
     - ``check-xprop``
   * - ``CHECK_NETLIST``
     - ``build/quetzal_dts/final.v``
     - ``check-scan``
   * - ``CHECKS``
     - ``build/quetzal_dts/checks``
     - every check

An empty ``CHECK_SPEF`` makes the timing checks estimate the wires from
placement, which serves to develop a check on a clock-tree database and
never to judge a layout. The report then says so on its third line.

Clock trees
===========

``scripts/check_clocks.tcl`` reads the database, the constraints of the
functional mode and the parasitics at one corner, with the propagated
clocks and without the OCV derates, because insertion and skew describe the
tree itself. The libraries are the SS, TT and FF sets of the RVT, LVT and
SLVT cells. The SRAM has one view, which serves every corner.

A register belongs to the domain of the clocks that reach its clock pin.
The SRAM clock pins count as registers of ``core_clk``, and all eight must
be there. The clock gates are part of the tree, not sinks. The divider
register that makes ``cfg_clk`` is part of that clock's tree and is
clocked early on purpose, so it belongs to no domain. Insertion is the
latest rising arrival at a register of the domain, counted from the clock's
source port. For ``cfg_clk`` that is the ``core_clk`` port, so its
insertion holds the ``core_clk`` tree up to the divider, the divider and
its clock mux. Skew is the latest arrival less the earliest. ``cfg_clk_out``
reaches no register and is only listed.

The check also fails when a register is reached by two clocks or by none,
and when a clock net drives more than 200 sinks, which means that no tree
was built.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 14

   * - Domain
     - Sinks
     - Slow min
     - Slow max
     - Slow skew
     - Typical skew
     - Fast skew
     - Limit (max, skew)
   * - ``core_clk``
     - 8,027
     - 226.0
     - 280.3
     - 54.3
     - 41.6
     - 36.1
     - 350, 80
   * - ``cfg_clk``
     - 433
     - 256.5
     - 278.6
     - 22.0
     - 17.5
     - 15.7
     - 420, 80
   * - ``lane_clk0``
     - 873
     - 160.2
     - 181.0
     - 20.8
     - 15.6
     - 14.5
     - 350, 80
   * - ``lane_clk1``
     - 873
     - 124.6
     - 146.2
     - 21.6
     - 16.1
     - 13.2
     - 350, 80
   * - ``lane_clk2``
     - 873
     - 130.9
     - 149.9
     - 19.0
     - 12.8
     - 10.7
     - 350, 80
   * - ``lane_clk3``
     - 873
     - 133.0
     - 152.0
     - 19.1
     - 15.7
     - 14.3
     - 350, 80

Figures are in ps. The ``core_clk`` sinks hold the eight SRAMs.

Gray pointer buses
==================

``scripts/check_gray.tcl`` finds the first synchronizer flops by name
(``*.meta*``) and groups them by synchronizer. A group of two or more bits
whose launch registers all lie in one other clock is a pointer bus, and
each lane must have exactly one write pointer bus (``lane_clkN`` to
``core_clk``) and one read pointer bus (``core_clk`` to ``lane_clkN``). Each
bit must come from exactly one register of the other clock. Single-bit
synchronizers and the acknowledge synchronizer, whose bits come from four
clocks, are listed and not judged.

The delay of a bit runs from the launch register's clock pin to the D pin of
the first synchronizer flop, as ``set_max_delay -ignore_clock_latency``
sees it, with the 5% derates of the constraints. The delay of a bus is that
of its slowest bit. The spread of a bus is the difference between its bits
as the synchronizer sees them, that is the launch clock arrival plus the
delay less the capture clock arrival, largest less smallest. For each lane
the two bus delays and the skew of ``core_clk`` and of ``lane_clkN`` (as
``check-clocks`` measures it) must add up to less than one core period,
because the start and drop rules of the deskew assume it.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Lane
     - Write delay
     - Read delay
     - Write spread
     - Read spread
     - Sum
   * - 0
     - 154.9
     - 120.2
     - 3.9
     - 2.1
     - 350.2
   * - 1
     - 155.4
     - 125.3
     - 8.1
     - 6.7
     - 356.5
   * - 2
     - 154.7
     - 119.1
     - 9.6
     - 1.1
     - 347.1
   * - 3
     - 155.3
     - 118.1
     - 9.2
     - 1.4
     - 346.8

Figures are in ps at the slow corner, where every bus is slowest. The limits
are 400, 400, 150, 150 and 888.9 ps. Each bus has five bits at depth 12.

Cells and utilization
=====================

``scripts/check_cells.tcl`` counts the standard cells of the database by
threshold suffix (``_R``, ``_L``, ``_SL``). Fill and decap cells (LEF class
CORE SPACER) and well taps (CORE WELLTAP) are left out of the count.
Utilization is the area of the standard cells, taps included and fill
excluded, and of the macros, over the core area. It is reported without a
limit, because the floorplan gives only its starting value.

Unknown outputs after reset
===========================

``tests/xprop/xprop_tb.sv`` runs the RTL and the synthesized netlist in the
four-state simulator. Every register and memory starts unknown. ``rst_n``
is low from time zero for its minimum of four core periods. From its
release the testbench samples the control outputs in the middle of every
core cycle: ``smp_valid``, ``smp_first``, ``spec_valid``, ``spec_first``,
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
``axi_rvalid``, ``irq`` and the sixteen ``scan_out`` bits in function, and
``cfg_clk_out`` from the eighth cycle on, after its first edges. The lanes
stay down for 300 cycles, during which the testbench reads ``ID`` and
writes ``IRQ_ENABLE``. The four lanes then come up with a marker every 64
words and one word of skew between neighbours, and the run goes on to
cycle 2,400. The run fails if any sample is unknown, if ``ID`` does not
read back, or if ``smp_valid`` never rises, so that both the idle and the
locked state are covered. It locks at cycle 1,637 on both views.

The netlist runs on the kit's cell models with their timing off. The kit
ships models of its RVT cells only, so ``scripts/cell_models.py`` writes
copies renamed for the LVT and SLVT cells, and empty modules for the fill
and tap cells, into the build folder. The SRAM model is
``tb/models/fakeram7_2048x39.sv``.

Scan shift
==========

``scripts/scan_chains.py`` traces each chain in the netlist from
``scan_in[k]`` through buffers, inverters and the scan data inputs of the
scan flops to ``scan_out[k]`` behind its output gate. A chain that forks,
stops or loops fails. The scan flop has only an inverted output, so each
flop inverts, and the parity of a chain counts its flops and inverters.

``tests/scan/scan_tb.sv`` then holds ``test_mode`` and ``scan_en`` at 1 and
runs ``core_clk`` at 5 ns, which reaches every domain through the clock
multiplexers. Each chain gets a walking one followed by as many zeros as the
longest chain, an alternating word of the same length, and 64 bits of its
own pseudo-random pattern, so that two crossed chains differ. Every
``scan_out`` bit from the chain's length on must equal the bit shifted in
that many cycles earlier, inverted where the parity is odd, and must not be
unknown.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Chain
     - Domain
     - Flops
     - Inverting
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``
     - 871 each
     - yes
   * - 4
     - ``cfg_clk``
     - 431
     - yes
   * - 5
     - ``core_clk``
     - 728
     - no
   * - 6 to 15
     - ``core_clk``
     - 729 each
     - yes

All 11,933 scan flops are on a chain. The placed netlist
(``build/quetzal_dts/placed.v``) passes as well.

Failing inputs
==============

Each check was shown to fail on a damaged copy of its input kept outside
the project.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Target
     - Damage
     - Result
   * - ``check-clocks``
     - resistance and capacitance of one ``lane_clk0`` leaf net scaled by 30
       in a copy of the SPEF
     - FAIL, ``lane_clk0`` insertion 1699.6 ps, skew 1538.8 ps
   * - ``check-gray``
     - the same on the two nets of bit 0 of the lane 0 write pointer, scaled
       by 60
     - FAIL, delay 523.2 ps and spread 372.1 ps at the slow corner
   * - ``check-cells``
     - 11,022 ``INVx1``, ``AO32x1`` and ``FAx1`` cells swapped to SLVT in a
       copy of the database
     - FAIL, SLVT 33.94%
   * - ``check-xprop``
     - ``rst_n`` tied high at the reset synchronizers of a copy of the
       synthesized netlist
     - FAIL, outputs unknown from the first cycle, and the AXI read stuck
       until the watchdog
   * - ``check-scan``
     - scan enable of one ``lane_clk2`` buffer word flop tied low in a copy
       of the final netlist
     - FAIL, chain 2 unknown from the chain's length on

Missing inputs fail with the name of the file: without ``final.spef`` the
timing checks stop at their first corner, and a database with no clock tree
fails on its unbuilt clock nets.
