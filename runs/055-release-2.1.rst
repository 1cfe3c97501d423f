=====================================================================
Run 055: the 2.1 layout with the queue error mend
=====================================================================

Run 055 is the layout of 2.1 that is delivered: the mended RTL of run 054,
with the clock stage that places each SRAM clock buffer in the middle of the
channel beside its pin. ``make r21`` rebuilt it from the clock stage at 8
threads from the tree of ``c117e80``, and a second build at 7 threads in
another folder gave the same synthesis, placed, routed and final DEF byte for
byte (``a4b17a08…`` for ``final.def``). It was signed off whole with
``--record`` (``signoff run signoff/quetzal_dts_21.toml -j 8 --record``, 25
minutes), and ``make r21-checks`` ran beside and after it, in parts.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1333 s
   OPEN  drc          3 of 4 items passed, 1462 s
           fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   OPEN  goals        8 of 9 items passed, 0 s
           fail power_mw: 81.847 (at most 80.5) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN quetzal_dts_21 (not signed off): 27 passed; open: drc, goals

``runs/055-signoff-excerpt.txt`` has every check's line.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 052 (before the mend)
     - Run 055
   * - ``power_mw`` in the window
     - 81.671
     - 81.847
   * - clock network, sequential, combinational (window)
     - 6.130, 14.670, 11.180 mW
     - 6.080, 14.705, 11.361 mW
   * - setup, function, SS / TT / FF
     - +18.7 / +156.3 / +219.1 ps
     - +17.8 / +176.6 / +252.3 ps
   * - hold, every mode and corner
     - +8.3 ps
     - +8.7 ps
   * - static drop, ``VSS`` / ``VDD``
     - 2.45% / n/a
     - 2.61% / 1.80%
   * - ``core_clk`` insertion, skew (SS)
     - 266.4, 44.6 ps
     - 320.3, 53.5 ps (latest at bank 2's SRAM)
   * - ``cfg_clk`` insertion; lanes
     - 325.7; 178.8 ps
     - 297.5; 187.0 ps
   * - Gray pointer bus, flag, spread, crossing sum
     - 216.3, 186.5 ps
     - 186.9, 161.0, 29.7, 443.7 ps
   * - cells, SLVT share with spares
     - 51,654, 10.07%
     - 53,832, 10.14%
   * - wire length, cell area
     - 393,320 um, 8,527 um2
     - 409,749 um, 8,693 um2
   * - ``M4.S.2`` markers in the SRAM abstract
     - 64
     - 66

The project's checks on the layout and run 055:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-clocks``
     - PASS; ``core_clk`` 320.3 ps at SS (350), skew 53.5 ps, gated
       registers 266.8 to 306.5 ps, ungated 268.0 to 320.3 ps
   * - ``check-gray``
     - PASS; pointer buses 186.9 ps at most (400), spread 29.7 ps (150),
       crossing sum 443.7 ps (888.9), every bus in ``doc/gray_buses.rst``
   * - ``check-cells``
     - PASS; SLVT 10.14% of 53,832 cells (28%)
   * - ``check-xprop``
     - PASS, RTL and ``synth.v``
   * - ``check-scan``, ``check-scan-gate-faults``
     - PASS; 16 chains, 2,680 shift cycles; the check fails on a gate whose
       test enable is moved
   * - ``margins``
     - PASS; smallest 8.7 ps (function hold, ``core_clk``)
   * - spare checks and their faults, ``check-clocks-faults``
     - PASS; every site within 29.3 um of a group, 728 free spare cells
   * - ``check-sram-markers``
     - PASS; 66 ``M4.S.2`` markers, each beside an SRAM pin
   * - ``check-queue-errors``
     - PASS; fails without the mend
   * - ``check-views``, ``check-views-faults``, ``check-axi-model``
     - PASS; AXI master +60.2 ps worst, within 3.0 ps of flat

The SRAM clock buffers of banks 0 to 3 hang on one net of the tree, the
input of the leaf nearest their pins, which spans both channels at the north
end. Banks 2 and 3 then come latest in the domain, 320 ps at SS against the
limit of 350. A trial that took the leaf nearest each pin instead of the
leaf of the nearest register gave 315 ps and was not kept. The sign-off reads
0.18 mW more in the window than run 052, most of it in combinational cells,
with 5,498 hold buffers against 3,882; the power goal stays open.
