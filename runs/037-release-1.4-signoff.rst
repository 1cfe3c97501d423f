=====================================================
Run 037: make signoff on a clean checkout of 1.4
=====================================================

Run 037 is ``make signoff`` on a clean checkout of ``4cb0735``, the release
commit of 1.4, with an empty build folder, at 8 threads, from an environment
with an empty ``HOME``, started at 03:43 and ended at 08:42 (5 hours). It ran
as one command: it built 1.0, signed it off, built 1.1 and speed grade 1200
from it and signed each off, built 1.3 and signed it off at both clocks, ran
the 1.4 round on the rebuilt 1.3 DEF and signed 1.4 off at both clocks. For
its first 20 minutes the project's CI ran beside it on another clone (6
threads); after that it ran alone.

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
     - the development build of runs 032 and 033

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
     - 37
     - OPEN
     - 28 passed; open: ``drc``
   * - ``quetzal_dts_eco`` (1.1)
     - 39
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_1200`` (1.2)
     - 42
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_13``
     - 39
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_13_1200``
     - 41
     - OPEN
     - 29 passed; open: ``drc``
   * - ``quetzal_dts_14``
     - 43
     - OPEN
     - 29 passed; open: ``drc``; ``frozen`` passed (base layers unchanged), ``mutants`` 30 of 30 and 20 of 20
   * - ``quetzal_dts_14_1200``
     - 43
     - OPEN
     - 29 passed; open: ``drc``; ``frozen`` passed (base layers unchanged), ``mutants`` 30 of 30 and 20 of 20

The last lines, as sign-off printed them::

   SIGNOFF OPEN quetzal_dts (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_13 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_13_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_14 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_14_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults

``runs/037-signoff-excerpt.txt`` has each configuration's lines and every
check line of ``quetzal_dts_14_1200``.

Each ``drc`` run drew its markers again with sign-off 1.6d: 130 ``M4.S.2``
markers for 1.0 to 1.2 and 142 for 1.3 and 1.4, and no other rule failed.
The marker lists of 1.0 and 1.2 are equal, as are those of 1.3 and of both
1.4 configurations, and the 1.4 list equals that of runs 032 and 033. The ``tool:`` rows therefore stay.

Figures
=======

``runs/signoff.csv`` holds 18 figures of each configuration, written by
``--record`` in the runs that the table names. Every one of them came out
equal in this run (compared to six significant digits):

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Configuration
     - recorded in
     - setup SS / TT / FF, ps
     - hold, ps
     - power, mW
     - IR drop
   * - ``quetzal_dts``
     - run 011
     - +45.1 / +182.9 / +228.6
     - +7.5
     - 81.1
     - 1.62%
   * - ``quetzal_dts_eco``
     - run 019
     - +45.1 / +183.0 / +228.7
     - +5.4
     - 81.1
     - 1.62%
   * - ``quetzal_dts_1200``
     - run 024
     - +10.2 / +146.6 / +195.8
     - +5.4
     - 86.5
     - 1.73%
   * - ``quetzal_dts_13``
     - run 028
     - +84.9 / +208.9 / +247.0
     - +9.0
     - 81.0
     - 1.85%
   * - ``quetzal_dts_13_1200``
     - run 027
     - +31.1 / +167.8 / +211.6
     - +9.0
     - 86.3
     - 1.98%
   * - ``quetzal_dts_14``
     - run 033
     - +84.9 / +208.9 / +247.0
     - +9.0
     - 81.0
     - 1.85%
   * - ``quetzal_dts_14_1200``
     - run 032
     - +31.1 / +167.7 / +211.4
     - +9.0
     - 86.3
     - 1.98%

At 1.2 GHz the 1.3 documents give setup +167.8 and +211.6 ps at TT and FF
(runs 027 to 029). Sign-off's setup figure of a
corner is the least of its register and output-port setup slacks. At
1.2 GHz the least at TT and FF is an output port, ``spec_data[48]``
(``output_setup/func/TT`` +167.79 ps and ``output_setup/func/FF``
+211.57 ps on 1.3), while the register items ``setup/func/TT`` and
``setup/func/FF`` read +169.85 and +227.0 ps on 1.3 and 1.4 alike. Run 032
had quoted those items for 1.4 and took the 1.3 figures for a difference in
the 1.3 records. On the same basis 1.4 reads +167.7 and +211.4 ps, 0.04 and
0.2 ps below 1.3 on the same port; what moved those 0.2 ps was not
traced. The 1.4 tables in the README, the release document and run 032
now give the figures. At 1.125 GHz and for 1.0 to 1.2 the register items
and the figures agree but for speed grade 1200 at FF (+208.7 ps for
registers, +195.8 for the figure), whose documents quote the figure.

``record`` was not run (no ``--record``); the figures were compared with
``runs/signoff.csv`` from each ``report.json`` after the run. The 1.3
figures differ only in the wire length's decimals, which the file rounds.
``make r14-checks`` did not run on this checkout; it ran on the development
build (runs 032 and 033), whose 1.4 DEF this run rebuilt byte for byte.
