=================================================
Quetzal-DTS release 2.1: power recovery
=================================================

Release 2.1 is release 2.0 with its power recovered for the chip's lower
supply budget. The function, outline and floorplan are those of 2.0, with one
fault mended (queue errors in consecutive core cycles could leave
``QUEUE_ERR`` clear), and ``ID`` reads 0x51445402. The netlist has more clock
gating and the layout is new, with the mend made in its metal layers and two
power rounds after it, one on thresholds and one on hold buffers. The block is judged at 1.125 GHz by its own configuration,
``quetzal_dts_21``, whose locked limits add the power goal: at most 80.5 mW
on the workload in the functional mode at TT, counted from 8,700 to
12,200 ns (core cycles 9,787 to 13,725), where samples, bins and the spectrum
read-out all stream. Releases 1.0 to 2.0 keep their scripts and rebuild as
they were.

Sources
=======

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``tools/synth_gated.tcl``
     - the 2.1 synthesis: the 2.0 settings with clock gating of enables of
       four bits and more, exclusions by name
   * - ``flow/quetzal_dts_21/``
     - the block's own flow folder: the 2.0 floorplan, grid, spares and
       regions, a clock stage that hangs SRAM and port clocks beside ungated
       leaves, ``resize.tcl``, the sizing stage on the routed database,
       ``spare_eco.tcl``, the metal round on the spare cells, and the power
       rounds ``vt_swap.tcl`` and ``hold_trim.tcl``
   * - ``eco/r21/``
     - the 2.1 design file, the RTL patches on the 1.4 sources, the
       testbench patch on the 1.4 testbench, and the round's assignment and
       start checksum
   * - ``tests/cases/r21_proof/``
     - the frames in which the data enables are proved unit by unit
   * - ``signoff/quetzal_dts_21.toml``
     - sign-off at 1.125 GHz on ``build/r21``, with the locked
       ``signoff/quetzal_dts_21.limits.toml``
   * - ``scripts/power_breakdown.py``
     - power by unit, clock domain and kind from sign-off's per-instance table
   * - ``scripts/register_activity.py``
     - enable and change shares by register group from a gate-level run

The base layers come from the power patches alone. ``make r21-base`` copies
the 1.4 sources, applies ``eco/r21/rtl.patch``, ``eco/r21/lanes.patch`` and
``eco/r21/gates.patch`` into ``build/r21_base/src``, synthesizes them with
``tools/synth_gated.tcl`` and the 1.1 function constraints, and runs the
stages in ``build/r21_base``, the last of which is ``resize``. Its DEF is that
of run 052 byte for byte (``eco/r21/start.sha256``). ``eco/r21/pipes.patch``,
the third attempt's, is kept with its proof and is not applied.

``eco/r21/queue_err.patch`` mends the frame queue's error toggle, which now
changes at most every other core cycle, so at most once between two
``cfg_clk`` edges. An error in the cycle after a change is held for one cycle
and goes with the next change, so no error is lost, also after a clear of
``QUEUE_ERR`` inside a run of errors. ``make r21`` makes the mend on the base
layout in the metal layers: ``flow/quetzal_dts_21/spare_eco.tcl`` connects the
pins that ``eco/r21/assignment.csv`` lists, in ``build/r21``, and adds,
removes, moves and resizes no cell. The netlist that sign-off reads beside the
layout (``files.synth``) is the synthesis of the whole 2.1 RTL, and sign-off's
``equiv`` proves the round's netlist equal to that RTL. ``eco/r21/bench.patch``
adds the cases that show the fault to the start of the queue run
(*Quetzal-DTS verification plan*, Release 2.1 testbench).

Where the power is
==================

Run 047 measured the 2.0 layout in the window before anything changed. It
reads 83.956 mW, 49.696 mW of it in the eight SRAMs and 34.26 mW outside them:
5.33 mW of clock network, 17.43 mW sequential and 11.50 mW combinational. The
SRAM model charges each clock edge whatever the bank does, and every bank is
used on every cycle of the window, so the SRAMs cannot move. The goal is a
tenth of the rest.

.. list-table:: Power of 2.0 in the window by unit (run 047)
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - mW
     - Share
   * - resampler output stage
     - 9.27
     - 11.0%
   * - accumulator
     - 6.40
     - 7.6%
   * - resampler input side
     - 5.58
     - 6.7%
   * - clock network
     - 5.34
     - 6.4%
   * - NCO and mixer
     - 5.16
     - 6.1%
   * - lane write and read halves, deskew
     - 2.02
     - 2.4%
   * - register file, resets and clocks, other
     - 0.50
     - 0.6%
   * - SRAMs, 3 mW each added
     - 49.70
     - 59.2%

A ``core_clk`` scan flop that never changes still draws 1.33 uW at TT on its
clock pin, and one that toggles on half of its edges about 2.8 uW. A
``cfg_clk`` flop that never changes draws 0.68 uW. The register table of run
047 (``doc/register_activity_20.txt``) gives, for each group, whether it has
an enable, the share of edges on which that enable is on, and the share on
which its bits change.

Recovery plan
=============

The plan was set from run 047 before the flow or RTL changed. Each lever's
saving is estimated from the measured per-flop figures.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Lever
     - Basis
     - Expected saving
   * - clock gating by synthesis
     - 1,829 ``core_clk`` bits with enables, on 41% of edges; 1.33 uW a bit
       while closed, the enable multiplexers gone, less about 1.6 uW for each
       of some 320 gates
     - 1.4 mW
   * - gates on the register file
     - 410 ``cfg_clk`` bits with enables that never open in the window, at
       0.68 uW a bit; synthesis gates none of them
     - 0.25 mW
   * - enables on pipelines that seldom change
     - about 800 ``core_clk`` bits without an enable whose bits change on
       under 2% of edges (the mixer's offsets, the resampler's step and ramp
       sums), at 1.33 uW a bit
     - up to 1.0 mW
   * - enables on read-out data
     - each bank's ``old_sum`` (312 bits) is read on half of the read-out's
       cycles, by the bank's lane of the spectrum port
     - about 0.3 mW
   * - clock trees
     - fewer buffers and the gates at their registers; the clock network is
       mostly the sinks' pin load, so little is expected
     - 0.2 mW
   * - sizing after routing
     - setup slack of 20 ps and more at SS on most paths
     - 0.3 mW

The plan left threshold swaps out, since leakage is 1.1 mW in all at TT. A
lower threshold also costs energy inside a cell on each transition, which the
plan missed; the threshold round after the mend takes that back (Threshold
round and hold trim). A gate on an SRAM clock saves nothing in the window,
where every bank is used on every cycle.

Clock gating
============

``tools/synth_gated.tcl`` is the 2.0 synthesis with clock gating: every
enable of four bits and more gets an ``ICGx1``, and the layout sizes the gates.
The synchronizers, the reset controller, the Gray pointers
(``write_gray``, ``read_gray``, ``write_gray_last``), the crossing flags
(``writer.overflow``) and the ``cfg_clk`` divider are excluded by name, so no
gate's enable reads another clock's signal, and registers behind the lane
buffer's own gates get no second gate. Synthesis gates no ``cfg_clk``
register, so the register file has gates of its own in RTL.

Synthesis ties the test enable of the gates that it inserts low. The floorplan
stage connects the test enable of every gate to ``scan_en`` after the scan
flops are swapped in, so every gate is open in shift, and ``make check-scan``
traces each gate's test enable back to ``scan_en`` through buffers and
inverter pairs. ``make check-scan-gate-faults`` shows the check failing on a
copy of the netlist whose first gate takes its own enable as test enable.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Gates
     - Gates
     - Bits
     - Source
   * - lane buffer words
     - 48
     - 3,120
     - RTL, as in 1.0 to 2.0
   * - inserted by synthesis
     - 402
     - 2,271
     - ``tools/synth_gated.tcl``
   * - register file
     - 14
     - 409
     - ``eco/r21/gates.patch``
   * - total
     - 464
     - 5,800
     - 

Data enables
============

Each data enable narrows when a register loads and leaves every port value
as 1.4 gives it on every cycle from reset.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Registers
     - Enable
     - Window, 1.4 against 2.1
   * - ``accumulate.banks[*].bank.old_sum`` (312)
     - ``add_valid``, the cycle after a read; the gather stage takes a bank's
       sum only then
     - loaded on 100% and 49.9% of edges
   * - ``accumulate.rotate.bank_power`` (128)
     - ``power_valid`` and the bank's own lane
     - 100% and 49.9%; ``read_power`` behind it changes half as often
   * - ``lanes[*].reader.read_word`` (260)
     - not empty, and the head slot moved on or the buffer was empty or in
       reset on the cycle before
     - 100% and 25.0%
   * - register file (409)
     - an accepted write or read, a write to the register's address, or an
       apply, each with the reset
     - gates closed through the window

``make r21-proofs`` proves each patch from reset against the tree before it.
The register file's gates are proved on the whole block. The bank and
crossbar enables are proved in four frames that chain: the gather stage gives
the same outputs when each old sum is masked by its bank's request three
cycles before, the 1.4 and 2.1 banks agree under that mask, a 2.1 bank reads
its request power only with ``request_valid``, and the crossbars agree under
that mask. The read word is proved in a frame that keeps the write half's
rule that no word changes while it is the head of a buffer that is not empty,
once for each lane. The chain of frames is argued here and is not itself
checked by a tool. ``make r21-rtl-equivalence``, the whole 2.1 RTL against
1.4 in one check, ends without an answer (exit 2). The bench's twelve tests
pass on the 2.1 RTL with the workload's figures unchanged, and sign-off's
``bench``, ``mutants`` and ``coverage`` run on it.

The pipeline enables of the third attempt (``eco/r21/pipes.patch``: the
mixer's offsets and the resampler's ``s1_``, ``s2_`` and pipe registers,
494 bits, each loading when its next value differs from the present one) are
proved on the whole block (``make r21-proof-pipes``), but cost more in compare
logic and gates than they saved (run 051).

Clock stage and sizing
======================

The 2.0 clock stage hangs each SRAM clock pin, and the ``cfg_clk_out`` port
buffer, beside the leaf of the nearest register. With gates in the tree that
leaf can be a gate, whose first input is its enable, or a buffer below one.
The 2.1 stage takes the nearest register whose leaf is a buffer with no gate
between it and the root (run 048 found bank 5's SRAM clocked by an enable).

``resize.tcl`` is the last stage. On the routed database with its own
extraction it makes cells on paths with 12 ps of setup slack and more smaller
at both corners and in both modes (``repair_timing -recover_power``), keeps
thresholds and buffers, mends hold to 4 ps with at most 1% more buffers,
legalizes the resized cells with every other cell locked, and routes again
the nets of the cells that changed. Before routing, hold is repaired to 6 ps
against the 10 ps of 2.0.

Queue error mend in the metal layers
====================================

The toggle, ``accumulate.records.queue_err_toggle``, sits at (53.1, 66.2) um.
Its next state is an ``AO33`` of the core's out-of-reset level, the error
and its inverse, and the toggle's two outputs. The round feeds that ``AO33``
with the send in place of the error and adds the held and sent registers in
spare group ``g17`` at (51.2, 76.7) um, 11 um away, both on the toggle's own
clock leaf. ``doc/spare_map_21.csv`` lists each spare cell's use and
``doc/eco_changes_21.csv`` every pin that changed net (``make r21-spare-map
r21-eco-changes``).

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Cell
     - Output
     - Function
   * - ``spare_g17_dff_1``
     - ``eco21_held_n``
     - held error, inverted
   * - ``spare_g17_dff_2``
     - ``eco21_sent_n``
     - sent in the cycle before, inverted
   * - ``spare_g17_inv_2``
     - ``eco21_reset``
     - core reset, from the out-of-reset net
   * - ``spare_g17_nand2_1``
     - ``eco21_want``
     - error or held error
   * - ``spare_g17_oai22_1``
     - ``eco21_send_n``
     - no send: nothing wanted, or sent in the cycle before
   * - ``_72346_`` (inverter of the toggle's logic)
     - ``_41952_``
     - send, into the ``AO33``; ``eco21_send_n`` is its other input
   * - ``spare_g17_nor2_1``
     - ``eco21_sent_next``
     - send and out of reset
   * - ``spare_g17_xnor2_1``
     - ``eco21_wait_n``
     - no error waiting for the cycle after a send
   * - ``spare_g17_aoi22_1``
     - ``eco21_held_next``
     - an error waits and out of reset

The round rewired 29 pins, of which 8 spare cells and 2 cells of the toggle's
logic, and routed 14 nets again with no router violation and no antenna
fault. The toggle's setup path from the queue count, now through the spare
gates, has +24.3 ps at SS in the round's own timing, the held and sent
registers +41.8 and +119.4 ps, and hold at those three is +39.4 ps and more.
The two flops draw 1.3 uW each at TT on their clock pins. The spare flops are
on no scan chain (``make check-scan``: 11,941 of 11,943 flops on a chain).

Threshold round and hold trim
=============================

The base layout's sizing stage left thresholds alone, on the ground that
leakage is small at TT. The kit's TT tables also charge more energy inside a
cell on each transition at a lower threshold: 10 to 35% more for SLVT than
RVT, and less between LVT and RVT. Two rounds on the mended database take
that back, after the metal round and before the GDS (``make r21``).

``flow/quetzal_dts_21/vt_swap.tcl`` swaps masters for the twin of the same
size at a higher threshold, so no cell moves and no wire changes. First all
683 clock buffers go from SLVT to LVT at once, so that every branch slows
alike; RVT would take the ``core_clk`` insertion near its limit, and a trial
with the leaf buffers at RVT failed setup by 26.6 ps at sign-off. Hold may
drop by up to 6 ps under its floor there (``VT_TREE_HOLD``). Then each data
cell and clock gate, most setup slack first, goes to RVT (an SLVT cell to
LVT where RVT fails) if the worst setup slack at SS stays at or above 10 ps in
both modes, no hold slack at FF drops under what the tree left, and a clock
gate's enable keeps 20 ps of setup, since the router's timer reads those
checks more kindly than sign-off's. The cells that feed a clock mux's data
input (the ``cfg_clk`` divider and its inverter) and the spare cells stay.

``flow/quetzal_dts_21/hold_trim.tcl`` then takes out the hold buffers that
the slower data cells left with slack to spare. A buffer's loads move to its
input net, and the move stays if every floor holds and each load keeps 12 ps
of hold slack (28 ps on a chain from an input port), on wires estimated from
placement. Buffers on a chain to an output stay, since a trial that took them
out missed the AXI outputs' hold by up to 27.8 ps at sign-off. The nets that
lost a buffer are routed again, and the fill is placed anew.

.. list-table:: The rounds, from ``build/r21/logs/vt.log`` and ``trim.log``
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - clock buffers, SLVT to LVT
     - 683
   * - data cells and clock gates to a higher threshold
     - 8,056 of 12,138 tried: 4,811 LVT to RVT, 2,706 SLVT to RVT, 539
       SLVT to LVT
   * - hold buffers taken out
     - 2,195 of 3,583 (1,823 of them on chains from an input); 174 on
       chains to an output and 125 on port or clock nets left
   * - nets routed again, router violations
     - 1,212, 0

.. list-table:: Trials on the mended database, sign-off ``power`` and ``slack``
   :header-rows: 1
   :widths: 46 18 18 18

   * - Layout
     - Power, window
     - Setup SS
     - Hold
   * - mended database (run 057)
     - 81.674 mW
     - +18.7 ps
     - +8.3 ps
   * - data cells only, setup floor 10 ps
     - 81.236 mW
     -
     -
   * - data cells and clock gates
     - 81.114 mW
     -
     -
   * - the same with the tree at LVT after them
     - 80.682 mW
     - +4.9 ps
     - +6.3 ps
   * - tree first, then data cells and gates
     - 80.691 mW
     - +9.9 ps
     - +5.8 ps
   * - the same with the leaf buffers at RVT
     -
     - -26.6 ps
     - +0.5 ps
   * - tree first, hold trim of every hold buffer
     - 80.212 mW
     - +5.3 ps
     - -27.8 ps (AXI outputs)
   * - tree first, hold trim off every port chain
     - 80.541 mW
     - +2.8 ps
     - +5.8 ps
   * - tree first, hold trim off output chains (router on 6 threads)
     - 80.273 mW
     - +5.5 ps
     - +5.8 ps

Results
=======

Run 061 signs off the delivered 2.1 layout, the base layout of run 052 with
the mend and the two power rounds: SIGNOFF OPEN with 28 checks passed and one
row open, the ``drc`` 'tool:' row (62 ``M4.S.2`` markers inside the SRAM
abstract, each beside an SRAM pin). The power goal passes at 80.273 mW. Run
060, the same layout before the goal's pending row was taken out, ended
SIGNOFF FAIL on ``goals`` alone, since that row held nothing open. Run 047 is
2.0 in the window and run 039 over the whole run. The mended database before
the power rounds read 81.674 mW in the window (run 057), and the base layout
81.671 mW (run 052).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 2.0, window
     - 2.1, window
     - 2.0, whole run
     - 2.1, whole run
   * - ``power_mw``
     - 83.956
     - 80.273
     - 81.257
     - 77.512
   * - internal, switching, leakage
     - 45.44, 13.40, 1.11
     - 42.52, 12.70, 1.06
     - 44.32, 11.82, 1.11
     - 41.31, 11.15, 1.06
   * - clock network
     - 5.331
     - 5.579
     - 5.327
     - 5.492
   * - sequential
     - 17.431
     - 14.511
     - 16.600
     - 13.569
   * - combinational
     - 11.497
     - 10.491
     - 9.806
     - 8.931
   * - SRAMs, 3 mW each added
     - 49.696
     - 49.692
     - 49.524
     - 49.520
   * - resampler output stage, input side
     - 9.27, 5.58
     - 8.88, 4.47
     - 8.66, 5.28
     - 8.31, 4.18
   * - accumulator
     - 6.40
     - 4.79
     - 5.20
     - 3.56
   * - NCO and mixer
     - 5.16
     - 4.98
     - 4.82
     - 4.63
   * - lanes and deskew
     - 2.02
     - 1.67
     - 1.96
     - 1.63
   * - register file
     - 0.300
     - 0.018
     - 0.300
     - 0.019
   * - ``core_clk``, ``cfg_clk``, each lane clock (domain)
     - 82.20, 0.44, 0.25 to 0.30
     - 78.93, 0.09, 0.24 to 0.27
     - 79.64, 0.44, 0.24 to 0.30
     - 76.31, 0.09, 0.23 to 0.26

``doc/power_21_window.txt`` and ``doc/power_21_whole.txt`` hold the tables by
unit, domain and kind (``make power-breakdown``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 2.0
     - 2.1
   * - gates, register bits behind them
     - 48, 3,120
     - 464, 5,800
   * - insertion SS: ``core_clk``, ``cfg_clk``, lanes (350, 420, 350 ps)
     - 274.1, 278.7, 192.0 ps
     - 317.3, 366.6, 219.7 ps
   * - skew, ``core_clk`` (80 ps); gated against ungated
     - 43.8 ps
     - 51.6 ps; 49.0 ps
   * - setup, function, SS / TT / FF
     - +55.7 / +196.5 / +246.9 ps
     - +5.5 / +152.4 / +216.5 ps
   * - hold, function FF; shift FF
     - +8.7; +7.4 ps
     - +5.8; +5.8 ps
   * - Gray pointer bus, flag (400 ps)
     - 196.4, 206.3 ps
     - 185.4, 169.0 ps
   * - static IR drop, worst bump offset (3%)
     - 2.35%
     - 2.37%
   * - synthesized cells; placed cells; cell area
     - 43,550; 52,521; 8,612 um2
     - 43,016; 49,459; 8,358 um2
   * - SLVT share with spares (28%)
     - 9.45%
     - 2.57%
   * - hold buffers, setup buffers
     - 2,962, 3,947
     - 1,687, 3,096
   * - latency, spread, samples per cycle, stalls
     - 28, 0, 3.9961, 0
     - the same
   * - die
     - 56,602 um2
     - the same (``frozen`` on ports, pin order and outline)

The synthesized cells are those of the whole 2.1 RTL, which sign-off reads;
the base layout was synthesized from the power patches alone (42,913 cells).
The plan expected 3.45 mW; the base layout recovered 2.29 mW in the window,
and the two power rounds 1.40 mW more, 3.68 mW in all. Clock gating and the data enables did what was measured for them:
sequential power fell by 2.76 mW and the register file's by 0.28 mW. The
clock network rose by 0.80 mW against the 0.2 mW that the plan hoped to
save: 416 more gates, most sized up by repair, with more of the tree above
the gates. The combinational power fell only 0.32 mW, since the enable
multiplexers that went were partly replaced by gate enables and more hold
buffers (920 more). The third attempt's pipeline enables saved 0.64 mW of
flops but cost more in compare logic and gates (run 051).

Open
====

- The project's margins session fails at -4.7 ps of shift hold at
  ``cfg_clk_out``: the router's timer takes the reference register's late
  clock arrival, where sign-off's timer reads +15.9 ps (run 060).
- Setup at SS is +5.5 ps and hold +5.8 ps, less than before the power rounds
  (+18.7 and +8.3 ps), since the rounds spend the slack above their floors.
- The ``drc`` 'tool:' row, as for 1.0 to 2.0; ``make check-sram-markers`` stands
  in and passes.
- The 1.4 RTL with the power patches against 1.4 in one check ends without an
  answer (``make r21-rtl-equivalence``, exit 2). Each power patch is proved
  against the tree before it (``make r21-proofs``), the data enables in frames
  whose chain is argued here and not checked by a tool. The mend changes the
  function and is shown by the testbench, and sign-off's ``equiv`` proves the
  round's netlist equal to the mended RTL.
- The two spare flops of the mend are on no scan chain, so the held and sent
  registers are not shifted in test.
- ``--release`` on the delivered layout (run 062) ends SIGNOFF FAIL on the
  drc row alone, since it allows nothing open; 29 checks passed, the power
  goal and ``record`` among them. ``make signoff`` on a clean clone was not
  run on this layout; run 059 is that of the mended database before the
  power rounds.
