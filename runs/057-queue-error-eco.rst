=================================================================
Run 057: the queue error mend in the metal layers of run 052
=================================================================

The mend of release 2.1 as run 055 delivered it sent one event for a whole
run of queue errors in consecutive core cycles, so an error after a clear of
``QUEUE_ERR`` inside the run set nothing. The new mend
(``eco/r21/queue_err.patch``) changes the toggle at most every other core
cycle and holds an error that meets the cycle after a change for the next
one. The 2.1 bench's ``queue_error_clear`` case (a W1C accepted 13 to 22
cycles into 64 empty pops, in both ``cfg_clk`` phases) fails with the earlier
mend and passes with the new one (``make check-queue-errors``):

.. code-block:: text

   ERROR cycle 100: QUEUE_ERR clear at cycle 74 after a W1C at cycle 50 inside 64 pops at cfg_clk_out 0 from cycle 37
   check-queue-errors: PASS (both runs pass on the 2.1 RTL; queue_errors fails without the mend and queue_error_clear with the earlier mend)

Run 055's layout, synthesized anew with the earlier mend, read 81.847 mW in
the window against run 052's 81.671, with 5,498 hold buffers against 3,882.
This run goes back to run 052's layout and makes the mend in its metal
layers. ``make r21-base`` rebuilt run 052 at 8 threads from the power patches
alone with the clock stage of ``37be544`` (without the rule that placed SRAM
clock buffers in the channel's middle for run 055), and its DEF came out
byte for byte that of run 052 (``926a0aad…``). ``make r21-eco`` then ran the
round of ``flow/quetzal_dts_21/spare_eco.tcl`` with ``eco/r21/assignment.csv``
on spare group ``g17``, 11 um from the toggle:

.. code-block:: text

   spare_eco: 29 pins rewired, 14 nets rerouted
   slack eco func  core_clk     setup worst     11.7 total        0.0 failing 0
   slack eco func  core_clk     hold  worst      9.0 total        0.0 failing 0
   spare_eco: 0 router violations

The layout (``621222b8…``) was signed off whole with ``--record``
(``signoff run signoff/quetzal_dts_21.toml -j 8 --record``, 20 minutes),
beside the whole-run power on the 2.0 configuration (``-D layout=build/r21
--only power``), and ``make r21-checks`` ran after it.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 563 s
   PASS  ir           2 of 2 items passed, 1026 s
   OPEN  drc          3 of 4 items passed, 1225 s
           fail rule/M4.S.2: 64 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   OPEN  goals        8 of 9 items passed, 0 s
           fail power_mw: 81.674 (at most 80.5) [open: ...]
   SIGNOFF OPEN quetzal_dts_21 (not signed off): 27 passed; open: drc, goals

``runs/057-signoff-excerpt.txt`` has every check's line.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 052 (base)
     - Run 055 (new layout)
     - Run 057 (base and round)
   * - ``power_mw`` in the window
     - 81.671
     - 81.847
     - 81.674
   * - clock network, sequential, combinational (window)
     - 6.130, 14.670, 11.180 mW
     - 6.080, 14.705, 11.361 mW
     - 6.128, 14.672, 11.180 mW
   * - power over the whole run
     - 78.808
     - 78.974
     - 78.812
   * - setup, function, SS / TT / FF
     - +18.7 / +156.3 / +219.1 ps
     - +17.8 / +176.6 / +252.3 ps
     - +18.7 / +156.4 / +219.2 ps
   * - hold, every mode and corner
     - +8.3 ps
     - +8.7 ps
     - +8.3 ps
   * - static drop, ``VSS`` / ``VDD``
     - 2.45% / n/a
     - 2.61% / 1.80%
     - 2.45% / 1.99%
   * - ``core_clk`` insertion, skew (SS)
     - 266.4, 44.6 ps
     - 320.3, 53.5 ps
     - 266.6, 44.6 ps
   * - Gray pointer bus, flag, spread, crossing sum
     - 216.3, 186.5 ps
     - 186.9, 161.0, 29.7, 443.7 ps
     - 216.3, 186.4, 27.1, 426.3 ps
   * - placed cells, hold buffers
     - 51,654, 3,882
     - 53,832, 5,498
     - 51,654, 3,882
   * - ``M4.S.2`` markers in the SRAM abstract
     - 64
     - 66
     - 64

The 0.003 mW over run 052 is the mend's: the two spare flops, now clocked on
every core cycle, draw 1.321 uW each in sign-off's table, and their clock
wires from the toggle's leaf add the rest. No layout with the mend was made
at or below 81.671 mW. The round's own timing of the new paths, on its
extraction at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Endpoint
     - Setup
     - Hold
   * - ``accumulate.records.queue_err_toggle`` D (from the queue count)
     - +24.3 ps
     - +53.5 ps
   * - ``spare_g17_dff_1`` D (held error)
     - +41.8 ps
     - +44.4 ps
   * - ``spare_g17_dff_2`` D (sent)
     - +119.4 ps
     - +39.4 ps

The project's checks on the layout and run 057 (``make r21-checks``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-clocks``
     - PASS; ``core_clk`` 266.6 ps at SS (350), skew 44.6 ps, gated
       registers 222.0 to 260.9 ps, ungated 223.3 to 266.6 ps, the two
       spare flops in use counted in ``core_clk``; ``cfg_clk`` 325.7 ps
   * - ``check-gray``
     - PASS; pointer buses 216.3 ps at most (400), flags 186.4 ps, spread
       27.1 ps, crossing sum 426.3 ps (lane 1, SS)
   * - ``check-cells``
     - PASS; SLVT 10.07% of 51,654 cells (28%), 10 spare cells in use
   * - ``check-xprop``
     - PASS, RTL and ``synth.v``
   * - ``check-scan``, ``check-scan-gate-faults``
     - PASS; 16 chains, 2,680 shift cycles, 11,941 of 11,943 flops on a
       chain (the two spare flops in use are not)
   * - ``margins``
     - PASS; smallest 0.7 ps (shift hold, ``cfg_clk_out``)
   * - spare checks and their faults, ``check-clocks-faults``
     - PASS; every site within 29.3 um of a group, 718 free spare cells,
       51 of 52 groups with a complete mix
   * - ``check-sram-markers``
     - PASS; 64 ``M4.S.2`` markers, each beside an SRAM pin
   * - ``check-queue-errors``
     - PASS; the pairs fail without the mend, the clears with the earlier
       mend
   * - ``check-views``, ``check-views-faults``, ``check-axi-model``
     - PASS; AXI master +59.9 ps worst, within 3.0 ps of flat

The margins session read 0.7 ps of shift hold at ``cfg_clk_out``, where run
052 read 7.0 ps. The path's cells and wires are those of run 052 (the core
clock tree to the port, no net of the round). Its required time is the clock
arrival at a reference register that the shift constraints choose by
``core_clk``'s mean arrival (here ``lanes[1].reader.reload``), and the two new
sinks move that mean. Which register run 052's session used was not read, and
the difference was not traced further. Sign-off's shift hold is +8.3 ps.

Not run here: ``make signoff`` on a clean checkout.
