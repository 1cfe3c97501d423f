=========================================================
Runs 032 and 033: the release 1.4 round and its sign-offs
=========================================================

The round of release 1.4 rewires 27 spare cells of the routed 1.3 database
into the per-lane overflow bits and the new ``ID``, as
``eco/r14/assignment.csv`` lists them (*Quetzal-DTS release 1.4: per-lane
overflow status*). It was built by ``make r14`` in ``build/r14`` from the
1.3 DEF that ``make r13`` rebuilt with the SHA-256 of run 029
(``23cf835a…029a1472``), once before and once after the flow library gained
the used-spare rule of the checks; both rebuilds of 1.3 gave that DEF.

The round
=========

The round took about 30 seconds. Its log::

   spare_eco: 97 pins rewired, 55 nets rerouted
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   spare_eco: 0 router violations

It wrote the DEF ``cbda3b0b…58f3b0e`` at 4 and at 8 threads alike. The
round's own timing report uses the flow's timer on the router's extraction
and serves as a first look only (core_clk hold +9.2 ps, shift +2.2 ps, as in
1.3). The change list against 1.3 (``make eco-changes-14``) reads::

   eco-changes: PASS (97 pins changed on 33 instances, 27 of them spare cells;
   29 nets routed differently, 27 added, 0 removed; 397016 components, none
   added, removed, moved, re-oriented or of another master)

Of the 29 existing nets routed differently, 28 had pins that changed and one,
``_005765_`` (a mixer net beside the overflow XOR gates), was detoured by
the router over 0.4 um on M3, which sign-off's ``frozen`` counts too
(``nets_rerouted`` 56).

The first ``make r14-leaves`` ran before every corner session turned off the
timer's joint inputs (run 031). It passed, and read the touched leaves'
worst setup 1 ps lower at SS. The second, with the setting::

   run        check  sinks added arrival shift leaves 1.3 leaves 1.4 added sinks added nets
   func_1125  setup    118     4         4.9 ps       99.4       95.2       386.8      250.8
   func_1125  hold     118     4         3.5 ps       16.3       15.9        27.4       27.4
   func_1200  setup    118     4         4.9 ps       45.5       41.4       334.6      198.7
   func_1200  hold     118     4         3.5 ps       16.3       15.9        27.4       27.4
   shift      setup    118     4         2.7 ps     4037.7     4037.7      4227.8     3853.2
   shift      hold     118     4         2.1 ps       16.4       15.9        27.4       27.4
   r14-leaves: PASS (least slack 15.9 ps over touched leaves, added sinks and
   nets; clock arrival at the other sinks moved 4.9 ps at most)

The worst set path, from ``align.overflow_toggle[3]`` to
``spare_g54_dff_2/D``, is launched at the ``core_clk`` edge at 888.9 ps and
captured at the ``cfg_clk`` edge at 1777.8 ps, one core period.

Sign-off
========

Both configurations ran whole with ``--record`` on this build, 032 at
1.2 GHz and 033 at 1.125 GHz, partly side by side (8 and 6 threads). A run
of ``--only logic,timing,layout`` on each before them had passed every
check, ``equiv`` and ``frozen`` included. Run 032 began before the ``drc``
rows of 1.4 were in ``signoff/pending``::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.2: 142 of 'Min. horizontal spacing between M4 : 40nm'
         at (73.22, 89.63) in quetzal_dts, (73.19, 89.63) in quetzal_dts,
         (73.22, 84.30) in quetzal_dts and 139 more; stock blocks have none
   SIGNOFF FAIL quetzal_dts_14_1200 (not signed off): 28 passed; failed: drc

The 142 markers are as many as 1.3's, with the same first coordinates, and
``make check-sram-markers`` on run 032 places every one beside an SRAM pin,
so the ``drc`` row of 1.3 carries over to both 1.4 configurations.

Run 033 began before those rows too and ends the same way, on ``drc``
alone, with the same 142 markers::

   SIGNOFF FAIL quetzal_dts_14 (not signed off): 28 passed; failed: drc

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.3 (run 029)
     - 1.4, 1.125 GHz (033)
     - 1.4, 1.2 GHz (032)
   * - setup SS / TT / FF, ps
     - +84.9 / +208.9 / +247.0 and +31.1 / +167.8 / +211.6
     - +84.9 / +208.9 / +247.0
     - +31.1 / +167.7 / +211.4
   * - hold, ps
     - +9.0
     - +9.0
     - +9.0
   * - power at TT, mW
     - 81.0 and 86.3
     - 81.0
     - 86.3
   * - IR drop
     - 1.85% and 1.98%
     - 1.85%
     - 1.98%
   * - wire, um
     - 401,456
     - 402,650
     - 402,650
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - registers proved by ``equiv``
     - 11,953
     - 11,957
     - 11,957

The setup figures are sign-off's ``setup_slack_func_*`` figures, the least
of the register and output-port setup slacks of each corner. This record
first gave +169.9 and +227.0 ps at TT and FF for 1.4 at 1.2 GHz, read off
the register-to-register items (``setup/func/TT`` and ``setup/func/FF``),
and took the 1.3 figures for a difference. Run 037 traced it: at 1.2 GHz the
least slack at TT and FF is an output port (``spec_data[48]``, +167.7 and
+211.4 ps on 1.4, +167.8 and +211.6 on 1.3), and the register items read
+169.9 and +227.0 ps on both layouts. The table above gives the figures.

Checks
======

``make r14-checks-1200`` on the build, against run 032::

   check-clocks: PASS (nearest its limit: core_clk insertion 286.2 ps of 350
        at slow; spare flops left out 114 (clock pins tied); spare flops in
        use 4 (in their domains), spare_g00_dff_1/CLK among them)
   check-gray: PASS (nearest its limit: lane 3 crossing sum 417.6 ps of 833.3
        at slow; spare flops left out 114 (clock pins tied, no crossing))
   check-cells: PASS (SLVT 7.30% of 52175 cells, limit 28%; utilization
        54.6%; 799 spare cells counted; 27 spare cells in use)
   check-xprop: PASS (RTL and final.v: 64819 samples of 27 control outputs
        known over 2400 cycles after release, smp_valid first high at cycle
        1637)
   check-scan: PASS (16 chains, longest 871 flops, 2680 shift cycles
        compared; 114 spare flops plain, on no chain; 4 functional flops on
        no chain (spare flops in use), so 11933 of 11937 flops are on a chain
        (99.97%): spare_g00_dff_1, spare_g01_dff_1, spare_g54_dff_1,
        spare_g54_dff_2)
   check-sram-markers: PASS (142 M4.S.2 markers, each within 50 nm of a
        signal pin of one of 8 fakeram7_2048x39 on that pin's row)
   margins: PASS (45 worst paths timed, none negative; smallest 4.0 ps, shift
        hold cfg_clk_out)
   check-views: PASS (742 port bits of 57 ports in the netlist, the LEF and 3
        Liberty views, on their planned edges at or below M7, VDD and VSS on
        M9)
   check-views-faults: PASS (check-views fails without irq in the LEF and
        without axi_wvalid in the slow Liberty)
   check-axi-model: PASS (worst master slack +47.3 ps, hold from
        block/axi_rdata[13] to capture_axi_rdata_13/D, model, fast; largest
        difference from flat +4.7 ps (launch_axi_wvalid hold, model, slow),
        tolerance 5 ps)
   check-reset-assertions: PASS (the 1.0 and 1.1 designs pass resets, relink,
        midframe at a core period of 0.83333 ns, and each of 11 cases fails
        on the assertions named for it or, where none are, on none)

``make r14-checks-1125`` on the build, against run 033::

   check-clocks: PASS (nearest its limit: core_clk insertion 286.2 ps of 350
        at slow; spare flops left out 114 (clock pins tied); spare flops in
        use 4 (in their domains), spare_g00_dff_1/CLK among them)
   check-gray: PASS (nearest its limit: lane 3 read pointer delay 198.8 ps of
        400.0 at slow; spare flops left out 114 (clock pins tied, no
        crossing))
   check-cells: PASS (SLVT 7.30% of 52175 cells, limit 28%; utilization
        54.6%; 799 spare cells counted; 27 spare cells in use)
   check-xprop: PASS (RTL and final.v: 64819 samples of 27 control outputs
        known over 2400 cycles after release, smp_valid first high at cycle
        1637)
   check-scan: PASS (16 chains, longest 871 flops, 2680 shift cycles
        compared; 114 spare flops plain, on no chain; 4 functional flops on
        no chain (spare flops in use), so 11933 of 11937 flops are on a chain
        (99.97%): spare_g00_dff_1, spare_g01_dff_1, spare_g54_dff_1,
        spare_g54_dff_2)
   check-sram-markers: PASS (142 M4.S.2 markers, each within 50 nm of a
        signal pin of one of 8 fakeram7_2048x39 on that pin's row)
   margins: PASS (45 worst paths timed, none negative; smallest 4.0 ps, shift
        hold cfg_clk_out)
   check-free-spares: PASS (every one of 2460068 sites within 27.918 um (L1)
        of a group center, limit 30 um, worst at site (2.187, 123.795) of
        ROW_450_1, nearest group g01 at (19.980, 113.670); 59 groups of 799
        free cells, 55 with a complete mix; 27 spare cells in use)
   check-free-spares-faults: PASS (check-free-spares fails at 30 um with g01
        removed from a copy of build/r14/final.def: a site 37.773 um from the
        nearest group, over 30 um: site (2.187, 113.805) of ROW_413_1,
        nearest group g00 at (19.575, 93.420))
   check-spare-use-faults: PASS (check-clocks keeps 4 used spare flops in
        their domains, spare_g00_dff_1/CLK among them, and ends in PASS; with
        SPARE_RULE=name it fails at every corner on a used spare flop left
        out)
   check-clocks-faults: PASS (check-clocks passes with 118 spare flops left
        out, and fails at each corner on
        interpolate.frame_limited$_DFFE_PP_/CLK alone once it is cut)
   eco-changes: PASS (97 pins changed on 33 instances, 27 of them spare
        cells; 29 nets routed differently, 27 added, 0 removed; 397016
        components, none added, removed, moved, re-oriented or of another
        master; written to build/r14/checks_1125/eco_changes.csv)
   check-views: PASS (742 port bits of 57 ports in the netlist, the LEF and 3
        Liberty views, on their planned edges at or below M7, VDD and VSS on
        M9)
   check-views-faults: PASS (check-views fails without irq in the LEF and
        without axi_wvalid in the slow Liberty)
   check-axi-model: PASS (worst master slack +47.3 ps, hold from
        block/axi_rdata[13] to capture_axi_rdata_13/D, model, fast; largest
        difference from flat +4.7 ps (launch_axi_wvalid hold, model, slow),
        tolerance 5 ps)
   check-reset-assertions: PASS (the 1.0 and 1.1 designs pass resets, relink,
        midframe, and each of 11 cases fails on the assertions named for it
        or, where none are, on none)

Every check passed at both clocks. ``check-scan`` names the four used spare
flops as functional ``cfg_clk`` flops on no chain, 11,933 of 11,937 flops on
a chain, and ``check-clocks`` keeps them in their domain's insertion and
skew. ``check-spare-use-faults`` fails ``check-clocks`` at every corner on a
used spare flop once the rule by name leaves it out. The insertion, skew,
Gray and AXI model figures are those of 1.3.
