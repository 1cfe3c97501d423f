==========================
Quetzal-DTS project checks
==========================

The block is signed off by the sign-off command. Five short checks of the
project's own measure what that command does not: the clock trees against
the insertion and skew targets, the Gray pointer buses, the share of SLVT
cells, unknown control outputs after reset, and the scan chains in shift.
``make checks`` runs these five. A sixth, ``check-sram-markers``, stands in
for the one sign-off DRC rule that the SRAM abstract breaks. It reads the
last whole sign-off run, so ``make checks`` does not include it. A seventh,
``check-reset-assertions``, needs only the sources. It runs the testbench on
copies of the RTL with planted lane reset faults, which the design's
assertions must catch (*Quetzal-DTS verification plan*, Planted faults).
``check-floorplan`` holds the placed design to the outline and the floorplan,
and runs in CI. Each check is a make target. Each prints one line that starts with its name and ends
in ``PASS`` or ``FAIL`` with the figure nearest its limit, and writes its
reports to ``build/quetzal_dts/checks/``. A check that cannot run (a
missing file, a report without its verdict, a crash or a time-out) fails.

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
     - PASS, ``core_clk`` insertion 276.8 ps at the slow corner
   * - ``check-gray``
     - 400 ps launch to first synchronizer flop and 150 ps between bits,
       for each bus, 400 ps for each overflow flag and reset acknowledge,
       and the two crossings of a lane with both skews below 888.9 ps (the
       specification, Targets and Crossing times)
     - routed database and SPEF, at three corners
     - the ``laneN_up`` and reset synchronizers, buffer words, the
       one-bit-a-step property of the code
     - PASS, lane 2 reset acknowledge 271.7 ps and lane 0 read pointer
       239.1 ps at the slow corner, lane 0 crossings 460.0 ps, widest
       spread 30.1 ps
   * - ``check-cells``
     - SLVT at most 28% of the cells (the specification, Targets),
       utilization reported
     - routed database
     - SLVT area or leakage
     - PASS, SLVT 13.19% of 51,338 cells, utilization 54.5%
   * - ``check-xprop``
     - no control output unknown after reset
     - RTL and ``build/quetzal_dts/synth.v``
     - data outputs, values between samples, outputs during reset
     - PASS on both, 64,819 samples over 2,400 cycles
   * - ``check-scan``
     - every chain shifts a pattern through unchanged or inverted as
       traced, and every clock gate's test enable is ``scan_en`` through
       buffers and inverter pairs
     - ``build/quetzal_dts/final.v``
     - capture, shift timing, lockup between trees
     - PASS, 16 chains, longest 871 flops, 2,680 shift cycles compared;
       on 2.1, 464 gates opened by ``scan_en`` and the two spare flops
       of the queue error mend on no chain (run 060)
   * - ``check-scan-gate-faults``
     - ``check-scan`` fails on a copy of the netlist whose first gate takes
       its own enable as test enable
     - the netlist of ``check-scan``
     - other ways of leaving a gate closed in shift
     - PASS on 2.0 and 2.1 (run 060)
   * - ``check-queue-errors``
     - the 2.1 testbench's queue error pairs and clears inside a run of
       errors pass on the 2.1 RTL; the pairs end ``BENCH FAIL`` on the same
       RTL without ``eco/r21/queue_err.patch``, and the clears with the
       earlier mend ``tests/cases/queue_err_pair.patch`` in its place
     - ``build/r21/src``
     - other status events, the netlists (sign-off's ``gatesim`` runs the
       queue run on them)
     - PASS (run 057)
   * - ``bench-seeds``
     - the twelve runs of the 2.1 testbench end ``BENCH PASS`` on seeds 2
       to 33; the queue run of seed 2 ends ``BENCH FAIL`` on the 2.1 RTL
       without ``eco/r21/queue_err.patch``
     - ``build/r21/src``
     - other core periods, the netlists, seeds beyond those run
     - PASS, 384 runs; failed on seeds 14, 17, 20, 23 and 31 (the commits
       run) with the bench before its commits mend
   * - ``check-floorplan``
     - die 152.496 x 449.28 um and core 148.176 x 444.96 um exactly,
       utilization at most 65% (the specification, Floorplan), macro rows
       and channels, keep-outs, pin edges and layers, and the scan chains
     - ``build/quetzal_dts/placed.def``
     - the routed layout, the cells added after placement
     - PASS, utilization 53.8%, 16 chains, 11,933 scan flops (run 013)
   * - ``check-sram-markers``
     - every marker of the sign-off rule ``M4.S.2`` within 50 nm of a
       signal pin of an SRAM, on that pin's row
     - ``build/signoff/full/drc/violations.txt`` of the last whole sign-off
       run, ``build/quetzal_dts/final.def`` and the kit's LEF of the SRAM
     - other rules, the macro's own layout (the kit ships none)
     - PASS, 130 ``M4.S.2`` markers, each beside a signal pin of one of the
       8 ``fakeram7_2048x39``

The latest results of the first five come from ``make checks THREADS=4`` on
the routed build of run 014 (commit ``a68a781``), with the parasitics that
the flow writes at the end of routing (``final.spef``). The result of
``check-sram-markers`` comes from ``make check-sram-markers`` on the
whole sign-off run 014 and the same build::

   check-sram-markers: PASS (130 M4.S.2 markers, each within 50 nm of a
   signal pin of one of 8 fakeram7_2048x39 on that pin's row)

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

   * - ``CHECK_DEF``
     - ``build/quetzal_dts/final.def``
     - ``check-sram-markers``
   * - ``SIGNOFF_RUN``
     - ``build/signoff/full``, the whole sign-off run whose
       ``drc/violations.txt`` is read
     - ``check-sram-markers``

``check-sram-markers`` also reads ``platforms/asap7/lef/fakeram7_2048x39.lef``
of the kit, and writes ``sram_markers.txt`` into ``CHECKS``.

``make eco-checks`` runs ``make checks``, ``check-sram-markers`` and
``make margins`` with these variables set to the 1.1 build
(``build/eco/final.odb``, ``final.spef``, ``final.v``, ``final.def``, the 1.1
synthesis ``build/eco/synth.v`` and the patched RTL), its sign-off run
``build/signoff/eco``, and ``build/eco/checks`` for the reports.

``make grade1200-checks`` does the same on the build of speed grade 1200
(``build/grade1200``), whose ``CHECK_SYNTH`` is its routed netlist, so that
the four-state simulation runs on the 1200 netlist, with its sign-off run
``build/signoff/grade1200`` and ``GRAY_PERIOD=833.33``. It then builds the
grade's views (``VIEW_BUILD=build/grade1200`` and its function constraints),
runs ``check-views``, ``check-views-faults`` and ``check-axi-model`` with the
test top at 833.33 ps and 25 and 50 ps of setup uncertainty, and runs
``check-reset-assertions`` at ``RESET_PERIOD_NS=0.83333``.

``make r13-checks`` runs the same on the build of release 1.3
(``build/r13``) at both clocks: with the 1.1 function constraints, its
sign-off run ``build/signoff/r13`` and ``build/r13/checks``, and with the 1200
constraints, ``GRAY_PERIOD=833.33``, its sign-off run
``build/signoff/r13_1200`` and ``build/r13/checks_1200``. ``CHECK_SDC`` names
the function constraints of each. The views of each clock go to their own
folder (``VIEW_TAG`` of ``_1125`` and ``_1200``). At 1.125 GHz it also runs
the spare checks below.

``make r14-checks`` runs the same on the build of release 1.4
(``build/r14``), a metal-only change of the 1.3 layout, with the 1.4 RTL.
The reports go to ``build/r14/checks_1125`` and ``build/r14/checks_1200``,
against the sign-off runs ``build/signoff/r14`` and
``build/signoff/r14_1200``. The four-state simulation reads the routed
netlist, because the change was made without a new synthesis. At 1.125 GHz
``check-free-spares`` and its fault take the place of ``check-spares``, and
``check-spare-use-faults`` runs on the 1.4 database itself. The pin changes
against 1.3 are written to ``build/r14/checks_1125/eco_changes.csv``. The
target stops at once while a file of the build is missing.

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
was built. Free spare flops (see `Spare cells in use`_), whose clock pins
are tied low, belong to no domain and are counted on a line of their own. A
spare flop in use belongs to the domain of its clock like any other register
and is listed by name. Any other register without a clock fails, and so does
a left-out spare flop that a clock reaches.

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
     - 227.7
     - 276.8
     - 49.1
     - 38.2
     - 34.4
     - 350, 80
   * - ``cfg_clk``
     - 433
     - 262.9
     - 286.1
     - 23.2
     - 17.9
     - 16.0
     - 420, 80
   * - ``lane_clk0``
     - 873
     - 162.3
     - 180.8
     - 18.5
     - 14.3
     - 12.4
     - 350, 80
   * - ``lane_clk1``
     - 873
     - 135.1
     - 156.2
     - 21.1
     - 16.2
     - 14.3
     - 350, 80
   * - ``lane_clk2``
     - 873
     - 122.6
     - 144.2
     - 21.5
     - 15.8
     - 13.5
     - 350, 80
   * - ``lane_clk3``
     - 873
     - 135.4
     - 158.2
     - 22.8
     - 18.2
     - 16.4
     - 350, 80

Figures are in ps. The ``core_clk`` sinks hold the eight SRAMs.

Gray pointer buses
==================

``scripts/check_gray.tcl`` finds the first synchronizer flops by name
(``*.meta*``) and groups them by synchronizer. A group of two or more bits
whose launch registers all lie in one other clock is a pointer bus, and
each lane must have exactly one write pointer bus (``lane_clkN`` to
``core_clk``) and one read pointer bus (``core_clk`` to ``lane_clkN``). Each
bit must come from exactly one register of the other clock. The other
synchronizers are listed. Each of their bits that comes from one register
of a lane clock into ``core_clk`` is a flag (the lane's overflow flag and
its bit of the reset acknowledge), judged for its delay alone, and there
must be eight. The ``laneN_up`` and reset synchronizers have no launch
register and are not judged.

The delay of a bit runs from the launch register's clock pin to the D pin of
the first synchronizer flop, as ``set_max_delay -ignore_clock_latency``
sees it, with the 5% derates of the constraints. The delay of a bus is that
of its slowest bit. The spread of a bus is the difference between its bits
as the synchronizer sees them, that is the launch clock arrival plus the
delay less the capture clock arrival, largest less smallest. For each lane
the two bus delays and the skew of ``core_clk`` and of ``lane_clkN`` (as
``check-clocks`` measures it) must add up to less than one core period,
because the start and drop rules of the deskew assume it. The period is
888.9 ps unless ``GRAY_PERIOD`` gives another in ps (833.33 for speed grade
1200), and the check fails when it is not a positive number.

``make gray-table`` writes the table of every bus and flag at the slow and
fast corners from the reports of the last ``check-gray``. Each bus has five
bits at depth 12. The text gives the core period and the constrained bus
delay of the build (``GRAY_PERIOD`` and ``GRAY_BUS_BOUND``, 888.9 ps and
350 ps by default). With ``GRAY_G12_RUN`` it adds a section for speed grade
1200, from the reports of a ``check-gray`` at ``GRAY_PERIOD=833.33`` in
``GRAY_G12_CHECKS`` (``build/grade1200/checks`` by default), with a period of
833.33 ps and a bus bound of 330 ps. The table stops with an error when a
report was judged at another period than the one given.

.. include:: gray_buses.rst

Cells and utilization
=====================

``scripts/check_cells.tcl`` counts the standard cells of the database by
threshold suffix (``_R``, ``_L``, ``_SL``). Fill and decap cells (LEF class
CORE SPACER) and well taps (CORE WELLTAP) are left out of the count.
Utilization is the area of the standard cells, taps included and fill
excluded, and of the macros, over the core area. It is reported without a
limit, because the floorplan gives only its starting value.
Spare cells count in the SLVT share like any other cell. The free ones are
counted on a line of their own, and those in use on another.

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
``scan_in[k]`` through buffers, inverters (the kit's clock inverters among
them, which repair put on a scan path of 2.0) and the scan data inputs of the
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

Free spare flops are plain flops on no chain and are counted. A spare flop in
use is a functional flop on no chain, which a metal-only change cannot make
a scan flop. ``check-scan`` names each one and gives the share of flops on a
chain (11,933 of 11,934 with one in use), and it does not fail on them. Any
spare that is a scan flop fails.

SRAM markers
============

The sign-off DRC rule ``M4.S.2`` (40 nm between M4 shapes) leaves 130
markers on the block. All of them lie inside the ``fakeram7_2048x39``
abstract, which sign-off draws into its windows from the kit's LEF. There a
24 nm signal pin square (``RECT 0.000 .. 0.024``) stands 24 nm from the M4
supply stripe in line with it (``RECT 0.048 ..``). No marker touches the
block's own wires, and the kit ships no layout of the macro to check
instead. The rule is
listed in ``signoff/pending`` as a fault of the check, with a ``tool:``
reason, and ``check-sram-markers`` stands in for it.

``scripts/check_sram_markers.py`` reads the markers of the rule from the
violations file of the last whole sign-off run, one line each with the rule
and the two corners of the marker in um. It places the M4 shapes of every
signal pin of the macro from the LEF at each instance of the DEF, with its
orientation. A marker passes if it lies within the height of one pin
shape and no more than 50 nm left or right of it. The check fails if any
marker of the rule lies farther from every pin, if a line of the rule does
not parse, or if the violations file, the macro in the LEF or its instances
in the DEF cannot be read. A run with no marker of the rule passes.

The markers are those of the windows that the sign-off run checked. The
check does not look at other rules or at the macro's own layout.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Input
     - Count
     - Source
   * - ``M4.S.2`` markers
     - 130
     - ``build/signoff/full/drc/violations.txt`` (run 014)
   * - ``fakeram7_2048x39`` instances
     - 8
     - ``build/quetzal_dts/final.def``

Spare cells
===========

``make check-spares`` reads ``SPARE_DEF`` (the routed DEF by default) and
the cell LEFs. It groups the ``spare_*`` instances by their group number,
checks each group's mix (two ``dff``, and at least one each of ``inv``,
``buf``, ``nand2``, ``nor2``, ``aoi22``, ``oai22``, ``xor2``, ``xnor2``,
``tiehi`` and ``tielo``), and takes each group's center as that of its
cells' bounding box. It then finds, over every site of every row of the DEF,
the largest distance along x plus y to the nearest center. Along one row that
distance is the lower envelope of V shapes, so its largest value lies at the
row's first or last site or beside the crossing of two neighbours, and the
check is exact without visiting every site. It fails above ``SPARE_LIMIT``
(30 um), on an incomplete mix, a spare name that does not parse, no spare at
all, or a group count outside ``SPARE_RANGE`` (45 to 70).

``make check-spares-faults`` writes a copy of the DEF without group
``SPARE_FAULT_GROUP`` (``g01``) and passes only if ``check-spares`` fails on
it for distance. ``make check-clocks-faults`` adds two spare groups to a
copy of ``CHECK_DB`` (``tests/cases/spare_cells.tcl``) and passes only if
``check-clocks`` passes there with the spare flops counted, and fails at
every corner on ``SPARE_CUT`` alone once that register's clock pin is
disconnected in a second copy.

Spare cells in use
------------------

A spare cell is free while every input pin of it is on a tie net of its own
group, that is a net driven by ``spare_gNN_tiehi_k`` or ``spare_gNN_tielo_k``
of the same ``NN`` (``spare_gNN_tiehi`` and ``spare_gNN_tielo`` in the
layout), and its output is open or alone on its net. A tie cell is free while
every other pin on its net is an input of a free spare of its own group. A
spare with any input elsewhere or open, an output that reaches another pin or
a port, or a tie that holds a functional pin, a pin of another group or an
input of a spare in use, is in use. The checks leave out free spares alone and
treat a spare in use as a functional cell. The rule is written once for Tcl,
as ``spare_free`` in ``flow/lib/spares.tcl``, and once for Python, as
``spare_free`` in ``scripts/spare_report.py``.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Check
     - Free spare
     - Spare in use
   * - ``check-clocks``
     - flop in no domain, counted
     - flop in the domain of its clock, in insertion and skew, listed by name
   * - ``check-gray``
     - flop in no domain, counted
     - flop in the domain of its clock
   * - ``check-cells``
     - counted in the SLVT share, on the spare line
     - counted in the SLVT share, on the line of spares in use
   * - ``check-scan``
     - plain flop on no chain, counted
     - functional flop on no chain, named, with the share of flops on a chain
   * - ``ci-place`` constraint check
     - unclocked and unconstrained pins left out, counted
     - judged like any other pin
   * - scan replacement and stitching
     - left plain and on no chain
     - treated as a functional flop

On the 1.3 build every spare is free, and the rule leaves out the same 826
cells as the name did in the floorplan, global placement and routed
databases. Every
figure and verdict of the checks above reads as before on that build at
both clocks. The rule above is ``SPARE_RULE=pins``, the default.
``SPARE_RULE=name``, given to make or in the environment, leaves out every
``spare_*`` instance by its name as the checks of 1.3 did, and serves only to
show what that misses.

``make check-spare-use-faults`` runs ``check-clocks`` twice on
``SPARE_USE_DB``, a database with spare flops in use. It passes only if
``check-clocks`` keeps every used spare flop in its domain, and fails at
every corner on a used spare flop under ``SPARE_RULE=name``. Without
``SPARE_USE_DB``, ``tests/cases/spare_use.tcl`` builds the database from a
copy of ``CHECK_DB``. It connects the CLK pin of the free spare flop nearest
``SPARE_USE_REGISTER`` (``registers.irq_reg``) to that register's
``cfg_clk`` leaf net and its D pin to the register's D net, as a metal-only
change would, and leaves the wires unrouted. ``SPARE_USE_FAULT_DEF`` and
``SPARE_USE_FAULT_NETLIST`` write that database as DEF and Verilog as well.

Free spares
-----------

``make check-free-spares`` judges the free spares of ``SPARE_DEF`` as
``check-spares`` judges all, with the same limit and group count. A group
counts while a cell of it other than its ties is free, and its center is
that of its free cells. A group short of its mix is listed and does not
fail, since a change takes cells out of it. ``make check-free-spares-faults``
removes ``SPARE_FAULT_GROUP`` from a copy of the DEF and passes only if
``check-free-spares`` fails on it for distance.

``make check-free-spares-tie-faults`` writes two copies of ``SPARE_DEF`` with
``tests/cases/spare_constants.py``, in which functional input pins take
constants from ``SPARE_FAULT_GROUP``. Each pin is the first input of one of
the functional cells nearest the group, and clock pins and nets that a spare
reaches are left alone. In the first copy one pin joins the group's tie-low
net. In the second the output of every other free cell of the group drives
one more pin, on a net of its own, while its inputs stay tied. The target
passes only if ``check-free-spares`` lists the tie-low cell in use and still
counts the group on the first copy, and fails for distance on the second with
no cell of the group free. A group whose tie is in use still counts, because
its other cells can be rewired.

Reports of release 1.4
----------------------

These targets read routed DEFs, ``R13_DEF`` (``build/r13/final.def``) and
``R14_DEF`` (``build/r14/final.def``), and write files of their own.
``doc/spare_map.csv`` stays the map of 1.3, which ``make spare-map`` writes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Target
     - Input
     - Output
   * - ``spare-map-14``
     - ``R14_DEF`` and the cell LEFs
     - ``doc/spare_map_14.csv``, every spare with its place, master, group
       and use, either ``free`` or the net of each signal pin
       (``CLK=clknet_leaf_11_net4832 D=_046933_ QN=open``)
   * - ``eco-changes-14``
     - ``R13_DEF`` and ``R14_DEF``
     - ``doc/eco_changes_14.csv``, every instance pin whose net changed,
       with the net before and after, and the number of nets whose routing
       differs. It fails if a component was added, removed, moved,
       re-oriented or given another master.
   * - ``spare-coverage-14``
     - ``R14_DEF`` and the cell LEFs
     - ``doc/spare_coverage_14.txt``, the report of ``check-free-spares``

``SPARE_MAP_14``, ``ECO_CHANGES_14`` and ``SPARE_COVERAGE_14`` name other
outputs. On the 1.3 DEF and a copy with one spare flop in use, the change
list holds the two pins of that flop and no net routed differently, and the
free spares of 825 cells in 59 groups cover every site within 27.9 um, as
all of them do.

Reports
=======

These targets judge nothing. They write the tables and excerpts that the
documents and run records take from a build, and each stops with an error
when an input is missing or a line of a report does not parse.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Input
     - Output
   * - ``margins``
     - routed database, and sign-off's extraction and resolved constraints
       of each mode and corner (``build/signoff/full/parasitics``,
       ``build/signoff/full/timing``)
     - the worst path of each clock and port group, setup at the slow corner
       in function and hold at the fast corner in both modes, with the
       paths in full (``margins.*.rpt`` and ``margins.*.paths``)
   * - ``gray-table``
     - the reports of the last ``check-gray``, and ``RUN`` naming the build,
       and for speed grade 1200 those in ``GRAY_G12_CHECKS`` with
       ``GRAY_G12_RUN``
     - ``doc/gray_buses.rst``
   * - ``integration-tables``
     - ``final.def`` and the last ``check-scan``
     - ``doc/pin_map.rst`` and ``doc/scan_chains.rst``
   * - ``unit-size``
     - a synthesis of the RTL that keeps every module
     - ``doc/unit_size.rst``

The margins are timed by the project's own session on sign-off's files. On
the build of run 014 they agree with sign-off's worst slacks to 0.4 ps. The
one path that sign-off's reports do not show is ``cfg_clk_out`` as data in
shift mode, which the session reads at +2.1 ps of hold at the fast corner.
The session ends in ``margins: PASS`` or ``FAIL`` and fails on a negative
slack on any path that it times, so that such a path is held and not only
read. A group with no path is listed and does not fail.

On the delivered 2.1 layout (run 060) the session FAILS at -4.7 ps of shift
hold at ``cfg_clk_out``, where sign-off reads +15.9 ps. The session runs on
the router's timer, which takes the constraints' reference register at its
late clock arrival against the early arrival at the port; sign-off's timer
takes the early arrival at both. The failure is listed, and the check is left
as it is.

Failing inputs
==============

Each check was shown to fail on a damaged copy of its input from the
current build, kept outside the project.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Target
     - Damage
     - Result
   * - ``check-clocks``
     - resistance and capacitance of one ``lane_clk0`` leaf net scaled by 30
       in a copy of the SPEF
     - FAIL, ``lane_clk0`` insertion 1276.3 ps, skew 1114.0 ps
   * - ``check-gray``
     - the same on the three nets of bit 0 of the lane 0 write pointer,
       scaled by 60
     - FAIL, delay 695.8 ps, spread 543.8 ps and lane 0 crossings 1002.5 ps
       at the slow corner
   * - ``check-gray``
     - the same on the two nets from lane 1's overflow flag to its first
       synchronizer flop, scaled by 90
     - FAIL, lane 1 overflow flag delay 472.3 ps at the slow corner
   * - ``check-cells``
     - 14,303 ``INVx1``, ``AO32x1`` and ``FAx1`` cells swapped to SLVT in a
       copy of the database
     - FAIL, SLVT 41.05%
   * - ``check-xprop``
     - ``rst_n`` tied high at the reset synchronizers of a copy of the
       synthesized netlist
     - FAIL, outputs unknown from the first cycle, and the AXI read stuck
       until the watchdog
   * - ``check-xprop``
     - the 1.4 RTL and routed netlist with the ID of 1.0 to 1.3 expected
       (``XPROP_ID`` left at its default)
     - FAIL, ID read 51445402, expected 51445401
   * - ``r14-leaves``
     - a report cut short (its last line missing) and a negative slack,
       each in a copy of one session's report
     - FAIL on each
   * - ``check-scan``
     - scan enable of one ``lane_clk2`` buffer word flop tied low in a copy
       of the final netlist
     - FAIL, chain 2 unknown from the chain's length on, 1,810 of 1,810
       bits wrong
   * - ``check-floorplan``
     - die widened to 153.36 um and the top row taken off, in a copy of
       the placed DEF in the build folder
     - FAIL, die and core each off their frozen figures, exit 1
   * - ``check-floorplan``
     - every standard cell placed a second time under a new name, in a copy
       of the placed DEF of run 014 in the build folder
     - FAIL, utilization 66.1% in the frozen core against at most 65%, and
       11,933 of 23,866 scan flops on a chain, exit 1
   * - ``check-sram-markers``
     - one ``M4.S.2`` marker added at (30.000, 100.000) in a copy of the
       violations file
     - FAIL, 1 of 131 markers away from every pin, exit 1

   * - ``check-clocks``
     - clock pin of ``interpolate.frame_limited`` disconnected in a copy of
       the database with two spare groups added (``make
       check-clocks-faults``)
     - FAIL at every corner on that register alone
   * - ``ci-place`` constraint check
     - the same cut clock, on the same copy of the 1.1 database with two
       spare groups
     - FAIL, 4 failures on that register's pins; without the cut the spare
       flops' 4 clock pins are left out and counted, and nothing fails
   * - ``check-spares``
     - group ``g01`` removed from a copy of the 1.3 DEF (``make
       check-spares-faults``)
     - FAIL, a site 37.9 um from the nearest group
   * - ``check-scan``
     - ``spare_g00_dff_1`` made an ``SDFHx1`` in a copy of a netlist with
       spare groups
     - FAIL, 1 spare flop made a scan flop
   * - ``margins``
     - ``core_clk`` at 0.7 ns in a copy of sign-off's function constraints
       of release 1.1 at SS
     - FAIL, 5 of 45 worst paths negative, -144.2 ps worst
   * - ``check-clocks``
     - ``spare_g54_dff_2`` clocked from the ``cfg_clk`` leaf of
       ``registers.irq_reg`` and fed from its D net, in a copy of the 1.3
       database, with ``SPARE_RULE=name`` (``make check-spare-use-faults``)
     - FAIL at every corner on ``spare_g54_dff_2/CLK``, a spare flop left
       out that a clock reaches. By the pins rule it passes with 434
       ``cfg_clk`` registers.
   * - ``check-spare-use-faults``
     - the 1.3 database as ``SPARE_USE_DB``, with no spare in use
     - FAIL, no used spare flop
   * - ``check-free-spares``
     - group ``g01`` removed from a copy of the 1.3 DEF (``make
       check-free-spares-faults``)
     - FAIL, a site 37.9 um from the nearest group
   * - ``check-free-spares``
     - the tie cells of ``g03`` cut off their nets in a copy of
       ``tests/cases/spares/eco_14.def``, so that no cell of the group is
       free
     - FAIL, a site 9.477 um from the nearest group
   * - ``check-free-spares``
     - in a copy of the 1.4 DEF, one functional pin on the tie-low net of
       ``g01`` and six driven by its other free cells (``make
       check-free-spares-tie-faults``)
     - FAIL, a site 37.638 um from the nearest group. By inputs alone, the
       rule before ``SPARE_RULE=pins``, the copy passes with 799 free cells.
   * - ``eco-changes-14``
     - in copies of ``tests/cases/spares/eco_14.def``, a cell moved by one
       site, given another master, re-oriented, added or removed
     - FAIL, not a metal-only change, naming the cell
   * - ``spare-map-14``
     - a copy of the case LEF without pins, and a DEF without nets
     - FAIL, no LEF pins for the master, no NETS section
   * - 2.0 ``check-floorplan``
     - a copy of the placed 2.0 DEF with the die of 1.4, and the placed DEF
       read with a floorplan log whose cell area gives a start of 66%
       (``make c-check-floorplan-faults``)
     - FAIL on the outline (die, goal and 3:1), and FAIL on utilization,
       66.0% at the start against 65%
   * - ``bump-offsets``
     - ``tests/cases/bumps/no_straps.def`` (M9 straps moved to M8) and
       ``tests/cases/bumps/unparsed.def`` (a line the reader does not know)
       (``make check-bump-offsets-faults``)
     - FAIL, no M9 wires of ``VDD``, and FAIL, unparsed special wiring

Missing inputs fail with the name of the file: without ``final.spef`` the
timing checks stop at their first corner, and without the violations file
``check-sram-markers`` fails with exit 1. A database with no clock tree
fails on its unbuilt clock nets.
