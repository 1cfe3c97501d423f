=================================================
Quetzal-DTS release 2.1: power recovery
=================================================

Release 2.1 is release 2.0 with its power recovered for the chip's lower
supply budget. The function, outline and floorplan are those of 2.0, with one
fault mended (queue errors in consecutive core cycles could leave
``QUEUE_ERR`` clear), and ``ID`` reads 0x51445402. The netlist has more clock
gating and the layout is new, with the mend made in its metal layers. The block is judged at 1.125 GHz by its own configuration,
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
       leaves, ``resize.tcl``, the sizing stage on the routed database, and
       ``spare_eco.tcl``, the metal round on the spare cells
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

Threshold swaps are no lever, since leakage is 1.1 mW in all at TT. A gate on
an SRAM clock saves nothing in the window, where every bank is used on every
cycle.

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

Results
=======

Run 057 signs off the delivered 2.1 layout, the base layout of run 052 with
the mend: SIGNOFF OPEN with 27 checks passed and two rows open, the ``drc``
'tool:' row (64 ``M4.S.2`` markers inside the SRAM abstract, each beside an
SRAM pin) and the power goal. Run 047 is 2.0 in the window and run 039 over
the whole run. Run 052, the base layout before the mend, read 81.671 mW in the
window, 0.003 mW less than the delivered layout.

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
     - 81.674
     - 81.257
     - 78.812
   * - internal, switching, leakage
     - 45.44, 13.40, 1.11
     - 43.67, 12.90, 1.11
     - 44.32, 11.82, 1.11
     - 42.37, 11.33, 1.11
   * - clock network
     - 5.331
     - 6.128
     - 5.327
     - 6.036
   * - sequential
     - 17.431
     - 14.672
     - 16.600
     - 13.715
   * - combinational
     - 11.497
     - 11.180
     - 9.806
     - 9.540
   * - SRAMs, 3 mW each added
     - 49.696
     - 49.694
     - 49.524
     - 49.521
   * - resampler output stage, input side
     - 9.27, 5.58
     - 9.02, 4.52
     - 8.66, 5.28
     - 8.43, 4.23
   * - accumulator
     - 6.40
     - 5.33
     - 5.20
     - 4.02
   * - NCO and mixer
     - 5.16
     - 5.05
     - 4.82
     - 4.70
   * - lanes and deskew
     - 2.02
     - 1.71
     - 1.96
     - 1.67
   * - register file
     - 0.300
     - 0.019
     - 0.300
     - 0.020
   * - ``core_clk``, ``cfg_clk``, each lane clock (domain)
     - 82.20, 0.44, 0.25 to 0.30
     - 80.24, 0.10, 0.24 to 0.28
     - 79.64, 0.44, 0.24 to 0.30
     - 77.53, 0.10, 0.24 to 0.28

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
     - 266.6, 325.7, 178.6 ps
   * - skew, ``core_clk`` (80 ps); gated against ungated
     - 43.8 ps
     - 44.6 ps; 44.6 ps
   * - setup, function, SS / TT / FF
     - +55.7 / +196.5 / +246.9 ps
     - +18.7 / +156.4 / +219.2 ps
   * - hold, function FF; shift FF
     - +8.7; +7.4 ps
     - +8.7; +8.3 ps
   * - Gray pointer bus, flag (400 ps)
     - 196.4, 206.3 ps
     - 216.3, 186.4 ps
   * - static IR drop, worst bump offset (3%)
     - 2.35%
     - 2.45%
   * - synthesized cells; placed cells; cell area
     - 43,550; 52,521; 8,612 um2
     - 43,016; 51,654; 8,527 um2
   * - SLVT share with spares (28%)
     - 9.45%
     - 10.07%
   * - hold buffers, setup buffers
     - 2,962, 3,947
     - 3,882, 3,096
   * - latency, spread, samples per cycle, stalls
     - 28, 0, 3.9961, 0
     - the same
   * - die
     - 56,602 um2
     - the same (``frozen`` on ports, pin order and outline)

The synthesized cells are those of the whole 2.1 RTL, which sign-off reads;
the base layout was synthesized from the power patches alone (42,913 cells).
The plan expected 3.45 mW and the delivered 2.1 layout recovers 2.28 mW in
the window. Clock gating and the data enables did what was measured for them:
sequential power fell by 2.76 mW and the register file's by 0.28 mW. The
clock network rose by 0.80 mW against the 0.2 mW that the plan hoped to
save: 416 more gates, most sized up by repair, with more of the tree above
the gates. The combinational power fell only 0.32 mW, since the enable
multiplexers that went were partly replaced by gate enables and more hold
buffers (920 more). The third attempt's pipeline enables saved 0.64 mW of
flops but cost more in compare logic and gates (run 051).

Open
====

- The power goal: 81.674 mW against 80.5 after three attempts (runs 049 to
  051), in ``signoff/pending``. The delivered layout reads 0.003 mW more than
  the base layout of run 052 (81.671 mW), the cost of the mend's two flops
  and their clock wires.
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
- ``--release`` on ``quetzal_dts_21`` on the delivered layout (run 058)
  ends SIGNOFF FAIL on the drc row and the power goal alone, since it allows
  nothing open; 28 checks passed, ``record`` among them.
