==================================================
Run 045: the 2.0 checks under make -j 2 at 4f2718e
==================================================

Run 045 is ``make -j 2 c-checks`` at 7 threads on the checkout and build of
run 044, pulled to ``4f2718e``, in which the view checks wait for ``views``
when both are goals. It took about two minutes and every check passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-clocks``
     - PASS, ``core_clk`` insertion 274.1 ps of 350 at SS
   * - ``check-gray``
     - PASS, nearest its limit the lane 1 flag, 206.3 ps of 400
   * - ``check-cells``
     - PASS, SLVT 9.45% of 52,521 cells (limit 28%)
   * - ``check-xprop``
     - PASS, RTL and ``synth.v``
   * - ``check-scan``
     - PASS, 16 chains, longest 871 flops
   * - ``check-sram-markers``
     - PASS, 62 ``M4.S.2`` markers, each beside an SRAM pin
   * - ``margins``
     - PASS, 45 worst paths, smallest 3.9 ps (shift hold, ``cfg_clk_out``)
   * - ``check-spares``, ``check-free-spares`` and their faults, ``check-free-spares-tie-faults``, ``check-clocks-faults``
     - PASS
   * - ``check-views``, ``check-views-faults``
     - PASS
   * - ``check-axi-model``
     - PASS, worst master slack +52.1 ps, largest difference from flat 3.0 ps

The figures equal those of the development build (run 038 and the records of
``make c-checks`` there).
