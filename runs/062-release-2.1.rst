=====================================================================
Run 062: release run of 2.1 on the layout with the power rounds
=====================================================================

Run 062 is ``signoff run signoff/quetzal_dts_21.toml --release -j 8`` on the
build of runs 060 and 061 (``49d6f6f``, final DEF ``7725682b…``), at
``074120d``, which holds run 061's recorded figures in ``runs/signoff.csv``
(25 minutes, beside a CI run on a clean clone). ``--release`` allows
nothing open, so the pending drc row fails it:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1453 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL quetzal_dts_21 (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

The ``drc`` row fails on the same 62 ``M4.S.2`` markers inside the SRAM
abstract as runs 060 and 061. Every other check passed, the power goal and
``record`` among them, so the build repeats run 061's figures.
``runs/062-release-excerpt.txt`` has every check's line.
