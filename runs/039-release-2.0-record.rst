=====================================================
Run 039: 2.0 sign-off at the worst bump offset
=====================================================

Run 039 is the whole sign-off of ``quetzal_dts_c`` with ``--record``, at 8
threads, on the layout of run 038 (``build/c``), after the ``[power]``
sources were replaced by those of the worst bump offset
(``make bump-offsets``). It wrote the configuration's 18 figures to
``runs/signoff.csv``. CI ran beside it on a clean clone for its first 26
minutes.

Bump offset
===========

Over every offset of the bump pattern on a 0.12 um step, the poorer rail of
2.0 has 22 to 30 bumps, and the worst offset, (41.28, 15.12) um, leaves 22
``VDD`` and 27 ``VSS`` bumps, the nearest 50.5 um from the array's north-east
corner. The sources of run 038, those of 1.4 clipped to the die, had 27 and
31.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sources
     - ``VDD``
     - ``VSS``
     - limit
   * - 1.4 offset clipped to the die (run 038)
     - 1.61%
     - 1.53%
     - 3%
   * - worst offset (run 039)
     - 1.88%
     - 2.35% (16.4 mV)
     - 3%

``VSS`` is the worse rail although it has more bumps; where its worst point
lies was not traced.

Verdict
=======

28 checks passed, ``record`` wrote its figures, and ``drc`` failed on the
same 62 ``M4.S.2`` markers as run 038. The verdict is SIGNOFF FAIL, not OPEN:
the pending row for the markers was added to ``signoff/pending`` after this
run had read the list. Run 040 is the same configuration without
``--record`` after that change, and run 041 its release run.

::

   PASS  ir           2 of 2 items passed, 1787 s
           note: static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 81 points of power.sources
   FAIL  drc          3 of 4 items passed, 2387 s
           fail rule/M4.S.2: 62 of 'Min. horizontal spacing between M4 : 40nm' at (49.98, 188.65) ...
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL quetzal_dts_c (not signed off): 28 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults, record

Every other figure equals run 038's. Excerpt in ``runs/039-signoff-excerpt.txt``.
