==============================
Quetzal-DTS speed grade 1200
==============================

Speed grade 1200 is release 1.1 with ``core_clk`` at 1.2 GHz at the slow
corner (SS, 0.63 V, 100 C), for a receiver at 4.8 GS/s. ``cfg_clk`` is still
``core_clk`` divided by two inside the block (600 MHz), and the lane clocks
run at 300 MHz. The RTL is that of 1.1, and the outline, pin map and macro
places are those of 1.1. The port delays are the neighbours' and stay in ns,
and scan shift is unchanged. It is released as 1.2.

The grade is built as an ECO on the routed database of 1.1. Every cell of
1.1 keeps its place and every wire stays. The only change is the threshold
flavour of 56 cells on the paths that the shorter period breaks. The kit's
R, L and SL flavours of a cell share one footprint and one pin layout, so a
swap needs neither legalization nor routing. Releases 1.0 and 1.1 are left
as they are, and no file that their builds read changes.

Sources
=======

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``signoff/quetzal_dts_1200.limits.toml``
     - the locked limits of the grade: the periods, 3% setup uncertainty,
       the port budgets, throughput, latency and outline goals, and each
       SRAM at 3.2 mW for power and IR drop
   * - ``grade1200/constraints.patch``
     - the function constraints, applied after ``eco/constraints.patch`` to
       a copy in ``build/grade1200/src`` (``make g12-src``)
   * - ``grade1200/design.json``
     - the design description, with the 1.1 RTL and the 1200 clocks, from
       which the testbench takes its period
   * - ``grade1200/edits.tcl``
     - the threshold swaps of the round
   * - ``grade1200/start.sha256``
     - the SHA-256 of the routed DEF of release 1.1 (run 020), the only
       layout that the round starts from
   * - ``flow/quetzal_dts/grade1200.tcl``
     - the round
   * - ``signoff/quetzal_dts_1200.toml``
     - the sign-off configuration, with the ``[frozen]`` table and the
       round's bounds

Constraints
===========

The periods are those of the design description, 833.33 ps on ``core_clk``
and 3333.33 ps on the lane clocks, and ``cfg_clk`` follows at 1666.66 ps.
Sign-off holds the constraints' period to the description's target of
0.83333 ns, which 833.333 ps exceeded by 3 fs
(runs 022 and 023). Every other rule of the 1.1 constraints stands.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.1
     - 1200
     - Rule
   * - ``core_clk`` period
     - 888.9 ps
     - 833.33 ps
     - 1.2 GHz
   * - ``cfg_clk`` and ``cfg_clk_out``
     - 1777.8 ps
     - 1666.66 ps
     - divided by two
   * - lane clocks
     - 3555.6 ps
     - 3333.33 ps
     - a quarter of ``core_clk``
   * - setup uncertainty, ``core_clk`` / ``cfg_clk`` / lanes
     - 26.7 / 53.4 / 106.7 ps
     - 25 / 50 / 100 ps
     - 3% of the period
   * - Gray pointer bus, launch flop to first synchronizer flop
     - 350 ps
     - 330 ps
     - see below
   * - flags, buffer words and asynchronous inputs
     - 400 ps, one core period
     - 400 ps, one core period
     - unchanged rules
   * - AXI outputs and ``irq``, minimum output delay
     - -60 ps
     - -60 ps
     - unchanged

A lane's write-pointer and read-pointer crossings, with the skew of the lane
and core trees (80 ps each at most), must stay below one core period. At
833.33 ps that leaves each bus (833.33 - 160) / 2 = 336.7 ps. The
constraints hold each bus to 330 ps, which gives 2 x 330 + 2 x 80 = 820 ps.
The specification's 400 ps for a bus and 150 ps between its bits stand.
Shift mode reads ``constraints/shift.sdc`` unchanged.

The 1.1 layout at 1.2 GHz
=========================

``make grade1200-before`` times the routed 1.1 database with the 1200
constraints, by sign-off (``--only timing``) on its own extraction and by
``make margins`` on that extraction and those resolved constraints. Only
``core_clk`` register paths miss, all at SS. Every port group, ``cfg_clk``,
the lane clocks and hold keep their margins. The figures are in ps, from
run 025 (the round's own session gives the classes, on the same
extraction).

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Path class
     - Worst slack
     - Endpoint
   * - SRAM read, add and write of a bank
     - -9.1
     - ``accumulate.banks[0].bank.ram.macro/wd_in[21]``; banks 0, 1, 3, 5
       and 6 miss
   * - Farrow interpolator products
     - -9.0
     - ``interpolate.output_sample[0].interpolator.component[0].high2[13]``
   * - resampler phase recurrence (one cycle)
     - +88.5
     - ``interpolate.phase[36]``
   * - spectrum outputs
     - +34.9
     - ``spec_data[126]``
   * - sample outputs
     - +93.1
     - ``smp_valid``
   * - AXI inputs and outputs at 600 MHz
     - +169.4 / +180.2
     - ``registers.aw_addr[4]`` / ``axi_awready``
   * - hold, function, FF
     - +5.4
     - ``axi_rdata[0]``, as in 1.1
   * - hold, shift, FF
     - +7.7
     - ``lane2_up``, as in 1.1

Sign-off counted 13 endpoints under zero, 41 ps in all. The SRAM path is
one whose logic is already SLVT: it runs from ``rd_out`` through the
39-bit add to ``wd_in`` of the same macro, so no clock skew helps it, and
what is left in R flavour is the chain of hold buffers in front of
``wd_in``. The worst hold through each of those buffers was 37 ps or more
in every mode and corner before the round, so they can give a few ps.

Choice of implementation
========================

The misses are a few ps on a few dozen endpoints, and everything else holds
its margin at the new period. A threshold swap in place closes them and
keeps the 1.1 layout, its clock trees, Gray buses and hold cells as they
are, where a new layout would open all of them again. No RTL change is
needed.

The round
=========

``make grade1200`` builds the round from committed files:

#. ``flow/quetzal_dts/grade1200.tcl`` loads the routed database of 1.1,
   checked by ``grade1200/start.sha256``, with the parasitics that sign-off
   extracted from it (``build/signoff/eco/parasitics``) and the 1200
   constraints in both modes.
#. ``grade1200/edits.tcl`` takes every endpoint under a setup margin of
   10 ps at SS. Along its worst path, from the start, each cell that is not
   yet SLVT tries its fastest flavour, then the next. A swap stands if it
   gains setup at the endpoint and leaves the worst hold through the cell,
   over both modes and corners, at 10 ps or more, or no worse than it was.
   Each cell is tried once, and the endpoint is left once it meets the
   margin. Up to five rounds repeat this on what is still under it.
#. The round then checks that no cell was added, removed or moved, and that
   every change is a flavour of the same cell whose pins have the same
   shapes, and stops otherwise. It writes the database, DEF and netlist
   without routing again, extracts the parasitics for the views, and make
   merges the GDS.

``make signoff`` runs the round after the whole sign-off of 1.1, then the
whole sign-off of the grade (``build/signoff/grade1200``).
``make grade1200-checks`` runs the project's checks on the grade's build at
its own periods, builds its views (``VIEW_BUILD=build/grade1200``) and
checks them, and runs the lane reset cases at ``+period_ns=0.83333``.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Cells
     - Swaps
     - Flavour before, all to SL
   * - hold buffers in front of ``wd_in``
     - 33
     - R
   * - gates and full adders of the SRAM add, the interpolator and the
       mixer
     - 16
     - 6 R, 10 L
   * - registers that launch interpolator and mixer paths
     - 7
     - 4 R, 3 L

A swap gained from 0.3 to 27.9 ps at its endpoint. The worst hold through
any swapped cell is 10.7 ps afterwards, and 33.7 ps through the hold
buffers of ``wd_in``.

After the round the worst setup slack at SS is +10.2 ps in the round's
session and +10.2 ps at sign-off, and no other figure moves: hold, the port
groups, the phase recurrence and the clock trees are those of 1.1. The SLVT
share rises from 13.15% to 13.26% of 51,480 cells.

Frozen figures and bounds
=========================

Sign-off's ``frozen`` check compares the final layout with the routed DEF of
1.1 and keeps ``placement``, ``pins``, ``pin_order``, ``outline`` and
``ports``, with no exception. The goals bound the figures:

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Figure
     - Bound
     - Run 025
     - Derivation
   * - ``cells_moved``
     - 0
     - 0
     - a swap keeps the footprint, and the round stops if a cell moves
   * - ``cells_added``
     - 0
     - 0
     - the round adds nothing, since hold keeps its margin
   * - ``cells_removed``
     - 0
     - 0
     - nothing is removed
   * - ``cells_resized``
     - 94
     - 56
     - twice the 47 endpoints that are under the 10 ps margin before the
       round. It took from none to four swaps an endpoint, 56 in all, since
       some endpoints met the margin through swaps made for others
   * - ``nets_rerouted``
     - 0
     - 0
     - a swap keeps the pins where they were, so no wire changes
