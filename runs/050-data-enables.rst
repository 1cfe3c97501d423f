========================================================================
Run 050: second attempt, register file gates and data enables
========================================================================

Run 050 adds three RTL patches on the 1.4 sources to the first attempt, each
chosen from run 047's register table, and two flow margins:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Patch
     - Change
     - Measured in the window
   * - ``eco/r21/gates.patch``
     - 14 ``clock_gate`` instances in ``axi_regs`` on its write, read,
       control, shadow and committed registers, test enable on ``scan_en``
     - 409 ``cfg_clk`` bits that never change, 0.68 uW each
   * - ``eco/r21/rtl.patch``
     - each bank's ``old_sum`` loads only after a read (``add_valid``), the
       crossbar's ``bank_power`` only when its bank takes a bin
     - both valids on 49.9% of edges; ``old_sum`` changed on 99.9%
   * - ``eco/r21/lanes.patch``
     - ``read_word`` loads only when the head word can have changed
     - enable on 25.0% of edges against 100%
   * - flow
     - hold repaired to 6 ps before routing (was 10) and to 4 ps by the
       sizing stage, which sizes to 12 ps of setup (was 20)
     - sign-off's hold at FF was 10.3 ps in run 049

``make r21-proofs`` proves each patch from reset against the tree before it:
the register file's gates on the whole block (81 s), the bank and crossbar
enables in four unit frames that chain, and the read word in a frame that
keeps the write half's rule, once per lane. ``make r21-rtl-equivalence``, the
whole 2.1 RTL against 1.4 in one check, ended without an answer (exit 2,
"no relation between the registers was found", 1,535 s). All twelve tests of
the bench passed on the patched RTL in the simulator, with the workload's
figures unchanged.

The first build of the clock stage stopped: the ``cfg_clk_out`` port buffer,
hung beside the nearest register's leaf, took a buffer below one of the
register file's new gates, and the timer's search for the divider then found
that gate. ``hang_on_open_leaf`` now walks each candidate leaf back to its
root and takes none that a gate stands before.

The whole sign-off then passed 27 checks and failed on drc, goals and record,
as run 049 did, with ``power_mw`` 81.504 (clock network 5.976, sequential
14.725, combinational 11.107). Setup at SS was +12.6 ps and hold at FF +7.6 ps.

``make r21-checks`` on this layout passed ``check-clocks`` (``core_clk``
insertion 273.8 ps at SS), ``check-gray``, ``check-cells`` (SLVT 10.46%) and
``check-xprop``, and failed ``check-scan``::

   check-scan: FAIL, 402 of 464 clock gates take their test enable from another net than scan_en, \clockgate$_1 from net5030

Synthesis connects the test enable of every gate that it inserts to a tie-low
cell, and only the RTL's 62 gates have theirs on ``scan_en``. In shift, the
flops behind the other gates would be clocked only where their functional
enable happened to be high, so their chains would not shift. Sign-off has no
scan check and passed the layout. The 2.1 floorplan stage now connects the
test enable of every gate to ``scan_en`` after the scan flops are swapped in,
and the layout was built again (run 052). Runs 048 and 049 had the same fault.
