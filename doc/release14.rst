==================================================
Quetzal-DTS release 1.4: per-lane overflow status
==================================================

Release 1.4 tells software which lane dropped a word at a full buffer.
``STATUS[15:12]`` (``LANE_OVERFLOW``) hold one sticky bit per lane beside the
summary bit 9, and ``ID`` reads 0x51445402. The change is made in the metal
layers of the routed 1.3 database alone: 27 spare cells of four groups are
rewired, and no cell is added, removed, moved or resized, fill included. The
layout is signed off twice, at 1.125 GHz with the constraints of 1.1 and at
1.2 GHz with those of speed grade 1200. Releases 1.0 to 1.3 are left as they
are, with their bench, and still rebuild byte for byte.

Function
========

Bit 12 + N of ``STATUS`` is set by lane N's overflow event exactly as bit 9 is
set by any lane's. A write of 1 to the bit with ``axi_wstrb[1]`` set clears
it, a new event wins over a clear in the same cycle, and the register
domain's synchronous reset clears it. The bits have no interrupt enable of
their own, so ``irq`` is raised by bit 9 and ``IRQ_ENABLE[9]`` as before.
The register map is in *Quetzal-DTS interface*, Registers.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Field
     - 1.0 to 1.3
     - 1.4
   * - ``ID``
     - 0x51445401
     - 0x51445402
   * - ``STATUS[15:12]``
     - reserved, read 0
     - ``LANE_OVERFLOW[3:0]``, write 1 to clear

The RTL change is ``eco/r14/rtl.patch`` on the 1.1 RTL, in ``axi_regs``
alone. It adds four plain flops with the synchronous reset that ``axi_regs``
already uses, with no clock gate and no scan cell, which is what the spare
kinds can build.

Sources
=======

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``eco/r14/rtl.patch``
     - the 1.4 RTL change, applied by ``make r14-src`` to a copy of the 1.1
       RTL in ``build/r14/src``
   * - ``eco/r14/bench.patch``
     - the 1.4 testbench change, applied to a copy of ``tb/`` in the same
       folder; ``tb/`` and its lock stay as they are
   * - ``eco/r14/design.json``, ``eco/r14/design_1200.json``
     - the design files of 1.4 at 1.125 and 1.2 GHz, made from those of 1.1
       and of the grade with the 1.4 RTL and bench
   * - ``eco/r14/assignment.csv``
     - the round's input: every pin that changes net, with the new net and
       its use
   * - ``eco/r14/start.sha256``
     - the SHA-256 of the routed 1.3 DEF, the only start of the round
   * - ``flow/quetzal_dts/spare_eco.tcl``
     - the metal-only round
   * - ``scripts/eco_leaves.tcl``, ``scripts/eco_leaves.py``
     - the round's timing of touched leaves and added nets, before and after
   * - ``signoff/quetzal_dts_14.toml``, ``signoff/quetzal_dts_14_1200.toml``
     - sign-off at each clock, on the same DEF, GDS and netlist of
       ``build/r14``

``make r14`` runs the round in ``build/r14`` and synthesizes the 1.4 RTL with
the 1200 function constraints (``build/r14/synth.v``), which is sign-off's
reference for ``equiv``. The round starts only from a 1.3 DEF whose SHA-256
is that of run 029.

Logic from spares
=================

Each lane takes one group's gates and a spare flop. The flop holds the bit
(its ``QN`` is the inverted bit), and the gates compute the next state and
the read data from nets that the 1.3 netlist already has: the lane's
inverted event (the XOR of its overflow toggle and ``overflow_seen``), the
status write enable with strobe 1 that clears bits 11:8, the write data bit,
the register domain's reset, and the status address select of the read mux.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Cell
     - Function
     - Inputs
   * - ``aoi22``
     - clear or reset, inverted
     - status write enable, write data bit 12 + N, reset, tie-high
   * - ``inv``
     - clear or reset
     - the ``aoi22``
   * - ``oai22``
     - next state: the event without reset, or the bit without clear
     - inverted event, reset, inverted bit, clear or reset
   * - ``dff``
     - the bit, on a ``cfg_clk`` leaf
     - the ``oai22``
   * - ``nor2``
     - the bit at the status address
     - inverted status select, inverted bit
   * - ``xor2``
     - read data bit 12 + N
     - the 1.3 read data bit, the ``nor2``

The ``xor2`` adds the new term to the read data as an OR would, since bits
15:12 of the 1.3 read mux are 0 at the status address, the only address at
which the ``nor2`` is high. ``ID`` bit 0 is cleared by tying its term in the
read mux (pin C of the ``AO221`` of read data bit 0) to a group's tie-low,
and bit 1 is set by an ``xnor2`` and an ``inv`` that add the ID address
select to read data bit 1 in the same way. Sign-off's ``equiv`` proves the
result register by register against the synthesized 1.4 RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 28 20

   * - Lane
     - Gates
     - Flop
     - Clock leaf
     - Read data pin
   * - 0 (bit 12)
     - ``g54``
     - ``spare_g54_dff_1``
     - ``clknet_leaf_6_net4832``
     - ``_053315_/A1``
   * - 1 (bit 13)
     - ``g00``
     - ``spare_g00_dff_1``
     - ``clknet_leaf_8_net4832``
     - ``_053326_/A3``
   * - 2 (bit 14)
     - ``g01``
     - ``spare_g01_dff_1``
     - ``clknet_leaf_2_net4832``
     - ``_053338_/A3``
   * - 3 (bit 15)
     - ``g55``
     - ``spare_g54_dff_2``
     - ``clknet_leaf_6_net4832``
     - ``_053348_/A1``

The groups are the four nearest the register file's read mux in the west
strip and the south band. Lane 3's gates are in ``g55``, which has no
``cfg_clk`` leaf within reach, so its flop is ``g54``'s second one. Each flop
takes its clock from the nearest ``cfg_clk`` leaf net that drives no AXI port
register and lies off the ``cfg_clk_out`` branch: leaves 9 to 11 share the
branch of ``cfg_clk_out`` and drive the AXI port registers, leaf 4 drives
``aw_addr`` and ``w_strb``, and leaf 5 drives the reset synchronizer whose
output gates the AXI handshakes. The status select inverter is ``g54``'s
second ``inv``, and the ID gates are ``g00``'s ``xnor2`` and second ``inv``.
No spare buffer is used, so every buffer near ``axi_regs`` is left for a hold
repair.

The round
=========

``flow/quetzal_dts/spare_eco.tcl`` reads the routed 1.3 database, starts
incremental global routing, and connects each pin of the assignment to its
net, creating the nets named ``eco14_*``. Spare cells and their tie nets are
dont_touch, which also bars a change of connection, so the round clears the
mark while it connects and sets it again. It then checks that every touched
net has one driver and a load and that no cell was added or changed,
destroys the wires of every net whose pins changed, ends incremental global
routing and routes those nets in detail. It fails on any router violation,
on a cell that moved during routing, and on an unreadable router report.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Round
   * - pins connected anew
     - 97 (91 on spare cells, 6 on cells of the read mux)
   * - nets created
     - 27
   * - nets with changed pins, routed again
     - 55, three ``cfg_clk`` leaves among them
   * - other nets that the router changed
     - 1 (``_005765_``, a mixer net detoured over 0.4 um on M3 beside the
       overflow XOR gates)
   * - router violations, antenna faults
     - 0, 0
   * - cells added, removed, moved or resized
     - 0

The round takes about 30 seconds, and at 4 and 8 threads it wrote the same
DEF.

Timing of the round
===================

An added sink loads its leaf and the reroute redraws the whole leaf, so the
clock moves at every other sink of that leaf, with no hold cell to add
afterwards. ``make r14-leaves`` times every path launched or captured by a
register on a touched leaf, every path through an added net, and the clock
arrival at every sink of the touched leaves, on 1.3 and on 1.4, each on its
own extraction: setup at SS and hold at FF, in function at both clocks and
in shift. Each mode, clock and corner is a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 14 14 14 14

   * - Mode
     - Check
     - Arrival moved at other sinks
     - Touched leaves, 1.3
     - Touched leaves, 1.4
     - Added sinks
     - Added nets
   * - function, 1.125 GHz
     - setup
     - 4.9 ps
     - +99.4
     - +95.2
     - +386.8
     - +250.8
   * - function, 1.125 GHz
     - hold
     - 3.5 ps
     - +16.3
     - +15.9
     - +27.4
     - +27.4
   * - function, 1.2 GHz
     - setup
     - 4.9 ps
     - +45.5
     - +41.4
     - +334.6
     - +198.7
   * - function, 1.2 GHz
     - hold
     - 3.5 ps
     - +16.3
     - +15.9
     - +27.4
     - +27.4
   * - shift
     - setup
     - 2.7 ps
     - +4037.7
     - +4037.7
     - +4227.8
     - +3853.2
   * - shift
     - hold
     - 2.1 ps
     - +16.4
     - +15.9
     - +27.4
     - +27.4

Slacks are in ps over the 118 sinks that the three leaves had in 1.3, and
over the four added flops. The set path is a ``core_clk`` to ``cfg_clk``
transfer, launched by the lane's overflow toggle at a ``core_clk`` edge and
captured at the next ``cfg_clk`` edge, one core period later at worst
(888.9 ps at 1.125 GHz). Its worst slack is +386.8 ps at 1.125 GHz and
+334.6 ps at 1.2 GHz, on lane 3, whose event net runs about 100 um from the
XOR gate near ``overflow_seen`` to ``g55``. The touched leaves drive no port
register, so the port budgets and the skew at port registers are those of
1.3, which both sign-offs judge again.

The session's timer by default takes the inputs of one gate that switch
together by a model of its own, which sign-off's timer does not, and read the
detector's full-adder sum arcs about 15 ps faster at FF (run 031). Every
corner session of the project's checks, this one included, now turns that
off, and agrees with sign-off within 0.3 ps on paths that end at a register.

Testbench
=========

``eco/r14/bench.patch`` expects ``ID`` 0x51445402 and compares bits 15:12 in
every ``STATUS`` read. Overflows cannot happen with the lane clocks at their
own rate, so the relink run drives each lane's clock fast in a burst, which
sets that lane's bit and bit 9 alone, and checks the clear with and without
``axi_wstrb[1]``, writes of 0, the unmapped aliases of ``STATUS``, a clear
stepped across the cycle of the event, the register reset and the absence of
``irq`` from the new bits. The same patch kills the two mutant survivors of
1.1 to 1.3 (*Quetzal-DTS verification plan*, Release 1.4 testbench).

Results
=======

Runs 032 (1.2 GHz) and 033 (1.125 GHz) are the whole sign-offs of the
development build. ``make signoff`` on a clean checkout of the release
commit (run 037) rebuilt 1.0 to 1.3 and the same 1.4 DEF, and signed off
all seven configurations again with the same verdicts and figures; run 036
is the release run of ``quetzal_dts_14``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - 1.125 GHz
     - 1.2 GHz
   * - setup, function, SS / TT / FF
     - slack >= 0
     - +84.9 / +208.9 / +247.0 ps
     - +31.1 / +167.7 / +211.4 ps
   * - hold, every mode and corner
     - slack >= 0
     - +9.0 ps (FF)
     - +9.0 ps (FF)
   * - ``equiv`` against the synthesized 1.4 RTL
     - every point
     - 11,957 registers, 297 outputs
     - the same
   * - ``frozen``: ports, pins, pin order, outline, placement, base layers
     - unchanged
     - unchanged; 0 cells added, removed, moved or resized, 56 nets
       rerouted
     - the same
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 90%
     - 99.5%, 99.5%
     - 99.5%, 99.5%
   * - port skew at port registers, ``cfg_clk`` (SS)
     - 88.9 and 83.3 ps
     - 4.3 ps
     - 4.3 ps
   * - static IR drop
     - 3% per rail
     - 1.85%
     - 1.98%
   * - power at TT, workload
     - none
     - 81.0 mW
     - 86.3 mW
   * - DRC
     - no marker beyond a stock block's
     - 142 ``M4.S.2`` in the SRAM abstract
     - the same

Every figure that does not depend on the change is that of 1.3: the
insertion (286.2 ps for ``core_clk``), skew, Gray bus and crossing figures,
the SLVT share (7.30% of 52,175 cells) and the test top's AXI margin
(+47.3 ps), all from ``make r14-checks``. The margins session reads +4.0 ps
on ``cfg_clk_out`` in shift at FF, its smallest slack, at both clocks.
``check-clocks`` keeps the four used spare flops in ``cfg_clk``, and
``check-scan`` names them as functional flops on no chain, so 11,933 of
11,937 flops are on a chain. The free spares, 799 cells, still reach every
site within 27.9 um.

Both configurations end on one row of ``signoff/pending``: the ``drc``
markers of 1.3, 142 ``M4.S.2`` markers with the same first coordinates, each
inside the SRAM abstract beside a pin (``make check-sram-markers``).

Open
====

- The ``drc`` row, so release 1.4 is not signed off.
- The relink run overflows a lane with a clock burst, and the resets run
  kills the ``banks[0].bank.rst`` survivor with an ``rst_n`` pulse of one
  core period, below the minimum of four; both stimuli lie outside the
  specification.
- A spare counts as free while its inputs are on its own ties, whatever its
  output drives, and ``check-scan`` reports the used spare flops without a
  limit to fail on.
- The round's branch for a pin without an access point has not run.
