=============================================================
Run 059: make signoff on a clean clone of the 2.1 release
=============================================================

Run 059 is ``make signoff THREADS=5`` on a clean clone of ``54ce82e``, the
commit that holds run 057's recorded figures, with an empty build folder and
an empty HOME (``env -i``), 00:47 to 02:50. It ended with exit 0 in 2 hours
3 minutes, with a peak of 12.2 GB in one process.

.. code-block:: text

   check-release-defs: PASS (1.0 to 2.0 byte for byte)
   SIGNOFF OPEN quetzal_dts (not signed off): 28 passed; open: drc; ...
   SIGNOFF OPEN quetzal_dts_eco (not signed off): 29 passed; open: drc; ...
   SIGNOFF OPEN quetzal_dts_c (not signed off): 29 passed; open: drc; ...
   SIGNOFF OPEN quetzal_dts_21 (not signed off): 28 passed; open: drc, goals; ...

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - 1.0 to 2.0 layouts
     - rebuilt byte for byte against ``signoff/releases.sha256``
   * - 2.1 base
     - DEF ``926a0aad…``, that of run 052, so the round's start check
       (``eco/r21/start.sha256``) passed
   * - 2.1 round
     - 29 pins rewired, 14 nets rerouted, 0 router violations; DEF
       ``621222b8…``, that of run 057
   * - sign-off of 1.0, 1.1 and 2.0
     - OPEN on the pending ``drc`` row alone (130, 130 and 62 ``M4.S.2``
       markers)
   * - sign-off of 2.1
     - OPEN on the pending ``drc`` row (64 markers) and the power goal
       (81.674 mW); 28 passed, ``record`` among them against run 057's rows
   * - ``make r21-checks``
     - every check PASS, with the figures of run 057

This is the first run in which ``make signoff`` went through in one command
on the delivered 2.1 layout.
