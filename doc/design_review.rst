=========================
Quetzal-DTS design review
=========================

The plan was reviewed before design work by readers who had only the
statement of work and the plan, and each finding below comes with the case
that shows it. A second review of the changed frame boundaries and reset
added four cases (C1 to C4). All fixes are part of *Quetzal-DTS
specification*. The last column names the testbench run, or the first full
pass of the flow, that covers the finding.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 38 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Steps committed in two consecutive frames. Spectrum F comes back
       from the FFT after frame F + 1 has loaded its own offset, so three
       offsets are live while shadow and active registers hold two, and
       spectrum F is added B - A channels away without any flag.
     - serious
     - A commit copies the shadow set at once into a committed set, and a
       pending bit answers a further commit with SLVERR until that frame
       starts. Each whole frame carries its bin offset in a frame queue
       record that ``bin_first`` pops.
     - commits
   * - O2
     - Frames counted at the ``smp_`` port switch the resampler 13 cycles
       and the NCO about 19 cycles late, and frames counted as 16,384 NCO
       inputs drift by up to 16 samples a frame.
     - minor
     - The resampler counts frames at its phase recurrence and predicts,
       one frame ahead, the input sample of the next frame's first output,
       where the NCO switches.
     - commits
   * - O3
     - The 440 ps north output delay, counted from ``core_clk`` at the pin,
       leaves 55 ps after a 350 ps clock tree.
     - not a fault
     - Not a fault. Port budgets count from the mean register arrival, which
       leaves 422 ps, and the ``spec_`` registers must stay within the port
       skew bound. The reference is now stated in the timing budgets.
     - sign-off run 011: port budgets pass in ``sdc`` and ``slack``, port
       skew 27.3 ps in ``clocks``
   * - B1
     - AXI timed against the mean register arrival. With ``cfg_clk_out``
       at 300 ps and the registers at 420 ps, a 700 ps output path passes
       but misses the master's setup by 76 ps, and inputs need 128 ps of
       hold delay that nothing asks for.
     - serious
     - AXI budgets count from ``cfg_clk_out`` at its pin, and the
       ``cfg_clk`` registers are balanced to ``cfg_clk_out``.
     - sign-off run 011: the AXI budgets against ``cfg_clk_out`` at its pin
       pass in ``sdc`` and ``slack`` on the routed block
   * - B2
     - The design gives at least 3.9961 samples a cycle, but a goal of 3.99
       passes a faulty slip logic that slips every 512 cycles.
     - minor
     - The goal is 3.995 over the workload's steady state, and
       ``stall_cycles`` (cycles without samples other than the model's
       slips) must be 0.
     - workload
   * - B3
     - The cell limit of 100,000 read as the size of the block.
     - not a fault
     - No change. The limit is a ceiling on what synthesis may produce, at
       twice the estimate. The size of about 50,000 cells is reached by
       choosing ``BUFFER_DEPTH`` and is reported against 50,000, and no
       logic is added to reach it.
     - runs 001 and 008: 43,911 cells at depth 12, the depth chosen
   * - B4
     - The insertion, skew, Gray bus and SLVT targets have no entry in the
       sign-off limits.
     - not a fault
     - No change. The sign-off command has no keys for them at these
       definitions, so the project's own scripts measure them on the routed
       database, and each miss stands in the pending list with its figure.
     - ``make checks`` on the build of run 011: insertion 276.8 ps, skew
       49.1 ps, Gray bus 239.1 ps and 30.1 ps between bits, SLVT 13.2%
   * - L1
     - Lane 3 still locks for 2 us after reset at D = 8. Lanes 0 to 2 hold
       their markers and overflow about 25 ns later, and when lane 3's
       marker arrives 560 words late the readers start on stale words. The
       lane reset also ended tens of ns after ``laneN_up`` fell, and a lane
       that lost a word was never realigned.
     - serious
     - A lane stays in reset while ``laneN_up`` is low and for a settle time
       after it rises. The hunt runs only with all lanes out of reset. A
       holding lane drops its marker when its fill reaches D - 2 and hunts
       for the next, so no lane overflows. A word whose marker bit differs
       from lane 0's word of the same rotation is an alignment error, which
       raises ``irq`` and restarts the hunt.
     - relink, resets, and the model's deskew self-tests for a skew beyond
       the tolerated skew
   * - L2
     - ``rst_n`` falls 1.0 ns after a ``cfg_clk`` edge while ``axi_awvalid``
       and a registered ``axi_awready`` are high. The master counts the
       write as accepted while the slave resets, and then waits for a
       ``bvalid`` that never comes.
     - serious
     - AXI ready and response valid outputs are gated by the ``cfg_clk``
       domain's synchronized reset, which asserts at once, with a written
       timing exception. ``clock_div2`` is held by the core reset, so
       ``cfg_clk`` and ``cfg_clk_out`` are low during reset.
     - axi_reset
   * - L3
     - ``rst_n`` falls 2,000 cycles into frame k while frame k - 1 is in the
       FFT. After release the first ``bin_first`` is spectrum k - 1 but is
       counted as frame 0, so every later offset is one spectrum off and
       spectra from before the reset enter the first integration.
     - serious
     - Each whole frame pushes its record into the frame queue and each
       ``bin_first`` pops one. The FFT drops a partial frame at
       ``smp_first``, returns whole frames in order within three frames, and
       is reset with ``rst_n``.
     - midframe, queue
   * - L4
     - A commit 10 cycles before frame F and a second 20 cycles after it.
       The same fault as O1.
     - serious
     - As O1 and L3.
     - commits, midframe

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 38 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - A commit seen a few cycles before a frame boundary reaches the
       resampler in time, but the NCO has already passed the switch sample,
       so the frame runs with the new step and the old frequency.
     - serious
     - The closing point is producing step 4032. A commit seen no later
       than the cycle of that step applies at the next frame, and one seen
       later at the frame after next, in the NCO, the resampler and the bin
       offset alike.
     - commits
   * - C2
     - A relink while a commit is pending leaves a switch sample computed
       for a stream that no longer exists, so the NCO has no valid point to
       switch at.
     - serious
     - Each start is a frame boundary. It applies any pending set to the
       NCO, the resampler and the bin offset at once, clears pending and
       discards the old switch sample. A commit made while the lanes are
       down applies at the next start.
     - commits (relink while pending, commit while lanes down)
   * - C3
     - A ramp held over a frame carries the resampler step above 2^-10 or
       below 0, out of the range in which the resampler never needs more
       samples than arrive.
     - serious
     - Step and ramp carry fraction bits below 2^-32, with delta 46 bits in
       units of 2^-56, so 0 <= delta < 2^-10 by construction. At each frame
       start the ramp is zeroed for that frame if delta would leave its
       range, and ``RAMP_LIMIT`` is set.
     - commits
   * - C4
     - ``rst_n`` falls while ``cfg_clk`` is high, and a divider cleared at
       once cuts the high phase short, which sends a runt pulse on
       ``cfg_clk_out`` to the AXI master.
     - serious
     - ``clock_div2`` is held by a core reset synchronized on assertion as
       well as release, so ``cfg_clk`` stops low after a whole high phase.
       All logic on ``cfg_clk_out`` must be reset with
       ``rst_n``.
     - resets and axi_reset, and the pulse widths of ``cfg_clk_out``
       measured in every run

Base layers with spare cells (release 1.3)
==========================================

A reader with the statement of work, the plan with its release 1.3
section, both sets of locked limits and the released project looked for
faults in ordinary operation, at mode changes and rebuilds, and against the
budgets. Each fix is in *Quetzal-DTS release 1.3: base layers*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 38 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B13-1
     - About a hundred spare flops with tied clock pins fail the project's
       clock check, which fails any register clock pin without a clock, on
       the 1.3 build at both clocks.
     - serious
     - The clock and constraint checks leave out ``spare_*`` flops and
       report how many. Any other register without a clock still fails.
     - ``make check-clocks`` on the 1.3 build at both clocks (118 left
       out), and ``make check-clocks-faults`` with a functional clock cut
   * - B13-2
     - Spares placed before scan replacement are rebuilt as scan flops,
       which drops their fixed place and ties their scan enable, and
       stitching then stops on a flop with no clock.
     - serious
     - The groups go in after scan replacement and before global
       placement, and replacement, stitching and the chain check pass over
       ``spare_*`` by name.
     - ``make check-scan`` on the 1.3 netlist (16 chains, 118 plain spare
       flops) and the spare map (every ``dff`` a fixed ``DFFHQNx1``)
   * - B13-3
     - ``cfg_clk_out`` in shift reads +2.1 ps of hold in 1.0 and 1.2 and
       sign-off's shift reports leave it out, so a new clock tree could make
       it negative unseen.
     - serious
     - The project's margins session fails on a negative slack on any path
       that it times.
     - ``make margins`` at both clocks on the 1.3 build: +4.0 ps on
       ``cfg_clk_out`` in shift, none negative
   * - B13-4
     - Groups at the edges of the west strip (36 um wide) and the south band
       (81 um tall) leave their middle or far side beyond 30 um.
     - serious
     - Edge groups in the channels and the north strip only, a middle
       column at 24 um pitch or less in the west strip and an inner grid in
       the south band, 59 groups.
     - ``make check-spares`` (27.9 um worst) and ``make
       check-spares-faults`` (37.9 um with ``g01`` removed)
   * - B13-5
     - One SRAM power for both configurations fails to load, since the
       1.125 GHz limits lock each SRAM at 3.0 mW.
     - serious
     - Each configuration takes its own locked SRAM power, 3.0 mW at
       1.125 GHz and 3.2 mW at 1.2 GHz.
     - ``signoff validate`` of both configurations, and ``ir`` in runs 027
       (1.98%) and 028 (1.85%)

Per-lane overflow status as a metal-only ECO (release 1.4)
==========================================================

A reader with the statement of work, the plan with its release 1.4 section
and the released project looked for faults in ordinary operation, at mode
changes, resets and rebuilds, and against the budgets. Each fix is in
*Quetzal-DTS release 1.4: per-lane overflow status*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 38 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B14-1
     - Every older configuration names the one testbench, so a bench that
       expects ID 0x51445402 and bits 15:12 fails their bench, gate
       simulation and mutant checks, and a bench that reads the ID and skips
       the new tests passes a 1.4 netlist whose rewiring failed.
     - serious
     - ``tb/`` and its lock stay as they are. The 1.4 bench is
       ``eco/r14/bench.patch`` applied to a copy, named only by the two 1.4
       design files.
     - ``make signoff`` in run 037 (1.0 to 1.3 with their verdicts and
       figures, the patched bench on the 1.4 netlist at both clocks)
   * - B14-2
     - One 1.4 design file made from that of 1.1 runs the bench, the gate
       simulations and the power workload of the 1.2 GHz configuration at
       1.125 GHz, which leaves its power and IR about 6% low.
     - serious
     - Two design files, ``eco/r14/design.json`` from that of 1.1 and
       ``eco/r14/design_1200.json`` from that of the grade, each named by its
       own configuration.
     - the bench and ``power`` of ``quetzal_dts_14_1200`` at 0.83333 ns in
       runs 032 and 037
   * - B14-3
     - The 1.3 checks leave spares out by the ``spare_`` prefix and the
       round keeps the names, so the four new ``cfg_clk`` flops would be
       counted as spares, their scan cost unreported and the free-spare
       coverage overstated.
     - serious
     - A spare is left out only while every input of it is on its own
       group's tie nets. A used spare flop is a functional ``cfg_clk``
       register in ``check-clocks`` and is named with its scan cost in
       ``check-scan``, and the coverage counts free spares alone.
     - ``make r14-checks`` (check-clocks, check-scan, check-free-spares) and
       ``make check-spare-use-faults``, which fails with the rule by name
   * - B14-4
     - An added sink loads its ``cfg_clk`` leaf and the reroute redraws the
       whole leaf, so the clock at the other sinks moves by a few ps, against
       +9.0 ps of hold and +4.0 ps on ``cfg_clk_out`` in shift, with no hold
       cell to add afterwards.
     - serious
     - The flops take leaves 2, 6 and 8, which drive no AXI port register
       and lie off the ``cfg_clk_out`` branch. Every path on a touched leaf
       is timed at SS and FF in both modes before the round is accepted, and
       no spare buffer is used.
     - ``make r14-leaves`` (arrival moved 4.9 ps at most, hold on the
       touched leaves +16.3 to +15.9 ps) and both sign-offs in runs 032,
       033 and 037
   * - B14-5
     - A round that picks its cells from ``doc/spare_map.csv`` and marks
       their use in the same file makes a clean rebuild pick other cells, or
       stops ``make spare-map`` from reproducing the 1.3 view.
     - serious
     - The 1.3 map stays as generated. The round reads the committed
       ``eco/r14/assignment.csv``, and the 1.4 map, the change list and the
       free-spare coverage are generated from the 1.4 DEF into files of
       their own.
     - ``make signoff`` on clean checkouts in runs 034 and 037, which
       rebuilt the 1.4 DEF with the SHA-256 of the development build

The compact outline, an area-recovery derivative (release 2.0)
==============================================================

A reader with the statement of work and the plan with its release 2.0
section recomputed the budgets for the smaller die. Each fix is in
*Quetzal-DTS release 2.0: the compact outline*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 38 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B20-1
     - Sized at the synthesized mean of a cell, the resampler and the
       register side fill the south band over 50% before the clock tree and
       repair, and the plan counted the band's corner twice.
     - serious
     - The regions are set from each unit's placed area in the routed 1.4
       DEF (``make unit-area-14``). The resampler's input side takes the
       south end of the west strip and the band's west end, its output stage
       the band at the ``smp_`` pins, and the AXI slave and registers a strip
       along the south edge. No region is planned over 46.7%.
     - ``make c-density`` on the placed and routed 2.0 DEF of run 038: 38.1,
       47.1, 21.6 and 45.5% placed against 36.7, 46.7, 25.1 and 45.6%
       planned
   * - B20-2
     - Bumps come in whole rows and columns, and a slice sees the bump grid
       at an offset of its own, so an IR estimate by area share says nothing
       of the worst slice.
     - serious
     - ``make bump-offsets`` lists each offset's bumps per rail on a 0.12 um
       step, for 2.0 and for 1.4, and sign-off takes the sources of the
       offset with the fewest (22 ``VDD`` bumps, against 30 on the poorer
       rail of 1.4 at its own worst offset).
     - ``doc/bump_offsets_c.txt``, ``doc/bump_offsets_14.txt`` and ``ir`` in
       run 039 (2.35% on ``VSS``, 1.88% on ``VDD``, limit 3%)
   * - B20-3
     - A die goal scaled from the 1.0 die with its margin puts the freeze's
       cells and macros at 66.3% of the smaller core, so a floorplan check
       set to 65% fails at once.
     - minor
     - The locked goal is the 3:1 die with the 1.0 margin whose core the
       freeze's 35,472 um2 fill to 65%. The 2.0 floorplan check measures the
       start as at 1.0 (cells after scan and macros over the core) and bounds
       it at 65%.
     - ``make c-check-floorplan`` (64.3%) in run 038 and CI, and ``make
       c-check-floorplan-faults``, which fails it at 66.0%

Power recovery on the compact outline (release 2.1)
===================================================

A reader with the statement of work, the plan with its release 2.1 section,
the draft locked limits and the released 2.0 project worked the power
arithmetic, the workload's timeline and the limits' meaning, and looked at
scan, synchronizers and port values. Each fix is in *Quetzal-DTS release 2.1:
power recovery*.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 28 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B21-1
     - The draft limits fixed the run but not the corner, mode or window, so
       a configuration could judge power at SS, about 0.79 of TT's logic
       energy, or over the bring-up alone.
     - serious
     - The locked ``[power]`` table sets the workload, the functional mode,
       TT and the window, and goals hold ``bench_cycles`` to 13,942 and
       ``workload_ns`` to the window. The 2.1 configuration sets none of
       these keys.
     - ``signoff validate`` passes the locked file and refuses a copy of the
       2.1 configuration with ``corner = "SS"`` ("power.corner is already
       set ... by an included file"); ``power`` in runs 047 and 052 counts
       8,700 to 12,200 ns of the run at TT
   * - B21-2
     - A figure over the whole run rewards gating that saves nothing in
       operation: a gate on each SRAM clock would cut about 9 mW from it and
       nothing once bins flow.
     - serious
     - Power is judged in the window where every unit streams, and the goal
       is 2.0's 83.96 mW there less a tenth of its 34.26 mW outside the
       SRAMs. No SRAM clock is gated.
     - ``power`` of 2.0 in the window (run 047) and of 2.1 in the window and
       over the whole run (run 052)
   * - B21-3
     - The registers called idle have no enable, and an enable on the output
       stage under ``align_valid`` alone breaks the ``spec_`` port.
     - serious
     - Run 047's register table tells groups with an enable from those that
       load on every cycle. The output stage is left alone, since its valid
       is on 99.9% of the window. The data enables that were made (banks'
       old sums, crossbar bank power, lane read word) never reach a port
       while off, and each is proved from reset against the tree before it.
     - ``make r21-proofs`` (runs 050 and 052) and the bench and mutants on
       the 2.1 RTL (run 052); the whole-block check ends without an answer
       (open)
   * - B21-4
     - Gating by synthesis would give a first synchronizer stage an enable
       built from a signal of the other clock.
     - serious
     - ``tools/synth_gated.tcl`` excludes the synchronizers, the reset
       controller, the Gray pointers, the crossing flags and the divider by
       name. The register file's one enable that reads a ``core_clk`` toggle
       (``pending``) keeps its clock.
     - ``crossings`` and ``structure`` on the 2.1 netlist (runs 049, 050 and
       052)
   * - B21-5
     - The plan's register figures and power split were off, and the
       settings of 1.0 to 2.0 allow only the RTL's gates.
     - minor
     - 2.1 has its own synthesis script, chosen by ``SYNTH_SCRIPT``, and
       ``synth.tcl`` is unchanged, so 2.0 keeps its netlist.
     - run 047's tables; 2.0 rebuilt byte for byte at the release (open: the
       release run has not been made)
