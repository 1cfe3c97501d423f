=====================================================================
Run 056: make signoff on a clean checkout
=====================================================================

``make signoff THREADS=5`` ran on a clean clone of ``2a15462``, the last
commit that changes the layouts' inputs, with an empty build folder (1 hour
55 minutes, peak resident set 11.0 GB for one process). It ran in the order
that the target gives: the 1.0 layout, its sign-off, the 1.1 round and its
sign-off, speed grade 1200, and beside them the layouts of 1.3, 1.4, 2.0 and
2.1; then ``check-release-defs``; then the sign-offs of 2.0 and 2.1 side by
side.

.. code-block:: text

   build/quetzal_dts/routed.def: OK
   build/eco/final.def: OK
   build/grade1200/final.def: OK
   build/r13/final.def: OK
   build/r14/final.def: OK
   build/c/final.def: OK
   check-release-defs: PASS (1.0 to 2.0 byte for byte)
   SIGNOFF OPEN quetzal_dts (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_c (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL quetzal_dts_21 (not signed off): 27 passed; failed: record; open: drc, goals; not applicable: antenna, rebuilt, levels, faults
           fail wire_length_um: 4.0975e+05, recorded as 3.9332e+05 (within 7.87e+03)

Releases 1.0 to 2.0 rebuilt byte for byte against ``signoff/releases.sha256``,
so each keeps the verdict of its release run, and the sign-offs of 1.0, 1.1
and 2.0 ended as theirs did, on the ``drc`` row alone with ``record``
passing. The 2.1 layout came out with the DEF of run 055 (``a4b17a08…``).
Its sign-off read run 055's figures, but the checkout's ``runs/signoff.csv``
still held run 052's, since run 055's rows were committed later (``170eed1``),
so ``record`` failed on the wire length and ``make`` stopped before
``r21-checks``.

The rest then ran in the same folder after a fast-forward to ``77314ec``,
whose layout inputs are those of ``2a15462`` and whose records are run
055's: ``make signoff-r21 r21-checks THREADS=8``.

.. code-block:: text

   SIGNOFF OPEN quetzal_dts_21 (not signed off): 28 passed; open: drc, goals; not applicable: antenna, rebuilt, levels, faults
   check-queue-errors: PASS (the run passes on the 2.1 RTL and fails without the mend)
   check-axi-model: PASS (worst master slack +60.2 ps, ...)

The 2.1 sign-off read the figures of run 055 again (``power_mw`` 81.847,
setup +17.8 ps, hold +8.7 ps), with ``record`` passing, and every check of
``make r21-checks`` passed (26 minutes for both). ``make signoff`` itself has
not yet run through in one command on a commit whose records match, and
``--release`` has not run on this layout.
