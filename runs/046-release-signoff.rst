=====================================================
Run 046: make signoff on a clean checkout of 4f2718e
=====================================================

Run 046 is ``make signoff`` on a clean checkout of ``4f2718e``, the release
commit of 2.0, with an empty build folder, at 7 threads a job, from an
environment with an empty ``HOME``, started at 22:51 and ended at 02:47
(3 hours 56 minutes), with exit 0. It ran as one command in the two rounds of
``906707a``: the first built 1.0, 1.3, 1.4 and 2.0, signed off 1.0 and 1.4 at
1.125 GHz side by side and built 1.1 from the 1.0 sign-off's parasitics
(1 hour 2 minutes); the second ran two chains, 1.1, the 1200 round and 1.2,
and 1.3 at 1.125 GHz in one, and 2.0, 1.4 and 1.3 at 1.2 GHz and
``make c-checks`` in the other. Nothing else ran on the machine. Memory in
use peaked at 38.0 GB (sampled every 20 s); the largest single process held
12.8 GB. Each sign-off took 3 to 17 minutes longer than in run 044 at
``906707a``, whose commands were the same; the cause was not traced.

Rebuilds
========

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Layout
     - SHA-256 of the routed DEF
     - as in
   * - 1.0
     - ``37910a0b…2b1ecd7e``
     - run 014 (``eco/start.sha256``)
   * - 1.1
     - ``c34232fd…b6bea93d``
     - run 020 (``grade1200/start.sha256``)
   * - 1.2
     - ``1299afe2…4cddff5c``
     - run 025
   * - 1.3
     - ``23cf835a…029a1472``
     - run 029 (``eco/r14/start.sha256``)
   * - 1.4
     - ``cbda3b0b…9b3f3b0e``
     - runs 032, 033 and 037
   * - 2.0
     - ``9b2f7342…c191fbf7b7``
     - the development build of runs 038 to 041

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Configuration
     - Minutes
     - Verdict
     - Checks
   * - ``quetzal_dts`` (1.0)
     - 53
     - OPEN
     - 28 passed; open: ``drc``
   * - ``quetzal_dts_eco`` (1.1)
     - 62
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_1200`` (1.2)
     - 62
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_13``
     - 48
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_13_1200``
     - 49
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_14``
     - 54
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_14_1200``
     - 62
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_c`` (2.0)
     - 56
     - OPEN
     - 29 passed; open: ``drc``; ``frozen`` (ports, pin order), ``goals`` and ``record`` passed

``runs/046-signoff-excerpt.txt`` has each configuration's last line, every
check line of ``quetzal_dts_c`` and the lines of the 2.0 checks. Its check
lines of ``quetzal_dts_c`` are equal to those of run 044.

Each ``drc`` run drew its markers again with sign-off 1.6d, and no rule but
``M4.S.2`` failed: 130 markers for 1.0 to 1.2, 142 for 1.3 and 1.4 and 62 for
2.0. Each configuration's ``violations.txt`` is equal byte for byte to run
044's. The ``tool:`` rows therefore stay.

Figures
=======

Each ``report.json`` of this run was read after it against the 18 recorded
figures of its configuration in ``runs/signoff.csv``: every figure came out
equal (to the file's six significant digits, the wire length to its
rounding), and ``record`` passed in each. The setup, hold, power and IR
figures are those of run 044's table.

The 2.0 checks
==============

``make c-checks`` ran in the second chain under ``make -j 2`` and passed
every check, with the figures of run 045: ``core_clk`` insertion 274.1 ps of
350, the lane 1 flag 206.3 ps of 400, SLVT 9.45% of 52,521 cells, scan 16
chains of at most 871 flops, 62 ``M4.S.2`` markers each beside an SRAM pin,
margins smallest 3.9 ps, spare coverage 29.268 um of 30 with its three
faults, the clock check's fault, ``check-views`` after ``views`` with its
faults, and the AXI model at +52.1 ps.

``make r13-checks`` and ``make r14-checks`` did not run here; they ran on the
development builds, whose DEFs this run rebuilt byte for byte.
