004 Floorplan check
===================

``make check-floorplan`` reads the placed DEF and the flow's settings and
holds them to the floorplan and scan plan. On the depth 8 placement it
passed::

   check utilization 0.538, core 146.88 x 440.64 um, 8 macros, 16 chains, 10851 scan flops
   check floorplan: passed

Its first run failed on the real placement in two ways. The lowest four
``bin_data`` pins lay outside the channel between the macro rows, because
the pin row was centred on the planned channel while the rows had been
snapped apart by 2 um more. The channel centre is now taken from the placed
rows. The scan chains were not found, because repair had put buffers on
their long wires; the check now follows chains through buffers.

A copy of the placed DEF outside the project, with one SRAM turned from
``FN`` to ``N`` and ``lane0_data[0]`` moved to the east edge, fails as it
should (exit 1)::

   check failed: orientation: accumulate.banks\[0\].bank.ram.macro (R0) has its pins west, facing no macro
   check failed: pins: lane0_data[0] is on the east edge, planned west
   check floorplan: 2 failures

The CI check of ``make ci-place`` was shown to fail in the same way on a copy
of ``func.sdc`` with a false path to a port that does not exist.
