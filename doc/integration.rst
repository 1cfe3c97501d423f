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
and M5 (north and south). The table is taken from the routed layout of
release 2.1, the delivered block.

.. include:: pin_map.rst

The AXI pins are timed from ``cfg_clk_out`` at its pin, with the budgets
given under AXI master. Their hold budget is tighter in release 1.1 than in
1.0.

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
     - 1.125 GHz, or 1.2 GHz in speed grade 1200
   * - ``lane_clk0`` to ``lane_clk3``
     - PHY, west edge, one per lane
     - 281.25 MHz (300 MHz in speed grade 1200), frequency-locked to the reference of ``core_clk`` at
       one quarter of its rate, any phase, running while the lane is out of
       lock
   * - ``cfg_clk_out``
     - the block, south edge
     - ``core_clk`` divided by two inside the block, clock of the AXI
       master, from whose pin the AXI budgets count. In release 1.1 the
       AXI outputs must hold for 60 ps after its rising edge at the pin (0
       in 1.0)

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

The budgets are input and output delays against the rising edge of
``cfg_clk_out`` at its pin, which has 53.4 ps of setup and 8 ps of hold
uncertainty in the block's constraints (50 ps of setup in speed grade 1200,
where ``cfg_clk_out`` runs at 600 MHz). The delays are the same in every
release and grade, so that the block keeps 637 ps of its 1666.7 ps period
at 600 MHz:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pins
     - Maximum delay
     - Minimum delay, 1.0
     - Minimum delay, 1.1 and 1200
   * - AXI inputs
     - 980 ps
     - 0
     - 0
   * - AXI outputs and ``irq``
     - 980 ps
     - 0
     - -60 ps

A master's clock is buffered after the pin, so its registers take the edge
later than the pin does. With a minimum output delay of 0 an output may
change before the master has sampled its old value, and the test top of the
views misses hold in release 1.0 (Using the model). The constraints of
release 1.1 therefore hold every AXI output and ``irq`` for 60 ps after the
edge at the pin, which is tighter than the 0 of the specification. Of these 60 ps a master
may take 52 ps for its clock insertion after the pin plus the hold time of
its registers. The other 8 ps are its hold uncertainty, the figure that the
block's constraints give ``cfg_clk_out``. A master whose insertion and hold
time exceed 52 ps must delay the AXI outputs on its side.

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
netlist of release 2.1 by the project's scan shift check.

.. include:: scan_chains.rst

The chains hold every flop but those of the reset synchronizers, which have
asynchronous resets and no scan twin in the kit, and the spare flops, which
are plain cells. Two spare flops are in use, the held and sent registers of
the frame queue's error event, so 11,941 of the 11,943 functional flops
outside the reset synchronizers are on a chain (``make check-scan``).

Views
=====

The block is handed over as these views, built by ``make views`` from the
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
     - timing model of the block's ports at the slow, typical and fast
       corners, with the AXI ports timed from ``cfg_clk_out`` at its pin
   * - netlist
     - routed netlist with the scan chains
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - constraints by mode, the functional and shift clocks and the port
       budgets

``make views`` builds the views of release 1.0 from ``build/quetzal_dts``
with ``constraints/func.sdc``. Release 1.1 is the ECO's layout in
``build/eco`` with the patched function constraints, which ``make eco-src``
writes::

   make eco-src
   make views VIEW_BUILD=build/eco VIEW_SDC=build/eco/src/constraints/func.sdc

The views then go to ``build/eco/views``, and ``check-views``,
``check-views-faults`` and ``check-axi-model`` take the same two variables.
Each of these checks fails on views that were written from other function
constraints than ``VIEW_SDC``. The 1.1 hold budget reaches the Liberty
views through the layout alone, as later early arcs of the AXI outputs,
because their figures are taken with the AXI budgets at zero. The SDC view
carries the budget itself.

Release 1.3 is one layout with two sets of views, one for each clock. They
are written from ``build/r13`` into ``build/r13/views_1125`` with the 1.1
function constraints and into ``build/r13/views_1200`` with the 1200 ones
(``make r13-checks`` writes and checks both). Its outline, pins and pin
order are those of 1.1, so the LEF and the pin map do not change, and its
Liberty views carry its own timing. The spare map
(``doc/spare_map.csv``) gives every spare cell's instance, master, group and
place, for metal-only ECOs on the base layers of 1.3 (*Quetzal-DTS release
1.3: base layers*, Metal-only ECOs).

Release 1.4 changes the metal layers of 1.3 alone, so its LEF, pins and pin
order are those of 1.3 and 1.1. Its views are written the same way from
``build/r14`` into ``build/r14/views_1125`` and ``build/r14/views_1200``
(``make r14-checks``). The netlist and SPEF differ from those of 1.3 in the
27 used spare cells and the nets of the round, and the Liberty views carry
the 1.4 timing. ``ID`` reads 0x51445402, which tells software the 1.4
function from that of 1.0 to 1.3. ``doc/spare_map_14.csv`` marks each spare
cell free or names the nets on its pins, and ``doc/eco_changes_14.csv``
lists every pin that the round connected anew.

Release 2.1, the delivered block, has the outline, pins and pin order of
2.0. Its views are written from ``build/r21`` with the 1.1 function
constraints (``make r21-checks``). Its base layers come from the power
patches alone, and the queue error mend is made in their metal layers, so
the netlist and SPEF hold two spare flops and six spare gates of group
``g17`` in use; ``doc/spare_map_21.csv`` and ``doc/eco_changes_21.csv`` list
them.

Timing model
------------

Each corner's Liberty is written in a timing session of its own, on the
routed database and its parasitics, with the function constraints less the
ports' driving cells. The model writer of the router gives the arcs of most
ports. It refers every check and delay to the port of the clock's master, so
it times the AXI ports against ``core_clk``, although their registers take
only every second edge, and it gives ``cfg_clk_out``, which carries a clock
and no data, no arc. The same session therefore times the AXI ports from
``cfg_clk_out`` at its pin, where their budgets count from, and
``flow/axi_model.py`` puts these figures and the arc of ``cfg_clk_out``
into the view. Every figure is a slack of the routed block at that corner,
taken with the AXI budgets and the uncertainty of ``cfg_clk`` and
``cfg_clk_out`` set to zero, so the figures include the block's derates and
its clock reconvergence credit.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 24 26

   * - Pins
     - Arcs
     - Related pin
     - Table axes
     - Figure
   * - ``cfg_clk_out``
     - ``rising_edge``, early and late
     - ``core_clk``
     - ``core_clk`` transition 0 to 320 ps, load 0 to 92.16 fF
     - arrival of ``cfg_clk`` at the port after its core edge, the first
       for the rise and the second for the fall
   * - AXI inputs with a path (61 bits)
     - ``setup_rising``, ``hold_rising``
     - ``cfg_clk_out``
     - input transition 0 to 320 ps
     - 1777.8 ps less the setup slack, and the hold slack negated
   * - AXI outputs and ``irq`` (42 bits)
     - ``rising_edge``, early and late
     - ``cfg_clk_out``
     - load 0 to 92.16 fF
     - 1777.8 ps less the setup slack (late), and the hold slack (early)
   * - other ports
     - as the writer gives them
     - ``core_clk``, ``lane_clkN``
     -
     -

Early arcs stand in the groups with an ``sdf_cond``, as the writer puts
them. A timer takes both groups as arcs, the later one for late paths and
the earlier one for early paths. The address bits 1 and 0 and the ``prot``
inputs reach no register and have no arc. At the slow corner of release
1.0, for example, the writer gave ``axi_arvalid`` a setup of 93.1 ps to
``core_clk`` (rising data at zero transitions), where the view has 390.9 ps
to ``cfg_clk_out``, and ``cfg_clk_out`` follows ``core_clk`` by 286.3 ps
early and 332.9 ps late at 4 fF.

These forms were tried on a small Liberty cell in OpenSTA 3.1.0 and in the
router:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Form
     - OpenSTA 3.1.0
     - Router
   * - a ``generated_clock`` group in the cell, divided by 2 from the
       clock input
     - read, but no clock is made
     - read, but no clock is made
   * - checks and delays related to an output pin that carries a clock
     - arcs built, with warning 1212 for each timing group
     - arcs built
   * - tables on the load of the related output pin
       (``related_out_total_output_net_capacitance``)
     - applied to checks and not to delays
     - left out, with a warning

The view uses the second form. Checks against ``core_clk`` moved one core
period earlier were not tried. A timer takes the later of two delay groups
for late paths, so an output's late delay moved one core period earlier
would give way to its early one, and the outputs could not take that form.

Using the model
---------------

A top reads the view of a corner and defines the master's clock on the
block's pin, divided by two from ``core_clk``. The model already holds the
block's derates, so the top's own must not apply to it::

   read_liberty quetzal_dts_slow.lib
   read_verilog top.v
   link_design top
   create_clock -name core_clk -period 888.9 [get_ports core_clk]
   create_generated_clock -name axi_clock -source [get_ports core_clk] \
     -divide_by 2 [get_pins u_dts/cfg_clk_out]
   set_propagated_clock [all_clocks]
   set_timing_derate -early 1.0 -cell_delay [get_lib_cells quetzal_dts_slow/quetzal_dts]
   set_timing_derate -late 1.0 -cell_delay [get_lib_cells quetzal_dts_slow/quetzal_dts]

Without the generated clock the AXI ports are not timed. Clock
reconvergence pessimism removal must stay on, as it is by default, because
it cancels the spread of the ``cfg_clk_out`` arc (about 47 ps at the slow
corner in release 1.0), which the AXI figures already account for.

The model has these limits:

* The AXI figures hold for 4 fF on ``cfg_clk_out``, the load of the
  constraints. The arc of ``cfg_clk_out`` follows its load and the registers
  inside do not, so each fF away from 4 fF moves every AXI check and delay
  by 3.5 ps at the slow corner and 1.5 ps at the fast one in release 1.0.
  More load makes input setup and output hold optimistic, less load input
  hold and output setup. A top must load the pin with 4 fF, time AXI flat,
  or keep that margin.
* The AXI figures are the worst of each port's paths at each transition or
  load, with every path exception of the function constraints. The writer's
  arcs of the other ports leave out the exceptions that name inner pins
  with ``-through`` or ``-to``, so they can be tighter than the block.
* OpenSTA gives warning 1212 for each timing group related to
  ``cfg_clk_out``, 206 in each view, and builds the arcs.

``make check-axi-model`` times a test top with a master register on every
AXI bit, clocked from ``cfg_clk_out`` through one ``BUFx12f`` root. It is
timed once with the view and once flat, with the block's netlist and SPEF,
at the slow and fast corners. The router times both, and OpenSTA reads the
view as well. The top's net on ``cfg_clk_out`` is loaded to 4 fF. The check
passes if every setup and hold check of the master's registers is met in
each of these timings, and if no register's setup or hold slack differs
from flat by more than 5 ps. Otherwise it fails and names the master's
worst path. The top's ``core_clk`` has a period of 888.9 ps and 26.7 ps
of setup uncertainty, and ``cfg_clk`` and the master's clock have 53.4 ps,
unless ``AXI_PERIOD``, ``AXI_CORE_UNCERTAINTY`` and ``AXI_CFG_UNCERTAINTY``
give other figures in ps (833.33, 25 and 50 for speed grade 1200).

The master stays as it is for every release, so that the check judges the
block against one fixed neighbour. Its clock root is a
``BUFx12f_ASAP7_75t_SL`` after the pin and its registers are
``DFFHQNx1_ASAP7_75t_R``. Its clock insertion after the pin is taken late,
as its hold checks see it, with the top's derates. The figures are from the
1.0 run below:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Insertion after the pin, flat / view
     - Hold time of the registers
     - Insertion plus hold time
   * - slow
     - 39.0 / 39.5 ps
     - 29.8 ps
     - 68.8 ps
   * - fast
     - 23.0 / 23.2 ps
     - 14.8 ps
     - 37.8 ps

At the fast corner the master keeps within the 52 ps that release 1.1 lets
a master assume (AXI master). At the slow corner it takes 16.8 ps more, so
with its 8 ps of uncertainty its hold is met only if every AXI output holds
for 76.8 ps after the pin, 16.8 ps longer than the 1.1 budget. The block's
own check of that budget, with the 8 ps of uncertainty of ``cfg_clk_out``,
demands 68 ps. On 1.1 the check therefore passes at the slow corner only if
the outputs hold about 9 ps longer than the block's constraints demand.

For release 1.1, ``make check-axi-model VIEW_BUILD=build/eco
VIEW_SDC=build/eco/src/constraints/func.sdc`` on the views of the 1.1 build
of run 020 (commit ``5d8c4af``) passed. The master's worst output hold slack
is +69.3 ps at the slow corner and +25.8 ps at the fast corner flat (+68.7
and +25.6 ps with the views), so its hold is met at both corners. Input
setup and hold and output setup are those of 1.0 within 34 ps, every one
positive.

For release 1.0, these are the worst slacks in ps over the master's
registers, from ``make check-axi-model`` on the views that ``make views``
built from the routed build of run 014 (commit ``a68a781``):

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 16 16 16

   * - Corner
     - Timing
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - slow
     - flat
     - 1121.3
     - 227.4
     - 1328.8
     - -11.3
   * - slow
     - view, router
     - 1119.7
     - 230.3
     - 1331.2
     - -12.3
   * - slow
     - view, OpenSTA
     - 1119.7
     - 230.3
     - 1331.2
     - -12.3
   * - fast
     - flat
     - 1432.2
     - 104.1
     - 1519.1
     - -10.3
   * - fast
     - view, router
     - 1431.3
     - 105.5
     - 1520.1
     - -10.8
   * - fast
     - view, OpenSTA
     - 1431.3
     - 105.5
     - 1520.1
     - -10.8

The largest difference of one register is +3.2 ps (the hold of the
``axi_wvalid`` register, slow). Since the check judges the master it fails
on this build, with the same slacks, the insertion above and this line
(``make check-axi-model THREADS=4`` at commit ``f28a0a2``, on the views of
run 014, which ``make views`` rebuilt byte for byte)::

   check-axi-model: FAIL (the master misses hold by 12.3 ps from
   block/axi_bresp[0] to capture_axi_bresp_0/D, model, slow; largest
   difference from flat +3.2 ps (launch_axi_wvalid hold, model, slow),
   tolerance 5 ps)

Before the check judged the master, the same target was run three more
times on that build:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Largest difference from flat
   * - ``AXI_CORNERS=typical``
     - +2.1 ps, PASS
   * - ``AXI_CLOCK_LOAD=``, the root's pin alone on ``cfg_clk_out``
       (about 2.5 fF)
     - +7.9 ps (``axi_wvalid`` hold, slow), FAIL
   * - ``AXI_MODEL_DIR=build/quetzal_dts/timing_model``, the writer's
       model
     - -1193.1 ps (``axi_bresp[0]`` setup, slow), FAIL, with input hold at
       -97.2 ps and output hold at +311.3 ps where flat has 227.4 and -11.3

At commit ``f28a0a2`` the runs at ``AXI_CORNERS=typical`` and at
``AXI_CLOCK_LOAD=`` fail on the master as well, which misses hold on
``axi_bresp[0]`` by 12.7 ps and 10.4 ps (view), with the same differences
from flat.

In release 1.0 the master of the test top misses hold on ``axi_bresp[0]``
in every timing, because its clock reaches its registers a root buffer
after the pin. The earliest AXI output of 1.0 changes 64 ps (slow) or 34 ps
(fast) after the pin. With 1.0 a master's clock insertion after
``cfg_clk_out``, with its hold time and the 8 ps of uncertainty, must stay
below that, or the master must delay those inputs.

Flat timing
-----------

A top that needs AXI closer than the limits above times it flat, with the
block's netlist, SPEF and function constraints read with its own::

   read_liberty ...   # the kit's cells and fakeram7_2048x39.lib at the corner
   read_verilog quetzal_dts.v
   read_verilog top.v
   link_design top
   read_spef -path u_dts quetzal_dts.spef
   read_sdc top.sdc

where ``top.sdc`` takes the clocks and the case analysis of
``quetzal_dts.func.sdc`` at the instance::

   create_clock -name core_clk -period 888.9 [get_ports core_clk]
   create_generated_clock -name cfg_clk -source [get_ports core_clk] \
     -divide_by 2 [get_pins {u_dts/cfg_clock.select/Y}]
   create_generated_clock -name axi_clock -source [get_pins {u_dts/cfg_clock.select/Y}] \
     -divide_by 1 [get_pins u_dts/cfg_clk_out]
   set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]
   set_propagated_clock [all_clocks]

with the uncertainties and derates of the function constraints. Their lane
crossing and reset exceptions are needed with the instance path for the
rest of the block, and the port budgets give way to the top's own paths.
Three things were found in the test top on release 1.0:

* The master's clock must be generated from ``cfg_clk`` as above. Generated
  from ``core_clk``, it shares no clock path with ``cfg_clk`` in the router,
  which then gives no reconvergence credit (35.1 ps lost at the slow
  corner), and OpenSTA gives 29.8 ps of it.
* ``scan_in`` must be held at 0, as in the function constraints. Otherwise
  the first register of the ``cfg_clk`` chain (``registers.ar_addr[4]``)
  takes the setup of either scan input value, 7.6 ps more.
* The router's ``read_spef -path`` keeps the parasitics of the block's port
  nets. OpenSTA 3.1.0 drops those of 625 port nets with warning 1655, so
  flat timing in OpenSTA leaves out the wires at the block's edge.

Checks of the views
-------------------

``make check-views`` holds the views in ``build/quetzal_dts/views``, or in
the views folder of ``VIEW_BUILD``, to each other and to the floorplan.
Every port bit of the netlist must be a pin of the LEF and of each Liberty
view with the same direction, every bus must have the netlist's range, and
no view may have other signal pins. Every signal pin of the LEF must lie on
its edge (the specification, Strips and pins) and on M7 or below, and
``VDD`` and ``VSS`` must lie on M9 alone.
``make check-views-faults`` removes ``irq`` from a copy of the LEF and
``axi_wvalid`` from a copy of the slow Liberty, in
``build/quetzal_dts/checks/views/faults``, and passes only if the check
fails on each for that pin. On the views of release 1.0 (run 014)::

   check-views: PASS (742 port bits of 57 ports in the netlist, the LEF and 3
   Liberty views, on their planned edges at or below M7, VDD and VSS on M9)
   check-views-faults: PASS (check-views fails without irq in the LEF and
   without axi_wvalid in the slow Liberty)

Supply
======

The supply pins are ``VDD`` and ``VSS``, M9 straps 1.6 um wide on a
21.6 um pitch, the two nets 3.6 um apart: six ``VDD`` straps and seven
``VSS``, the last ``VDD`` strap at x = 116.76 um. The grid below them has
straps on M8, M7, M6 and M5 and followpin rails on M1 and M2, and M5 straps
cross the SRAMs' M4 supply pins.

The static IR figure assumes C4 bumps on a 43.2 um grid, ``VDD`` and ``VSS``
in a checkerboard, each bump feeding the M9 strap under it over 12 um. The
chip must place its bumps on that pattern over the block, or feed the M9
straps at least as densely. Slices side by side see the pattern at different
offsets, so the figure is taken at the offset that leaves the fewest bumps on
a rail, 22 ``VDD`` and 27 ``VSS``, with a bump feeding a strap of its rail
within 10.8 um of it. Every offset is listed in ``doc/bump_offsets_c.txt``.
A chip that feeds the straps from bumps farther away must check its own drop.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - static drop, bump to cell, worst rail
     - 2.37% (16.6 mV, ``VSS``), sign-off run 060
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
