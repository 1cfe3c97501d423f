=====================================================
Run 044: make signoff on a clean checkout of 906707a
=====================================================

Run 044 is ``make signoff`` on a clean checkout of ``906707a``, the commit
then meant as 2.0's release, with an empty build folder, at 7 threads a job, from an
environment with an empty ``HOME``, started at 18:27 and ended at 21:50
(3 hours 23 minutes). It ran as one command in two rounds. The first built 1.0, 1.3,
1.4 and 2.0, signed off 1.0 and 1.4 at 1.125 GHz side by side and built 1.1
from the 1.0 sign-off's parasitics; it took an hour. The second ran two chains:
1.1, the 1200 round and 1.2, and 1.3 at 1.125 GHz in one; 2.0, 1.4 and 1.3
at 1.2 GHz and ``make c-checks`` in the other. From about 19:37 to 20:40 the
project's CI ran beside it on another clone of ``3cd2755`` at the lowest
priority (19 of 19 steps passed, in 63 minutes against 26 alone). Memory in
use peaked at 35.7 GB (sampled every 20 s).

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
     - 50
     - OPEN
     - 28 passed; open: ``drc``
   * - ``quetzal_dts_eco`` (1.1)
     - 54
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_1200`` (1.2)
     - 45
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_13``
     - 44
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_13_1200``
     - 44
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_14``
     - 51
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_14_1200``
     - 46
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_c`` (2.0)
     - 52
     - OPEN
     - 29 passed; open: ``drc``; ``frozen`` (ports, pin order), ``goals`` and ``record`` passed

The last lines, as sign-off printed them::

   SIGNOFF OPEN quetzal_dts (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_13 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_13_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_14 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_14_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_c (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults

``runs/044-signoff-excerpt.txt`` has each configuration's last line and every
check line of ``quetzal_dts_c``.

Each ``drc`` run drew its markers again with sign-off 1.6d, and no rule but
``M4.S.2`` failed: 130 markers for 1.0 to 1.2, 142 for 1.3 and 1.4 and 62 for
2.0. The marker files of 2.0 and of both 1.4 configurations are equal line
for line to those that the development build's folder kept (run 038 for
2.0, and its last sign-offs of 1.4). The ``tool:`` rows therefore stay.

Figures
=======

``runs/signoff.csv`` holds 18 figures of each configuration, written by
``--record`` in earlier runs. Each ``report.json`` of this run was read
after it against that file: every figure came out equal (to the file's six
significant digits, the wire length to its rounding).

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 14 14

   * - Configuration
     - setup SS / TT / FF, ps
     - hold, ps
     - power, mW
     - IR drop
   * - ``quetzal_dts``
     - +45.1 / +182.9 / +228.6
     - +7.5
     - 81.1
     - 1.62%
   * - ``quetzal_dts_eco``
     - +45.1 / +183.0 / +228.7
     - +5.4
     - 81.1
     - 1.62%
   * - ``quetzal_dts_1200``
     - +10.2 / +146.6 / +195.8
     - +5.4
     - 86.5
     - 1.73%
   * - ``quetzal_dts_13``
     - +84.9 / +208.9 / +247.0
     - +9.0
     - 81.0
     - 1.85%
   * - ``quetzal_dts_13_1200``
     - +31.1 / +167.8 / +211.6
     - +9.0
     - 86.3
     - 1.98%
   * - ``quetzal_dts_14``
     - +84.9 / +208.9 / +247.0
     - +9.0
     - 81.0
     - 1.85%
   * - ``quetzal_dts_14_1200``
     - +31.1 / +167.7 / +211.4
     - +9.0
     - 86.3
     - 1.98%
   * - ``quetzal_dts_c``
     - +55.7 / +193.7 / +237.6
     - +7.4
     - 81.3
     - 2.35%

``record`` passed in each configuration against ``runs/signoff.csv``.

The run ended with exit 2 in its last step, ``make c-checks``. Its first part
(clocks, Gray buses, cells, four-state simulation, scan, SRAM markers,
margins, spare coverage and its three faults, the clock check's fault) passed
under the chain's ``make -j 2``, but its second part names ``views`` and the
view checks on one command line, and under ``-j`` ``check-views`` ran beside
``views`` and found no views::

   check-views: FAIL (no views in build/c/views, run make views)

The view checks now wait for ``views`` when both are goals (commit
``4f2718e``), and ``make -j 2 c-checks`` at that commit on this run's build
passed every check (run 045). ``make signoff`` as a whole has not run at
``4f2718e``. ``make r13-checks`` and ``make
r14-checks`` did not run here; they ran on the development builds, whose
DEFs this run rebuilt byte for byte.
