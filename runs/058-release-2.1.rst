=====================================================
Run 058: release run of 2.1 on the delivered layout
=====================================================

Run 058 is ``signoff run signoff/quetzal_dts_21.toml --release -j 8`` on the
build of run 057 (``d805a91``, final DEF ``621222b8…``), with the recorded
figures of run 057 in ``runs/signoff.csv`` (26 minutes). ``--release``
allows nothing open, so the two pending rows fail it:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1556 s
   FAIL  goals        8 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL quetzal_dts_21 (not signed off): 28 passed; failed: drc, goals; not applicable: antenna, rebuilt, levels, faults

The ``drc`` row fails on the same 64 ``M4.S.2`` markers inside the SRAM
abstract as run 057, and ``goals`` on ``power_mw`` at 81.674 mW against 80.5.
Every other check passed, ``record`` among them, so the build repeats run
057's figures. ``runs/058-release-excerpt.txt`` has every check's line.
