=============================
Quetzal-DTS verification plan
=============================

Testbench
=========

The top-level testbench, ``tb/quetzal_dts_tb.sv``, is self-checking and is
written from *Quetzal-DTS specification* and *Quetzal-DTS ports and
registers* by someone other than the RTL's author. It instantiates
``quetzal_dts`` once with its default parameters and sees it only at its
ports. Around it stand:

* a PHY model (``tb/lane_source.sv``) that drives the four lanes on clocks
  of independent phase, with the skew, the markers, dropped words and
  ``laneN_up`` under control of the run,
* an FFT model (``tb/fft_standin.sv``) that keeps the contract of
  *Quetzal-DTS integration notes*, FFT, with a latency and gaps set by the
  run, and that can also send a spectrum without a frame and bins before the
  first ``bin_first``,
* an AXI4-Lite master (``tb/axi_master.sv``) clocked by ``cfg_clk_out`` and
  reset by ``rst_n``.

The samples, records, sums and register values that it expects come from
its own reference (``tb/dts_ref_pkg.sv``), written from the specification
apart from the Python reference model. Every run compares each sample, each
read-out sum, each register read and ``irq`` in every cycle, measures the
pulse widths of ``cfg_clk_out``, and prints the latency of each start and,
for each reset and relink, the latency of the starts before and after it.

``cfg_clk`` comes from a register, so a zero-delay simulation sees values
that pass from ``core_clk`` to ``cfg_clk`` one core cycle earlier than the
silicon does. Every such path is a toggle or a level, so only the cycle in
which a status bit appears moves. The testbench therefore checks each status
bit within a window around its event.

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. Each run has a watchdog, and all runs together take less
than 40 seconds, because sign-off repeats them on netlists and for each
mutant.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks
   * - workload
     - Sustained traffic at the largest step (``RS_STEP`` = 0xFFFFFFFF,
       no resampler ramp, an NCO ramp), with lane skew within the tolerated
       skew and ``INT_LENGTH`` = 1, over three frames and the read-out of
       their spectra. Samples are compared bit for bit and sums channel by
       channel. It prints the throughput figures and fails below 3.995
       samples a cycle or with slips less than 1024 cycles apart. Its
       activity gives the power.
   * - registers
     - Reset values of every address from 0x000 to 0x034 and of unmapped
       ones, byte strobes with the write address and data in each order,
       writes to RO and unmapped addresses, a read and a write of one
       register taken together, the ``LANE_UP`` levels, a commit that stays
       pending while the lanes are down with a second one refused, and a
       ``QUEUE_ERR`` from a spectrum without a record with its ``irq``
       enable and its W1C under ``axi_wstrb``.
   * - axi_reset
     - ``rst_n`` asserted in each phase of a write or a read, at four points
       of the ``cfg_clk`` cycle. Ready and response valid must fall at once
       and no transfer may complete in reset. An access waiting at the
       release must complete.
   * - resets
     - Each reset source in mid-traffic: ``rst_n`` from a random start
       state, after random register writes, while ``spec_first`` and while
       ``smp_first`` are high, from each lane's clock at the four phases of
       a lane word crossing and during a lane reset handshake, each
       ``laneN_up`` alone at the minimum length at each phase of its clock
       and for 300 core periods while its PHY sends noise, each
       ``LANE_RESET`` bit alone, and all sources together. Registers must
       read their reset values, the set after reset must be all zero, and
       an access in the first cycle after each reset must complete.
   * - relink
     - Lanes locking microseconds apart after reset, a relink of each lane
       that comes back as the earliest or the latest lane at the widest skew
       within the tolerated skew, and a dropped word in lanes 1 and 2
       (``ALIGN_ERR``, ``irq``, its clear and a new lock).
   * - commits
     - A commit while the lanes are down, applied at the start. A large
       frequency and step change compared bit for bit across the boundary,
       with a second commit refused while pending. Commits in back-to-back
       frames, a ramp that would carry the step out of range
       (``RAMP_LIMIT``), and a ramp that ends its frame at the top of the
       range. Commits 80, 24, 16 and 8 steps before and 4 steps after the
       closing point, which must apply at F + 1 or F + 2 in that order,
       and a commit three cycles before a frame boundary, which must apply
       at F + 2. A relink while a commit is pending. Sums are compared with
       each frame's offset.
   * - collisions
     - Offset changes that put the last read of one spectrum and the first
       of the next on one bank, with gaps in ``bin_valid``. At least six
       such collisions must occur, and the sums must match.
   * - queue
     - An FFT that holds five frames, so that a push finds the frame queue
       full (``QUEUE_ERR``, ``irq``, the record lost, ``FRAME_COUNT``
       still counting), and the spectra after it.
   * - midframe
     - ``rst_n`` and a relink in the middle of a frame while earlier frames
       are still in the FFT model, bins before the first ``bin_first`` after
       reset and a spectrum without a record. The partial frame must get no
       record, no spectrum from before a reset may reach the banks, and the
       records and sums must match.
   * - integration
     - Integrations of 3 and 136 spectra of near full-scale bins (most
       parts at -128 and the rest within 16 of either end of the range), so
       that every sum passes 2^16 in the first and 2^22 in the second, which
       takes 128 spectra at 2^15. ``INT_LENGTH`` is written during the first
       integration and takes effect at the next. An offset change inside the
       second reads a bank twice at a spectrum boundary. Every sum read out
       is compared with the reference, and the run fails unless every
       channel of the reference has reached 2^16 and 2^22. It takes 579,204
       cycles, about 4 s of the 6 s that all runs take.
   * - model
     - The RTL against the Python reference model. The run drives the
       groups of ``tests/cases/model_groups.hex`` through the four lanes,
       commits the two Doppler sets of ``tests/cases/model_config.hex``,
       the second near the step given there, and compares ``smp_valid``,
       ``smp_first`` and, in valid cycles, ``smp_data`` with
       ``tests/cases/model_smp.hex`` for every step from the start, over
       at least two frame boundaries.
   * - test_mode
     - ``test_mode`` high with ``scan_en`` low, so that every domain runs
       on ``core_clk`` and the lane clock pins are stopped. The stream must
       start and reach a frame, registers and a commit must work, and
       ``cfg_clk_out`` must toggle for at least 1,000 periods.


Figures
=======

The testbench prints each figure as a ``FIGURE`` line. Sign-off takes the
throughput figures from the workload run and the largest latency figures
over all runs.

.. list-table::
   :header-rows: 1
   :widths: 24 46 12 18

   * - Figure
     - Definition
     - Run
     - Goal
   * - ``samples_per_cycle``
     - samples sent on ``smp_`` divided by core cycles, over the steady
       state of the run (frames 1 and 2)
     - workload
     - at least 3.995
   * - ``stall_cycles``
     - cycles in that window with ``smp_valid`` low that the model does not
       predict as slips
     - workload
     - 0
   * - ``latency_cycles``
     - core cycles from the ``lane_clk`` edge that captures the slowest
       lane's marker word to the ``smp_first`` cycle of frame 0, the largest
       over the starts of a run
     - every run that starts the stream
     - at most 40
   * - ``latency_spread_cycles``
     - largest less smallest latency over the starts of a run
     - every run that starts the stream
     - at most 1

The throughput goal sits between the 3.996098 that the design gives at the
largest step (the specification, Throughput) and the 3.9922 of a slip logic
that slips every 512 cycles, twice as often as it may.

Results
=======

All twelve runs pass on the RTL in Verilator, in sign-off's ``bench`` check of
run 014, and on the synthesized and final netlists in its ``gatesim``
check.

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - Figure
     - Run
     - Result
     - Goal
   * - ``samples_per_cycle``
     - workload (8200 cycles, 8192 with samples, slips 1025 cycles apart)
     - 3.9961
     - 3.995
   * - ``stall_cycles``
     - workload
     - 0
     - 0
   * - ``latency_cycles``
     - workload, resets, relink, commits, collisions, queue, midframe
     - 28
     - 40
   * - ``latency_spread_cycles``
     - the same runs
     - 0
     - 1

Lane resets
===========

Each lane's buffer has a write half, ``lane_write`` on ``lane_clkN``, and a
read half, ``lane_read`` on ``core_clk`` (*Quetzal-DTS specification*,
Buffers). The testbench sees neither half, so the rules of their reset
(*Quetzal-DTS specification*, Lane reset) are asserted in the RTL. Every
source of a lane reset acts through the same request flop and handshake in
``reset_ctrl``, whether it is ``rst_n``, ``laneN_up`` low,
``CTRL.LANE_RESET[N]`` or the settle time after ``laneN_up`` rises. The
assertions therefore hold one set of rules for every source and for a
relink at any skew. Sign-off reads the RTL without them for its mutants, and
synthesis passes over them, so in release 1.0 ``make synth`` gave the same
``synth.v`` byte for byte before and after they were added (43,911 instances at
``BUFFER_DEPTH`` 12, the 8 SRAMs and 43,903 kit cells).

Release 1.0 is the RTL in ``rtl/``. Release 1.1 is an ECO whose RTL is that
of 1.0 with ``eco/rtl.patch`` applied, which ``make eco-src`` writes to
``build/eco/src/rtl/``. It changes where the handshake takes its
acknowledge from, and replaces one assertion. The sources, the request flop
and both halves are those of 1.0. What follows holds for both releases
unless it names one.

The testbench switches the design's assertions on when ``rst_n`` first
falls, because the state before any reset is undefined. A failed assertion
fails the run in Verilator and in the simulator.

Handshake
---------

Any source sets ``request[N]``, which is the read half's reset. The request
asserts the lane domain's ``reset_sync`` at once, and that reset, the write
half's, is released by two lane edges after the request falls. The request
falls at the first core edge at which no source is active and the
acknowledge is high.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Release
     - Acknowledge
     - Read half released
   * - 1.0
     - The write half's reset, through the two-flop ``acknowledge_sync``
       (``sync_cell``) on ``core_clk``. It returns two core edges after the
       request rises.
     - Three core cycles after the request at the earliest, which can be
       before any lane edge has cleared the write half.
   * - 1.1
     - ``lane_domain[N].cleared_sync``, a ``reset_sync`` on ``lane_clkN``
       that is set while the request is low and released by two lane edges
       while it is high, through ``acknowledge_sync`` (``sync_clear``),
       which is cleared while the request is low so that no acknowledge of
       an earlier reset remains.
     - At the third core edge after the second lane edge of the request,
       at the earliest. The write half's reset has then been set for a
       whole lane period, and the write half is cleared at that lane edge.

The 1.1 handshake thus waits for the lane clock, however short the source.

Assertions
----------

Each assertion stands once for each lane. In the table the read half's
reset is ``lane_rd_rst[N]`` and the write half's is ``lane_wr_rst[N]``,
both sampled on the clock given.

.. list-table::
   :header-rows: 1
   :widths: 15 8 15 35 27

   * - Assertion
     - Release
     - Module, clock
     - States
     - Does not state
   * - ``write_held``
     - both
     - ``quetzal_dts``, ``core_clk``
     - At every core edge at which the read half is in reset, the write
       half is in reset too. The read half's reset thus lies inside the
       write half's, and the write half is released after the read half.
     - What happens between two core edges.
   * - ``entered_together``
     - both
     - ``quetzal_dts``, ``core_clk``
     - The write half enters reset only at a core edge at which the read
       half is in reset, so it is never reset alone.
     - Which half entered first within one core cycle.
   * - ``held_lane_period``
     - 1.0
     - ``quetzal_dts``, ``core_clk``
     - The read half leaves reset only after four core edges in it. With
       ``write_held`` the two halves share at least one lane period of
       reset, which holds a ``lane_clkN`` edge at which the write half is
       cleared while the read half is still held.
     - The lane edge itself. The count relies on the lane clocks running at
       exactly a quarter of the core rate.
   * - ``edge_before_release``
     - 1.1
     - ``quetzal_dts``, ``core_clk``, with the write half's reset as the
       last ``lane_clkN`` edge sampled it
     - The read half leaves reset only at a core edge after a lane edge
       that saw the write half in reset. If the read half is in reset at a
       core edge and the last lane edge saw the write half out of reset,
       the read half is still in reset at the next core edge. This holds at
       any ratio of the clocks.
     - That the write half met its setup time at that lane edge. The 1.1
       handshake waits for a second lane edge because the write half's
       reset is asserted asynchronously and can arrive just before the
       first.
   * - ``release_empty``
     - both
     - ``lane_read``, ``core_clk``
     - When the read half leaves reset, its binary and Gray read pointers,
       its slot and its copy of the write pointer hold their reset values,
       and the write half's Gray pointer is at the reset code. The first
       write pointer that the read half takes is that of an empty buffer.
     - The storage words, which keep their contents, and the read register.
   * - ``release_empty``
     - both
     - ``lane_write``, ``lane_clkN``
     - When the write half leaves reset, its binary and Gray write
       pointers, its slot and its copy of the read pointer hold their reset
       values, and the read half's Gray pointer is at the reset code. The
       two halves start with equal pointers and an empty buffer.
     - The input register and the overflow flag.
   * - ``empty_until_write``
     - both
     - ``quetzal_dts``, ``core_clk``
     - While the read half is out of reset and the write half still in it,
       the read half sees an empty buffer. No word from before the reset is
       read while the write half cannot write, and with the two release
       checks every word read afterwards was written after the reset.
     - Single words. On this design it follows from ``write_held`` and the
       read half's ``release_empty``, and it is kept as the direct
       statement of the rule.

``edge_before_release`` needs the write half's reset as the last lane edge
saw it. The action of a second assertion on ``lane_clkN``, ``reset_seen``,
which always passes, keeps that value in ``write_reset_seen``.

In release 1.0 the handshake alone holds the read half in reset for three
core cycles, less than the lane period that ``held_lane_period`` asks for.
The sources make it longer. ``rst_n`` and ``laneN_up`` hold a lane for at
least the 1024-cycle settle time, and a ``LANE_RESET`` bit stays 1 for at
least six core cycles, because the register slave takes at most one write
every three ``cfg_clk`` cycles. The specification's statement that the bit
needs no minimum therefore rests on the register slave in 1.0. An interface
that set and cleared the bit faster can let the read half leave reset
before a lane edge has cleared the write half, and ``held_lane_period``
fails at every such reset (LANE_RESET pulse, below). A temporary monitor in
a copy of ``quetzal_dts``, which is not part of the project, found the
shortest read half reset of the resets, relink and midframe runs to be 8
core cycles, from a ``LANE_RESET`` write, with two lane edges inside. In
those runs the write half stayed in reset 4 to 7 core cycles longer than
the read half.

In release 1.1 the handshake itself holds the read half until two lane
edges have seen the write half in reset, so the rule no longer rests on
the register slave. The same kind of monitor, in a copy of the 1.1
``quetzal_dts.sv`` run in the simulator without the design's assertions on
commit ``6379a72``, found the shortest read half reset of the three runs to
be 8 core cycles (9 on lane 1), with two lane edges inside, and the write
half in reset 4 to 7 core cycles longer, as in 1.0. With the register slave
of the LANE_RESET pulse case the shortest was 7 core cycles, in resets and
relink, again with two lane edges inside.

Planted faults
--------------

``make check-reset-assertions`` writes the 1.1 sources (``make eco-src``)
and runs resets, relink and midframe in the simulator on the design of each
release and on each case of its list, ``RESET_CASES`` in the Makefile. A
case reads ``RELEASE:ITEM[+ITEM...]=ASSERTIONS``. Each item is either a
folder of ``tests/cases/reset`` that holds a copy of one RTL file of that
release, which replaces the file, or an RTL file of a release
(``1.1/quetzal_dts.sv``). The check passes only if both designs pass the
three runs with no failed assertion, every case fails on each assertion
named for it, a case named ``none`` fails on no assertion, and every run of
a case ends with the testbench's verdict. Its reports go to
``build/quetzal_dts/checks/reset/``, and ``summary.txt`` there holds a row
for each design and case. The copies of 1.1 files are copies of the patched
sources and must be made again when ``eco/rtl.patch`` changes those files.
Every run takes the testbench's default core period (0.8889 ns) unless
``RESET_PERIOD_NS`` gives another, which each run then receives as
``+period_ns`` (0.83333 for speed grade 1200). The check then also fails on
any run whose testbench reports another period, and fails before the first
run when the value is not a positive number.

The results are from ``make check-reset-assertions THREADS=4`` on commit
``30b0fea``, which printed::

   check-reset-assertions: PASS (the 1.0 and 1.1 designs pass resets, relink,
   midframe, and each of 11 cases fails on the assertions named for it or,
   where none are, on none)

At the period of speed grade 1200, ``make grade1200-checks`` on the build of
run 025 (commit ``ca1cacf``) printed::

   check-reset-assertions: PASS (the 1.0 and 1.1 designs pass resets, relink,
   midframe at a core period of 0.83333 ns, and each of 11 cases fails on the
   assertions named for it or, where none are, on none)

Sign-off's bench of speed grade 1200 runs every testbench run at the
period of its design description, 0.83333 ns, on the 1.1 RTL. In run 025 it
passed all 19 items, with 3.9961 samples a cycle, no stall and a latency of
28 cycles with no spread.

The five copies of 1.0 files failed on the same assertions, with the same
verdicts of the testbench, as on commit ``0bde83e`` (``make
check-reset-assertions THREADS=2``, the check of five copies), whose record
is this table.

.. list-table::
   :header-rows: 1
   :widths: 19 28 19 17 17

   * - Copy
     - Fault
     - Fails on
     - Also failed
     - Testbench alone
   * - ``write_released_early``
     - ``reset_ctrl`` gives the write half ``laneN_up`` and ``LANE_RESET``
       but not the settle time, so it leaves reset while the read half is
       still held.
     - ``write_held``
     - ``entered_together``
     - fails, no start, since the acknowledge falls and the request never
       does
   * - ``write_reset_alone``
     - ``reset_ctrl`` also resets the write half from ``laneN_up`` before
       its synchronizer, two or three core cycles ahead of the read half.
     - ``entered_together``
     - ``empty_until_write``
     - passes
   * - ``read_released_early``
     - ``reset_ctrl`` releases the read half as soon as the acknowledge
       returns, two core cycles after the request rises.
     - ``held_lane_period``, ``empty_until_write``
     - ``release_empty`` of both halves
     - passes
   * - ``read_pointer_kept``
     - ``lane_read`` keeps its Gray read pointer through reset.
     - ``release_empty`` of ``lane_read``
     - ``release_empty`` of ``lane_write``
     - fails
   * - ``write_pointer_kept``
     - ``lane_write`` keeps its binary write pointer and slot through
       reset. In the four-state simulator they never leave X.
     - ``release_empty`` of ``lane_write``
     -
     - fails, no start

Two of the faults leave every sample, register and sum that the testbench
compares intact at these lane phases, so only the assertions find them.

The other six cases of the same run are the LANE_RESET pulse on each
release and 1.1 copies of ``reset_ctrl``. The count of failures is over
the three runs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 17 17 18

   * - Case
     - Change
     - Fails on
     - Also failed
     - Testbench alone
   * - ``1.0:lane_reset_pulse``
     - the register slave pulses ``LANE_RESET`` for one ``cfg_clk`` cycle
     - ``held_lane_period`` (15)
     -
     - fails resets on the CTRL read, passes relink and midframe
   * - ``1.0:lane_reset_pulse+1.1/quetzal_dts.sv``
     - the same, with the 1.1 assertions on the 1.0 handshake
     - ``edge_before_release`` (1)
     -
     - the same
   * - ``1.1:lane_reset_pulse``
     - the pulse on 1.1
     - none, as named
     -
     - the same
   * - ``1.1:eco_write_released_early``
     - ``reset_ctrl`` gives the write half ``laneN_up`` and ``LANE_RESET``
       but not the settle time
     - ``write_held``
     - ``edge_before_release``, ``release_empty`` of ``lane_read``,
       ``entered_together``, ``empty_until_write``
     - fails, with an overflow in STATUS and ``irq`` high
   * - ``1.1:eco_write_reset_alone``
     - ``reset_ctrl`` also resets the write half from ``laneN_up`` before
       its synchronizer
     - ``entered_together``
     - ``empty_until_write``
     - passes
   * - ``1.1:eco_acknowledge_without_lane_edge+lane_reset_pulse``
     - ``reset_ctrl`` takes the request itself as ``cleared``, with no lane
       edge, and the register slave pulses ``LANE_RESET``
     - ``edge_before_release`` (1)
     -
     - fails resets on the CTRL read, passes relink and midframe

The 1.1 list has no copy of ``read_released_early``. In 1.1 the acknowledge
returns only after two lane edges, so releasing the read half with it saves
a core cycle and breaks no rule. A copy of the 1.1 ``reset_ctrl.sv`` with
that change, run in the simulator on commit ``3949a84``, tripped no
assertion in the three runs with either register slave. Two changes of the
1.1 acknowledge were tried in the same way, the write half's reset in place
of ``cleared`` as in 1.0, and the request itself as ``cleared``. Neither
tripped an assertion with the register slave, because ``rst_n``,
``laneN_up`` and every ``LANE_RESET`` write of the register slave last
longer than a lane period. With the pulse slave each failed
``edge_before_release`` once. The second is in the list, run with the pulse
slave.

The check fails as it should on a bad input. On commit ``30b0fea``,
``make check-reset-assertions THREADS=4
RESET_CASES="1.1:eco_write_reset_alone=edge_before_release"`` printed::

   check-reset-assertions: FAIL (1.1_eco_write_reset_alone does not fail on
   edge_before_release)

On the same commit it failed with the simulator off the path, each run
reported without a verdict of the testbench. On commit ``6379a72`` it failed
with cases named ``none`` that trip assertions
(``RESET_CASES="1.0:lane_reset_pulse=none 1.1:eco_write_reset_alone=none"``)
and with a case whose folder does not exist. On commit ``0bde83e`` the
check of five copies failed when a run was unknown to the testbench.

LANE_RESET pulse
----------------

``tests/cases/reset/lane_reset_pulse/axi_regs.sv`` is a copy of the
register slave in which a write of 1 to a ``LANE_RESET`` bit sets it for one
``cfg_clk`` cycle, which is two core cycles. It stands for an interface
faster than the register slave, which the specification allows.

On 1.0 the read half's reset then lasts the three core cycles of the
handshake alone, and ``held_lane_period`` fails at every pulse. The pulses
come from the ``LANE_RESET`` writes of the resets and relink runs, and the
midframe run writes none. The times are those of the failure reports in the
logs of the run on commit ``30b0fea`` above.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Run
     - Lane
     - Reset
     - Failed at (ns)
   * - resets
     - 0, 2
     - ``CTRL`` written with 5 before the reset in mid-traffic
     - 6156.077
   * - resets
     - 0, 1, 2, 3
     - each lane's ``LANE_RESET`` bit alone
     - 44141.441, 44368.999, 44596.557, 44824.116
   * - relink
     - 3
     - the eight ``LANE_RESET`` writes of the commit sweep and the one after
       it
     - 11246.807 to 13053.052

No pointer check failed. The monitor of the 1.1 lengths above, in a copy
of the 1.0 ``quetzal_dts.sv`` with the pulse slave, found a lane edge inside
the three cycles of all but one of these resets, and that edge cleared the
write half before the read half left reset. In the last reset of lane 3 in
the resets run no lane edge fell inside, and the write pointer was at its
reset code at the read half's first edge out of reset. The lane edge had
come in the core cycle after the release, so ``release_empty`` and
``empty_until_write`` passed in a simulation without delays. In silicon the
pointer's jump to its reset code changes several bits at once and reaches
the read half's synchronizer within that core cycle. ``edge_before_release``
fails on exactly this reset, at 44824.116 ns, and on no other, when the 1.1
assertions are put on the 1.0 handshake.

On 1.1 no assertion fails with the pulse slave. The testbench itself fails
the resets run with one error, because it holds ``CTRL.LANE_RESET`` as a
register that keeps the value written, and the pulse slave reads back 0.
The read follows ``rst_n`` in a ``LANE_RESET`` handshake::

   ERROR cycle 51035: read of 004 at cycle 50954: got 00000000, expected 00000002

Relink and midframe pass on 1.1 with the pulse slave.

Acknowledge mutant
------------------

Sign-off's default mutant draw of 1.0 left ``resets.acknowledge_sync.stable[3]``
stuck at 1 alive (Sign-off, Mutants). In 1.1 that register is bit 3 of the
``sync_clear`` in ``reset_ctrl``. The testbench does not catch it on 1.1
either. The mutant was a copy of the 1.1 ``sync_cell.sv`` that sets the bit
to 1 at every core edge. As in sign-off's mutants, the assertions did not
count, so copies of the 1.1 ``quetzal_dts.sv``, ``lane_read.sv`` and
``lane_write.sv`` had every assertion removed. All twelve runs of
``eco/design.json`` ran in the simulator on commit ``6379a72`` (seed 1,
4 threads, the options of ``make check-reset-assertions``). Sign-off's own
draw on the 1.1 configuration (runs 019 and 020) draws the same mutant and
lists it as its one survivor of the 30 over all modules.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Design, without assertions
     - The twelve runs
   * - 1.1
     - BENCH PASS in each
   * - 1.1, ``acknowledge_sync.stable[3]`` stuck at 1
     - BENCH PASS in each
   * - 1.0, bit 3 of the acknowledge stuck at 1 (in ``reset_ctrl``)
     - BENCH PASS in each

With the acknowledge stuck, lane 3's request falls at the first core edge
after its source ends. Every source in the runs lasts longer than a lane
period, so the write half is still cleared at a lane edge before the read
half leaves reset, and the buffer starts empty. The monitor of the 1.1
lengths above, run on the same copies with the mutant, found that it
shortened one read half reset of lane 3 in the resets, relink and
midframe runs, from 10 to 8 core cycles with two lane edges still inside,
that of its own ``LANE_RESET`` bit in the resets run. In 1.0 it changed no
reset's length. Only a source shorter than a lane period shows the mutant,
and then to the assertions alone. With the pulse slave and the assertions,
the mutant failed ``edge_before_release``, ``empty_until_write`` and
``release_empty`` of both halves on lane 3 in the resets run, while the
testbench's one error was still the CTRL read. The mutant is therefore no
check of the testbench of 1.0 to 1.3, and its copies are not in
``tests/cases``. The testbench of 1.4 catches it with a lane clock that
misses edges (Release 1.4 testbench, Mutants caught).

Latency around resets
---------------------

For each reset of the resets, relink and midframe runs the testbench prints
the latency of the start before the reset and of the first start after it,
and fails a difference of more than one core cycle. A line reads::

   reset latency LANE_RESET lane 2: before 28 after 28

Release 1.0
~~~~~~~~~~~

The tables are copied from these lines in the logs of the runs
``test=resets``, ``test=relink`` and ``test=midframe`` (``+test=resets``,
``+test=relink`` and ``+test=midframe`` in ``design.json``, seed 1) of
``signoff run signoff/quetzal_dts.toml --only bench,coverage,mutants -j 2
--out build/signoff/reset`` on commit ``0bde83e``, whose logs are
``build/signoff/reset/bench/run.test=NAME.log``. Each cell gives the
latency before and after the reset, in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 10 10 10

   * - Source
     - Reset
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - ``rst_n``
     - low for 4 core periods, 0.25 + N core periods after an edge of
       ``lane_clkN`` (resets)
     - 28, 28
     - 28, 28
     - 28, 28
     - 28, 28
   * - ``laneN_up`` low
     - low for 300 core periods while the PHY model sends noise, then the
       settle time (resets)
     - 28, 28
     - 28, 28
     - 28, 28
     - 28, 28
   * - settle time
     - ``laneN_up`` low for the minimum 4 core periods, so that the
       1024-cycle settle time is nearly all of the reset (resets)
     - 28, 28
     - 28, 28
     - 28, 28
     - 28, 28
   * - ``LANE_RESET``
     - bit N written with 1 and then with 0 (resets)
     - 28, 28
     - 28, 28
     - 28, 28
     - 28, 28
   * - relink
     - ``laneN_up`` low for 200 core periods, back as the earliest lane
       (lanes 0 and 2) or the latest (lanes 1 and 3) at a spread of 6.60,
       6.60, 6.69 and 6.78 lane periods (relink)
     - 28, 28
     - 28, 28
     - 28, 28
     - 28, 28

The spreads of the relinks are the widest that whole-word skews reach
within the tolerated seven lane periods at the lane phases of seed 1. The
other resets of these runs reset all lanes at once, or lane 1 in the
midframe run and in the handshake cases.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Reset
     - Run
     - Lanes
     - Before, after
   * - ``rst_n`` after random register writes
     - resets
     - all
     - 28, 28
   * - ``rst_n`` while ``spec_first`` is high
     - resets
     - all
     - 28, 28
   * - ``rst_n`` while ``smp_first`` is high
     - resets
     - all
     - 28, 28
   * - ``rst_n`` at six points of a ``LANE_RESET`` handshake
     - resets
     - all, lane 1 in its handshake
     - 28, 28 each
   * - every source together
     - resets
     - all
     - 28, 28
   * - ``rst_n`` in mid-frame
     - midframe
     - all
     - 28, 28
   * - relink in mid-frame
     - midframe
     - 1
     - 28, 28

The first reset of each run comes before any start and has no line. The
latency did not change across any of these resets, so the spread is 0 for
each source and each lane, against the limit of one core cycle.


Release 1.1
~~~~~~~~~~~

The table is copied from the same lines in the logs of ``make
check-reset-assertions THREADS=4`` on commit ``30b0fea``, seed 1:
``design_1.1.NAME.log`` for the design and ``1.1_lane_reset_pulse.NAME.log``
for the LANE_RESET pulse case, in ``build/quetzal_dts/checks/reset/``. The
pulse is a further source of the resets run, and every other reset of the
pulse case's runs gave the same figures as the design.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 10 10 10

   * - Source
     - Reset
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - ``rst_n``
     - low for 4 core periods, 0.25 + N core periods after an edge of
       ``lane_clkN`` (resets)
     - 28, 28
     - 28, 28
     - 28, 28
     - 28, 28
   * - ``laneN_up`` low
     - low for 300 core periods while the PHY model sends noise, then the
       settle time (resets)
     - 28, 28
     - 28, 28
     - 28, 28
     - 28, 28
   * - settle time
     - ``laneN_up`` low for the minimum 4 core periods (resets)
     - 28, 28
     - 28, 28
     - 28, 28
     - 28, 28
   * - ``LANE_RESET``
     - bit N written with 1 and then with 0 (resets)
     - 28, 28
     - 28, 28
     - 28, 28
     - 28, 28
   * - ``LANE_RESET`` pulse
     - bit N written with 1, one ``cfg_clk`` cycle long, in the copy of the
       register slave (resets)
     - 28, 28
     - 28, 28
     - 28, 28
     - 28, 28
   * - relink
     - ``laneN_up`` low for 200 core periods, back at the spreads of the 1.0
       table (relink)
     - 28, 28
     - 28, 28
     - 28, 28
     - 28, 28

The resets of all lanes at once and of lane 1 alone, listed for 1.0 above,
also gave 28, 28 each on 1.1, with either register slave. All 32 lines of
each configuration read ``before 28 after 28``, so on 1.1 the spread is 0
for each source and each lane, against the limit of one core cycle, and the
latency is 28 core cycles, against the limit of 40.

Sign-off's bench of the 1.1 configuration, ``signoff run
signoff/quetzal_dts_eco.toml --only lock,design,bench -j 4 --out
build/signoff/eco-bench`` on commit ``6379a72``, passed (``bench 19 of 19
items passed``). Its Verilator logs of resets, relink and midframe,
``build/signoff/eco-bench/bench/run.test=NAME.log``, hold the same 32 lines
as the simulator's.

Release 1.4 testbench
=====================

Release 1.4 adds ``LANE_OVERFLOW`` in ``STATUS[15:12]`` and reads ``ID``
0x51445402 (*Quetzal-DTS ports and registers*, Registers). The testbench of
releases 1.0 to 1.3 stays as it is in ``tb/``. ``make r14-src`` writes the
testbench of 1.4 to ``build/r14/src/tb/`` by applying ``eco/r14/bench.patch``,
and the two design files of 1.4 name that copy. Sign-off takes at most twelve
runs, so the new checks are added to the relink and resets runs, and the
plusargs stay as they are.

The 1.4 testbench expects 0x51445402 wherever it reads ``ID``. It keeps a
sticky log for each lane's ``LANE_OVERFLOW`` bit, as it does for bits 8 to
11, so every ``STATUS`` read of every run is compared on bits 15:12 too.

PHY clock faults
----------------

With the lane clocks at a quarter of the core rate no buffer fills
(*Quetzal-DTS specification*, Lanes and deskew), so the testbench overflows
a lane by running its clock fast. A fast period is two core periods, and a
stretched low phase adds whole lane periods, so the lane edges keep their
phase to ``core_clk``. A burst of 32 fast periods while the stream runs
writes 16 more words than the deskew reads, which fills the lane's buffer and
sets its overflow flag. The lane is then 16 words ahead, beyond the tolerated
skew, and the stream stays stopped until a low phase stretched by 16 lane
periods brings the lane back.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Run
     - Method
   * - overflow of each lane
     - relink
     - A burst on each lane in turn sets bit 9 and bit 12 + N and no other
       lane's bit. ``irq`` stays low with ``IRQ_ENABLE`` at 0xD00, and again
       after bit 9 is cleared and every enable is set. A write of 0xF000
       with ``axi_wstrb`` 0xD, a write of 0, and writes of 0xFF00 to the six
       unmapped addresses that have the word address of ``STATUS`` in their
       low bits (0x048 to 0x808) leave the bit set. A W1C of the bit with
       ``axi_wstrb[1]`` set clears it alone.
   * - lane reset in a slow clock period
     - relink
     - After each lane's overflow, the lane's ``LANE_RESET`` bit is written
       and cleared inside the stretched low phase that brings the lane back.
       The lane's own overflow flag is still set, and the lane reset must
       clear it before the read half leaves reset, so no second overflow
       event may show in ``STATUS``.
   * - W1C in the cycle of the event
     - relink
     - Seven bursts on lane 1, each with a W1C of bit 13 handled one
       ``cfg_clk`` cycle later than the one before, across the cycle of the
       event. The bit must read 1 after a W1C handled in the event's cycle
       or before it, and 0 after one handled later.
   * - register reset
     - relink
     - ``rst_n`` after an overflow of lane 2 clears bits 9 and 14.
   * - ``rst_n`` glitch
     - resets
     - ``rst_n`` low for one core period at the first beat of a read-out.
       Nothing of that read-out may leave ``spec_``, and the stream must
       start again with the same latency.

``irq``, with ``IRQ_ENABLE[9]`` alone set, times the event. ``axi_bvalid``
rises at the ``cfg_clk`` edge that ends the cycle in which the write is
handled, and ``irq`` one edge after the edge that ends the event's cycle, so
a W1C handled in the event's cycle shows ``irq`` 2 core cycles after
``axi_bvalid``. A burst without a W1C and a write alone give the delay of
each from the lane edge before the burst, and the seven W1Cs are placed
around the cycle where they meet. The run fails unless one of them meets the
event. In the relink run of quetzal_dts_14 (seed 1) the event comes
47 core cycles after the lane edge and a write's ``axi_bvalid`` 7 cycles
after it:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``axi_bvalid`` after the lane edge
     - ``irq`` after the lane edge
     - Bit 13 read
   * - 39, 41, 43
     - 47
     - 1
   * - 45, the event's cycle
     - 47
     - 1
   * - 47, 49, 51
     - 47
     - 0

The glitch is shorter than the minimum of 4 core periods (*Quetzal-DTS
specification*, Minimum lengths). It falls half a core period before the
third core edge after the one that takes in ``bin_first``, the edge at which
the first beat of a read-out enters the control delay of ``spectrum_out``,
and ends half a period after that edge. The core reset then lasts three
edges, that one and the two of its synchronizer's release. The ``cfg_clk``
divider also sees the short reset, and the ready outputs were high at the
eighth core edge after it, so the check that holds them low to the ninth
edge is left out for this reset.
The check that ``spec_`` is zero while ``spec_valid`` is low now counts core
edges from the fall of ``rst_n`` rather than while it is low, which is the
same for every reset of the minimum length.

Mutants caught
--------------

The two survivors of sign-off's default draw on releases 1.0 to 1.3, and the
one survivor of the first run of the draw on 1.4, are caught on 1.4
(quetzal_dts_14, ``--only mutants``). The third is the one drawn mutant in
the logic that 1.4 adds.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Mutant
     - Caught by
     - Why
   * - ``resets.acknowledge_sync.stable[3]`` stuck at 1
     - relink
     - With the acknowledge stuck, lane 3's read half leaves reset at the
       first core edge after its ``LANE_RESET`` bit clears, inside the
       stretched low phase and before any lane edge has cleared the write
       half. The read half then synchronizes the overflow flag that the
       burst left set, and its rise is a second overflow event. ``STATUS``
       reads 0x000082F1 where 0x000000F1 is expected. At the lane clock's
       own rate every source of a lane reset lasts longer than a lane
       period, so the write half is cleared first (Lane resets, Acknowledge
       mutant).
   * - ``accumulate.banks[0].bank.rst`` stuck at 0 in the logic of
       ``gather.delay_first``
     - resets
     - The glitch's one core edge inside ``rst_n`` takes the first beat of
       the read-out into ``delay_first``, and the two edges after it only
       shift it along the three stages, so ``spec_first`` rises with
       ``spec_valid`` low. A reset with two or more core edges inside flushes
       ``delay_first``, so no reset of the minimum length shows this mutant.
   * - ``registers.aw_addr[9]`` stuck at 0 in the decode of the
       ``LANE_OVERFLOW`` clear
     - relink
     - A write to 0x808, which is unmapped, clears the lane bits. The
       writes to the unmapped aliases of ``STATUS`` were added for it.

Results
-------

On commit ``17bbe03``, ``signoff run signoff/quetzal_dts_14.toml --only
bench -j 4`` and the same on ``signoff/quetzal_dts_14_1200.toml`` passed
with 19 of 19 items each, and ``--only lock,design`` passed on both. The
testbench of ``tb/`` still passes ``--only bench`` on
``signoff/quetzal_dts_13.toml``. The mutant runs are ``--only mutants -j 4``
on quetzal_dts_13 with the testbench of ``tb/`` and on quetzal_dts_14 with
that of 1.4, before and after the alias writes (commits ``d57d368`` and
``17bbe03``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.3, ``tb/``
     - 1.4, ``d57d368``
     - 1.4, ``17bbe03``
   * - mutants caught, all (bar 26 of 30)
     - 29 of 30
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic (bar 14 of 20)
     - 19 of 20
     - 20 of 20
     - 20 of 20
   * - relink run, core cycles
     - 24,693
     - 38,665
     - 38,665
   * - resets run, core cycles
     - 65,029
     - 74,501
     - 74,501
   * - twelve runs together in ``bench``
     - 16.2 s
     - 21.1 s
     - 13.8 s

The times depend on the machine's load. The new checks have not yet run on
the synthesized or final netlists of 1.4, since ``gatesim`` needs the 1.4
layout.

Release 2.1 testbench
=====================

Release 2.1 mends the loss of queue errors between the core and the
register side. In 1.0 to 2.0 each error inverts the queue error toggle, so
two pops in consecutive core cycles that find the frame queue empty invert
it twice between two ``cfg_clk`` edges, and in one of the two phases of
``cfg_clk`` the register side sees no change. In 2.1 the toggle changes at
most every other core cycle, and an error in the cycle after a change goes
with the next one, so an error that follows a clear of ``QUEUE_ERR`` sets
it again even inside a run. ``make r21-src`` writes the 2.1 testbench to
``build/r21/src/tb/`` from that of 1.4 and ``eco/r21/bench.patch``, and the
2.1 design file names that copy. Sign-off takes at most twelve runs, so the
new cases begin the queue run, and the plusargs stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Stimulus and checks
   * - queue
     - First, with every ``laneN_up`` low after a reset of 4 core periods and
       ``IRQ_ENABLE`` at 0x800, ``bin_valid`` and ``bin_first`` high in core
       cycles c and c + 1 and low after. After 24 cycles ``STATUS`` bit 11
       and ``irq`` must be set, and ``SPECTRUM_COUNT`` must read 0. This is
       repeated with ``cfg_clk_out`` low and high before c, and each time a
       single pop is the control case. Then, after the same reset, 64 pops
       in consecutive core cycles from c with a W1C of ``QUEUE_ERR``
       (0x800 to ``STATUS``, ``axi_wstrb`` 0x2) accepted at cycle k, 12 to
       24 cycles after c. A read of ``STATUS`` from k + 20, inside the run,
       must find bit 11 set, and so must a read 24 cycles after the run,
       with ``irq`` high. This is repeated with ``cfg_clk_out`` low and high
       before c and at two places of the clear (k - c of 13, 14, 21 and 22).
       The run then goes on as in 1.4.
   * - queue_errors
     - The pairs of the queue run alone, for ``make check-queue-errors``.
   * - queue_error_clear
     - The clears inside runs of the queue run alone, for the same check.

``make check-queue-errors`` runs both on the 2.1 RTL, where they must pass.
It runs queue_errors on the same RTL without ``eco/r21/queue_err.patch``,
where the pair in the phase where ``cfg_clk_out`` rises at edge c leaves
``STATUS`` at 0, and queue_error_clear with the earlier mend of the pair
(``tests/cases/queue_err_pair.patch``, one toggle for a whole run of errors)
in place of the mend, where the errors after the clear are lost. Both must
fail::

   ERROR cycle 70: QUEUE_ERR clear after 2 pops at cfg_clk_out 0 from cycle 37
   ERROR cycle 100: QUEUE_ERR clear at cycle 74 after a W1C at cycle 50 inside 64 pops at cfg_clk_out 0 from cycle 37

The 2.1 testbench also mends a fault of the bench's own in the commits
run. When a commit lands so near a frame's closing point that the design
may take it for the next frame or the one after, the bench follows both
outcomes with two copies of its stream model until the outputs tell them
apart. Where the set was applied at the frame start while both copies were
still followed, the start was logged from the copy that had not applied it,
so the applied frame went unrecorded. The commit 24 steps before the
closing point then read ``applied at frame +0``, and the run failed with
``commits around the closing point applied out of order``, although the
outputs had matched the applied copy. When the two copies resolve, the
bench now logs the applied frame of the copy that remains, if that copy
applied the set after the fork and this step does not log it anyway.

``make bench-seeds`` runs the twelve bench runs of the 2.1 design file on
seeds 2 to 33 (``BENCH_SEEDS``), one thread each, and fails unless every log
ends ``BENCH PASS``. Each seed draws new lane clock phases, lane skews and
data. It also runs the queue run of the first seed on the 2.1 RTL without
``eco/r21/queue_err.patch``, which must end ``BENCH FAIL``. CI runs it with
``make -j 8``.

.. list-table:: Multi-seed runs of the 2.1 bench on the 2.1 RTL
   :header-rows: 1
   :widths: 30 20 50

   * - Bench
     - Seeds
     - Result
   * - before the commits mend
     - 2 to 65
     - 758 of 768 pass; the commits run fails on seeds 14, 17, 20, 23,
       31, 34, 51, 54, 57 and 58 (``commits around the closing point
       applied out of order``)
   * - with the commits mend
     - 2 to 65
     - 768 of 768 pass; the queue run of seed 2 without the queue mend
       ends ``BENCH FAIL: stopped after 22 errors``
   * - with the commits mend
     - 66 to 200
     - 1,620 of 1,620 pass (the same target with ``SEED_RUNS`` outside the
       build folder)

Known weaknesses of the testbench:

* The sticky logs restart at every falling edge of ``rst_n``, while
  ``STATUS`` reads and ``irq`` samples are compared 80 cycles after they
  are taken. A sticky bit that is set and enabled within 80 cycles before a
  reset therefore gives false errors against the new log. The queue error
  cases clear bit 11 and wait 100 cycles before each reset to stay clear of
  it, and the shared checks are unchanged.
* A sticky log holds 64 set events, so a run of more than 64 errors loses
  its first events before the late checks reach them (100 pops gave false
  ``irq`` errors on the mended RTL). The runs with a clear are 64 pops long.
* The bench stops after 21 errors, so on a failing RTL only the first run
  of a case shows. The clear cycle k is taken from the bench's own sticky
  log, which the read checks also use.
* Sign-off runs seed 1 alone. ``make bench-seeds`` runs seeds 2 to 33 at
  the delivered core period and no other period.
* The benches of 1.0 to 2.0 keep the commits fault, which seed 1 does not
  reach, since those releases are frozen at their release runs.

Reference model
===============

The reference model, ``model/quetzal_model.py``, is written from the
specification and is bit exact. Given the lane words of each start and the
Doppler sets with the step at which each is committed, it models the deskew
at the resolution of the lane clock phases, the NCO and mixer, the
resampler with its slips, frames, ramp limit, carried step and frame
advance, the commits and the switch sample, the frame records and
integration counter, and the accumulation with its frame queue, banks,
write buffer and readout. Its register side holds ``ID``, the sticky
``STATUS`` bits, ``IRQ_ENABLE`` and ``irq`` for the release given, so that
release 1.4 reads ``ID`` 0x51445402 and keeps ``LANE_OVERFLOW``. Run with
``--figures`` it prints the throughput, slip and latency figures, and with
``--case`` it runs a case file of ``tests/cases/``. A case can give a lane
bursts of words at half the lane period, as a PHY clock at twice its rate
would. With ``--revision`` the case also prints ``ID`` and the ``STATUS``
bits that its overflows set in that release. Without it the output is the
same as before the option was added.

Its self-tests, ``tests/test_model.py``, run under pytest and check:

* the packing of lane words, samples and sums,
* the sine and cosine table against its quarter-wave symmetry, with no value
  at a rounding tie,
* the mixer's rotation by minus the phase, and the NCO switch at each
  position inside a group,
* the Farrow interpolator against the Catmull-Rom cubic, at zero fraction,
  and with a zero step that passes the mixed samples through,
* the slip interval and the samples per cycle at the largest step, and the
  slips of the whole model against the bare recurrence,
* the frame advance formula against the step-by-step sum, and frames
  starting where it predicts,
* the ramp limit, a commit before the closing point, a commit refused while
  pending, and a pending set applied at each start,
* the integration-start records,
* outputs that use only samples that have arrived, the next frame's step
  deciding the slips between frames, and the carried step held within its
  range,
* the deskew, which restores the group order within the tolerated skew,
  starts without overflow at D = 6, 8 and 12 up to the tolerated skew and
  never overflows up to 8 core cycles beyond it, holds a full reader only
  for fresh words on each lane, drops a held marker at D - 2, restarts with
  the same latency after an alignment error, and drops the group in flight
  at an empty read,
* the latency, 12 + 16 = 28 cycles, and 27.25 to 28 cycles over lane phases
  in quarter-cycle steps,
* the write buffer, which never needs two entries, and drops its entry on a
  write of its address,
* the accumulation against a plain table of sums and read-outs, the frame
  queue errors, a push and a pop in one cycle, the spectrum length and an
  early ``bin_first``, and the banks holding sums only after a whole start
  spectrum, with ``spec_`` 8 cycles after ``bin_first``,
* the case ``tests/cases/commit_switch.json``,
* the register side of each release, ``ID`` and the ``STATUS`` bits by
  release, the ``LANE_OVERFLOW`` clears (none without ``axi_wstrb[1]`` or by
  a write of 0, an event winning over a clear in its cycle, the reset), no
  ``irq`` from ``LANE_OVERFLOW`` alone, the case
  ``tests/cases/lane_overflow.json`` in releases 1.3 and 1.4, and the
  ``--revision`` option, whose absence leaves the output as it was,
* the testbench vectors, which ``make_vectors.py`` must reproduce line for
  line and which must read back as the testbench reads them.

The vector generator, ``model/make_vectors.py``, runs one scenario through
the model and writes three files to ``tests/cases/``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``model_config.hex``
     - the first Doppler set, committed before the start, and
       ``INT_LENGTH`` (2), then the second set and the step (1000) near
       which it is committed, well before the closing point of frame 0, one
       32-bit word a line
   * - ``model_groups.hex``
     - the 64-bit groups of the stream from a 32-bit LFSR, a whole number of
       marker periods of four lanes
   * - ``model_smp.hex``
     - {``smp_first``, ``smp_valid``, ``smp_data``} for each resampler step
       from the start to 8 steps into frame 2, 82 bits a line, zero in slip
       cycles

The second set applies at frame 1. The generator must be run again after
any change of the model, and its files are committed with the change,
because the self-test fails while they differ.

Sign-off
========

The sign-off command runs each testbench run on the RTL, on the
synthesized netlist and on the final netlist, from random starting states
and from all ones. It also runs coverage and mutants. Mutants run from the
first landing whose testbench passes, and a surviving mutant calls for a
better test. CI runs the lock, design, bench, coverage and mutant checks on
each landing, and the last netlist of its flow is proved equal to the RTL.

Mutants
-------

The sign-off runs below drew each set of mutants twice, on the testbench
before the integration run was added and with it. Each ran as
``signoff run signoff/quetzal_dts.toml --only mutants -j 4`` with the draw's
``--seed`` and its own ``--out`` folder under ``build/signoff/``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Draw
     - Folders
     - Caught before (control logic)
     - Caught after (control logic)
   * - default
     - ``mutants-default-before``, ``mutants-default-after``
     - 29 of 30 (19 of 20)
     - 29 of 30 (19 of 20)
   * - ``--seed 2``
     - ``mutants-seed2-before``, ``mutants-seed2-after``
     - 24 of 30 (20 of 20)
     - 25 of 30 (20 of 20)
   * - ``--seed 3``
     - ``mutants-seed3-before``, ``mutants-seed3-after``
     - 25 of 30 (20 of 20)
     - 25 of 30 (20 of 20)

The default draw meets the bar of 26 of 30 and 14 of 20. Seeds 2 and 3
stay one short of 26. The integration run catches one mutant of seed 2,
number 21, bit 22 of bank 3's SRAM write data stuck at 0. Its read-out of
the 136-spectrum integration differs in bit 22 from the first beat on. No
other mutant of the three draws changed its verdict. With no mutant on, all
twelve runs pass in 6.0 s together, and coverage stays at 99.3% of lines
and 99.3% of branches, the same points as without the integration run
(``--only bench,coverage``, folder ``bench-coverage-after``, against
``--only coverage``, folder ``coverage-before``).

The default draw's two survivors have no effect at the ports within the
specified reset lengths. The first is lane 3's reset acknowledge stuck at 1.
The acknowledge returns three core edges after the request, and every
source of a lane reset lasts longer than that. The testbench does not catch
the same mutant on release 1.1 either (Lane resets, Acknowledge mutant).
The second is the reset of
``delay_first`` in ``spectrum_out`` lost. Its input is zero from the first
reset edge, and the shortest core reset flushes it. The testbench of 1.4
catches both, with inputs outside these bounds (Release 1.4 testbench).

The survivors of seeds 2 and 3 are listed below with the shortest input
that would show each one. Sums grow by at most 2^15 a channel per
spectrum, and a spectrum takes a frame of at least 4096 core cycles, so a
sum reaches bit b after 2^(b-15) spectra. The integration run simulates
about 143,000 core cycles a second (579,204 cycles in 4.0 s in
``bench-coverage-after``), and the other
runs take 2 s, so the 40 s budget holds about 1,300 spectra and reaches bit
25 at most. The run stops at bit 22 because no drawn survivor sits between
bits 23 and 25, and because sign-off repeats each run eight times on
netlists, where the integration run takes 37 to 40 s from each start on the
synthesized netlist (``--only gatesim``, folder ``gatesim-synth``). In the
whole sign-off run 014, ``gatesim`` passed all twelve runs on both the
synthesized and the final netlist (24 of 24 items).

.. list-table::
   :header-rows: 1
   :widths: 10 26 34 30

   * - Mutant
     - Change
     - Shortest input that shows it
     - Why no run shows it
   * - seed 2, 1
     - the fill age of lane 2's reader reads 2 or 3 (bit 1 stuck at 1)
     - a start in which lane 2 holds its marker at a fill of D - 3 with an
       age of 1 in the cycle in which the last lane becomes ready, so that
       lane 2 is about 7 lane periods early. The start then comes at least
       one core cycle late, a latency of 29 where the lane phases give 28.
     - the runs draw the lane clock phases from their seed, and none draws
       this relation between lane 2 and the latest lane. Choosing it needs a
       cycle-exact model of the start, which the testbench does not have.
   * - seed 2, 7
     - Farrow saturation at +511 lost
     - none
     - no legal input reaches it. Mixer outputs stay within 254, and the
       cubic's weights sum to at most 1.25 in magnitude, so an output never
       exceeds 318.
   * - seed 2, 13
     - ``ALIGN_ERR`` also set in a cycle with a lane in reset
     - an empty read or a marker bit that differs from lane 0's, found in
       exactly the first core cycle of a lane reset. The first fault stops
       the stream, so the two must meet in that one cycle.
     - the PHY model keeps sending good words for two lane edges after
       ``laneN_up`` falls, so a lane reset always stops the stream before a
       bad word, and the runs with dropped words keep ``laneN_up`` high.
       Meeting the cycle needs a model of the lane reset synchronizer.
   * - seed 2, 20
     - second flop of lane 0's reset synchronizer without its asynchronous
       reset
     - none that the specification decides
     - lane 0's write half enters reset at the next ``lane_clk0`` edge
       instead of at once, and its acknowledge comes up to one lane period
       later. Every source of a lane reset lasts at least one lane period,
       and the specification bounds the acknowledge only from below (at
       least 3 core cycles).
   * - seed 2, 27
     - carry into the high half of output 2's position inverted
     - a producing step at which bits 47 to 28 of p + 2 delta are all ones
       with no carry from bits 27 to 0, or all zeros with one, so that m_2
       moves by one 256th, and whose samples make that move change the
       rounded output
     - the condition comes about once in 2^20 steps, where the step and
       ramp put it, and then changes an output only where its rounding
       moves. The other runs take fewer than 300,000 steps in all, and the
       step of the integration run (``RS_STEP`` 0x08000000, no ramp) never
       meets it.
   * - seed 3, 1
     - reset of the committed ``BIN_OFFSET`` lost
     - none
     - no legal input reaches it. A set reaches the core only through a
       commit, which first writes all five committed registers, and no
       register reads the committed set.
   * - seed 3, 5
     - bit 1 of lane 2's write-side fill stuck at 0 when the pointers wrap
     - none
     - no legal input reaches it. It only lowers the fill, which can hide a
       full buffer, and the buffer never fills, because the lanes run at
       exactly a quarter of the core rate and the start and drop limits
       hold.
   * - seed 3, 7
     - bit 36 of bank 0's old sum from the SRAM stuck at 0 in the adder
     - an integration of 2^21 + 1 full-scale spectra and the start spectrum
       that reads it out. The sum reaches 2^36 after 2^21 spectra, and the
       next add drops bit 36.
     - the 2^21 + 2 frames take about 8.6 x 10^9 core cycles, 7.6 s of the
       block's time and about 17 hours in the simulator.
   * - seed 3, 11
     - bit 4 of bank 6's address inverted at the crossbar's transport
       register
     - none
     - no legal input reaches it. Every access of that bank carries the same
       inversion, which only permutes its words.
   * - seed 3, 20
     - first flop of lane 2's reset synchronizer stuck at 0
     - a release of lane 2 at which its marker word is captured at the one
       lane edge by which its write half now leaves reset early, while the
       other lanes hold the same marker. The stream then starts at that
       marker instead of a later one.
     - the specification gives the release of the lanes only to about a
       core cycle, so the testbench cannot tell which word is the first
       written, and it takes the start at whichever marker all four lanes
       hold.

Project scripts
===============

The project's own scripts cover what the sign-off command does not measure.
A check that cannot run fails. A miss stands in the sign-off pending list
with its figure until it is fixed.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Check
     - Method
     - Limit
   * - scan shift
     - shifts a pattern through each of the sixteen chains of the
       final netlist in shift mode, and compares it at ``scan_out`` after
       the chain's length
     - all chains pass
   * - four-state simulation
     - a short simulation from an unknown state, through reset
     - no control output unknown after reset
   * - clock insertion and skew
     - measured per domain on the routed database
     - the specification, Targets
   * - Gray bus bounds
     - each Gray pointer bus, launch flop to first synchronizer flop, and
       the spread between its bits, each bus reported against its bounds,
       and each lane's two crossings together with the difference of clock
       arrival against one core period
     - the specification, Timing budgets and Targets
   * - SLVT share and utilization
     - share of SLVT cells in the routed block, and the starting
       utilization
     - the specification, Targets and Floorplan
   * - cell count
     - cells after synthesis with the chosen ``BUFFER_DEPTH``
     - reported against 50,000
   * - floorplan check
     - the placed design and the flow's settings against the floorplan and
       scan targets: the frozen die and core, the starting utilization,
       keep-outs, pin sides, macro orientation, chains and routing layers
     - the specification, Floorplan and Scan

The control outputs are ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_arready``, ``axi_rvalid``, ``irq``,
``cfg_clk_out``, ``smp_valid``, ``smp_first``, ``spec_valid`` and
``spec_first``.
