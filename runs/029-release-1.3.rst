029 and 030 Release 1.3
=======================

Run 029 is ``make signoff`` on a clean checkout of ``a61d19a`` with an empty
build folder, at 8 threads (92 minutes). It rebuilt 1.0, 1.1 and speed grade
1200 and signed each off again, then built the 1.3 layout and signed it off at
1.125 GHz and at 1.2 GHz. Every layout came out byte for byte as before:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Layout
     - SHA-256 of the routed DEF
     - as in
   * - 1.0
     - ``37910a0b…2b1ecd7e``
     - run 014
   * - 1.1
     - ``c34232fd…b6bea93d``
     - run 020
   * - 1.2
     - ``1299afe2…4cddff5c``
     - run 025
   * - 1.3
     - ``23cf835a…029a1472``
     - runs 027 and 028

Each configuration ended SIGNOFF OPEN on its ``drc`` row alone, with
``record`` passing against ``runs/signoff.csv``::

   SIGNOFF OPEN quetzal_dts (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_13 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN quetzal_dts_13_1200 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults

The figures of both 1.3 configurations equal those of runs 027 and 028,
except for the simulator's run time. ``make r13-checks`` on the same build
passed every check at both clocks, and the margins record of run 029 has
the worst paths. The sign-off excerpt of run 029 has the main lines of each
configuration.

Run 030 is ``signoff run signoff/quetzal_dts_13.toml --release`` on the same
build (18 minutes), at which nothing may be open::

   FAIL  drc          3 of 4 items passed, 980 s
           fail rule/M4.S.2: 142 of 'Min. horizontal spacing between M4 : 40nm' at (73.22, 89.63) ...
   SIGNOFF FAIL quetzal_dts_13 (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

It fails on the pending ``M4.S.2`` row alone, as the release runs of 1.1 and
1.2 did.

Release 1.2 against 1.3
=======================

Release 1.2 is the 1.1 layout with 56 threshold swaps. Release 1.3 is a new
layout of the same RTL, synthesized and repaired with the 1200 constraints,
with 826 spare cells. The figures of 1.2 are from run 025, those of 1.3 from
run 029, all at 1.2 GHz.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.2
     - 1.3
   * - setup, SS / TT / FF
     - +10.2 / +146.6 / +195.8 ps
     - +31.1 / +167.8 / +211.6 ps
   * - hold, function / shift (FF)
     - +5.4 / +7.4 ps
     - +9.0 / +9.0 ps
   * - ``cfg_clk_out`` shift hold (margins)
     - +2.1 ps
     - +4.0 ps
   * - insertion, core_clk / lanes / cfg_clk (SS)
     - 276.9 / 180.8 / 286.3 ps
     - 286.2 / 174.9 / 272.4 ps
   * - skew, worst domain
     - 49.1 ps
     - 33.6 ps
   * - Gray bus / flags / spread
     - 239.0 / 225.8 / 29.4 ps
     - 198.8 / 163.7 / 21.6 ps
   * - a lane's crossing sum
     - 459.9 ps
     - 417.6 ps
   * - test top's AXI master, worst
     - +25.6 ps
     - +47.3 ps
   * - SLVT share
     - 13.26% of 51,480
     - 7.30% of 52,175
   * - spare cells
     - none
     - 826 in 59 groups, every site within 27.9 um
   * - wire length
     - 369,016 um
     - 401,456 um
   * - IR drop (SRAMs at 3.2 mW)
     - 1.73%
     - 1.98%
   * - power at TT
     - 86.5 mW
     - 86.3 mW

The new layout keeps more margin everywhere it is timed, because synthesis
and repair aimed at the 1200 periods from the start, where 1.2 could only
swap thresholds in place. It needs 8.8% more wire, on a placement that
differs from 1.1's everywhere (45,998 cells moved by sign-off's count), and
its IR drop is 0.25 points higher. Neither was broken down further, and both
stay inside their limits.

Not run: a metal-only ECO on the spare cells, and power at any corner other
than TT.
