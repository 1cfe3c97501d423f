=============================================================
Run 042: make signoff at 98120b7, stopped on a chain ordering
=============================================================

Run 042 is ``make signoff`` on a clean checkout of ``98120b7`` with an empty
build folder, at 7 threads a chain, from an environment with an empty
``HOME``, started at 16:46. It was stopped by hand at 17:42, 56 minutes in.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - 1.0, 1.1, 1.3 layouts
     - routed DEFs byte for byte: ``37910a0b…`` (``eco/start.sha256``),
       ``c34232fd…`` (``grade1200/start.sha256``), ``23cf835a…``
       (``eco/r14/start.sha256``)
   * - ``quetzal_dts`` (1.0)
     - SIGNOFF OPEN, 28 passed, open: ``drc`` (130 ``M4.S.2``, as in run 037)
   * - ``quetzal_dts_13``
     - SIGNOFF FAIL, 28 passed, open: ``drc`` (142 ``M4.S.2``), failed:
       ``frozen`` (``error run: frozen.start: there is no file
       build/eco/final.def``)

The ``[frozen]`` table of 1.3 starts from the routed 1.1 DEF, which the other
chain builds after the 1.0 sign-off. In run 037, one chain, 1.1 was built
before 1.3 was judged; the two chains of ``98120b7`` had never run as a
whole. The 2.0 table starts from the 1.4 DEF, which the same ordering
would have left to chance. After the failed sign-off the 1.3 chain stopped
and the other went on alone, so the run was stopped and ``make signoff`` now
builds 1.0 and 1.3 side by side, then 1.1 and 1.4, and only then starts the
two chains (commit ``e73ea8d``, run 043, which stopped on another
ordering). Memory in use peaked at 31.9 GB.
