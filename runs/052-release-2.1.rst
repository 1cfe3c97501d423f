=============================================================
Run 052: the 2.1 layout with every gate open in shift
=============================================================

Run 052 is the release layout of 2.1: the second attempt's sources (run 050)
with the floorplan stage that connects every gate's test enable to
``scan_en``, built by ``make r21`` at 8 threads from the synthesis of run 050
(the same netlist), signed off whole with ``--record``
(``signoff run signoff/quetzal_dts_21.toml -j 8 --record``, 58 minutes), and
checked by the parts of ``make r21-checks``, run as two jobs beside the
sign-off, and ``check-sram-markers`` after it. The whole-run power is
``signoff run signoff/quetzal_dts_c.toml -D layout=build/r21 --only power``,
whose configuration counts the whole workload.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2187 s
           fail rule/M4.S.2: 64 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   OPEN  goals        8 of 9 items passed, 0 s
           fail power_mw: 81.671 (at most 80.5) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN quetzal_dts_21 (not signed off): 27 passed; open: drc, goals

``runs/052-signoff-excerpt.txt`` has every check's line. The project's checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-clocks``
     - PASS; ``core_clk`` insertion 266.4 ps at SS (350), skew 44.6 ps, gated
       registers 221.8 to 260.9 ps and ungated 223.3 to 266.4 ps;
       ``cfg_clk`` 325.7 ps (420), skew 36.0 ps
   * - ``check-gray``
     - PASS; pointer buses 216.3 ps at most (400), flags 186.5 ps
   * - ``check-cells``
     - PASS; SLVT 10.07% of 51,654 cells (28%)
   * - ``check-xprop``
     - PASS, RTL and ``synth.v``
   * - ``check-scan``, ``check-scan-gate-faults``
     - PASS; 464 gates opened by ``scan_en``, 16 chains, 2,680 shift cycles;
       the check fails on a gate whose test enable is its own enable
   * - ``margins``
     - PASS; smallest 7.0 ps (shift hold, ``cfg_clk_out``)
   * - spare checks and their faults, ``check-clocks-faults``
     - PASS; every site within 29.3 um of a group, 728 free spare cells
   * - ``check-sram-markers``
     - PASS; 64 ``M4.S.2`` markers, each beside an SRAM pin
   * - ``check-views``, ``check-views-faults``, ``check-axi-model``
     - PASS; AXI master +59.9 ps worst, within 3.0 ps of flat

Against run 050, rebuilt with the gates' test enables on ``scan_en``, the
layout reads 0.17 mW more in the window (81.671 against 81.504), with setup
+18.7 ps at SS against +12.6. The scan enable's tree now reaches 464 gates,
and placement and repair followed a little differently. The power goal is
open in ``signoff/pending`` after three attempts.

Not run here: ``--release``, and ``make signoff`` on a clean checkout, which
rebuilds 1.0 to 2.0 against ``signoff/releases.sha256``; the synthesis of 2.0
was rebuilt alone and is byte for byte that of the release build.
