==========================================================
Runs 040 and 041: 2.0 sign-off and its release run
==========================================================

Runs 040 and 041 are the whole sign-off of ``quetzal_dts_c`` on the layout
of run 038, at commit ``98120b7`` with the pending ``drc`` row in place, run
side by side at 7 threads each: run 040 plain, run 041 with ``--release``.
Both took about 47 minutes, and with both running the machine's memory in use
peaked at 33.2 GB (sampled every 10 s), against 18.5 GB for one alone in run
038.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Verdict
     - Note
   * - 040
     - SIGNOFF OPEN, 29 passed, open: ``drc``
     - ``record`` passed all 20 items against ``runs/signoff.csv``
   * - 041
     - SIGNOFF FAIL, 29 passed, failed: ``drc``
     - ``--release`` allows nothing open, so the pending row fails it

Both drew the 62 ``M4.S.2`` markers of runs 038 and 039, at the same first
coordinates, and every figure equals run 039's: setup +55.7 ps, hold +7.4 ps,
IR 2.35%, power 81.3 mW at TT. Excerpts in ``runs/040-signoff-excerpt.txt``
and ``runs/041-signoff-excerpt.txt``.

::

   OPEN  drc          3 of 4 items passed, 2798 s
           fail rule/M4.S.2: 62 of 'Min. horizontal spacing between M4 : 40nm' at (49.98, 188.65) ...
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN quetzal_dts_c (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults

   SIGNOFF FAIL quetzal_dts_c (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
