=====================================================
Run 038: the first 2.0 layout and its whole sign-off
=====================================================

Run 038 is the first build of release 2.0 in ``build/c`` at 8 threads, from
synthesis to GDS (``make c``), and the whole sign-off of ``quetzal_dts_c`` on
it (``signoff run signoff/quetzal_dts_c.toml -j 8``), with the ``[power]``
sources of the 1.4 bump offset clipped to the die, before the offset listing
existed. The flow files are those of commit ``8cc1399``. After the free-spare
rule and the bump listing were merged, ``make C_BUILD=build/c_re c`` rebuilt
the layout from the committed files of ``74fcc63`` to the same routed DEF
(SHA-256 ``9b2f73422580fbec…``).

Stages
======

The layout met timing at every stage without an RTL change, so the floorplan
was judged once, at placement, and routed as it stood.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - ``core_clk`` setup
     - hold
     - note
   * - synthesis
     -
     -
     - 43,558 cells, 33,757 um2 with the SRAMs
   * - floorplan
     -
     -
     - start 64.3%, 52 spare groups, 11,937 scan flops
   * - global placement
     - -82.1 ps
     - -6.2 ps
     - ideal clocks, before repair
   * - placement
     - +10.7 ps
     - +20.3 ps
     - ``check-floorplan`` PASS
   * - clock trees
     - +11.0 ps
     - +10.1 ps
     - ``core_clk`` skew 38.7 ps (SS)
   * - global route
     - +47.2 ps
     - +10.2 ps
     - no overflow left
   * - route
     - +51.8 ps
     - +9.2 ps
     - 0 router violations, shift hold +0.7 ps (flow)

Density by region (``make c-density``), against the plan from the 1.4 unit
areas:

::

   Region          Area (um2)     Planned      Placed      Routed
   resampler_in        4058.9       36.7%       38.1%       38.4%
   resampler_out       3909.3       46.7%       47.1%       47.6%
   control             1580.7       25.1%       21.6%       23.7%
   lanes               6879.9       45.6%       45.5%       47.4%

Sign-off
========

28 checks passed and two failed: ``drc`` on 62 ``M4.S.2`` markers, and
``record``, since ``runs/signoff.csv`` had no row for the configuration yet
(run 039 writes it). ``make check-sram-markers`` on the run holds each of the
62 markers within 50 nm of an SRAM signal pin on its row, as in 1.0 to 1.4,
and the pending row was added for them. Excerpt in
``runs/038-signoff-excerpt.txt``.

::

   PASS  frozen       2 of 2 items passed, 330 s
   PASS  slack        45 of 45 items passed, 655 s
   PASS  ir           2 of 2 items passed, 1799 s
   FAIL  drc          3 of 4 items passed, 2335 s
           fail rule/M4.S.2: 62 of 'Min. horizontal spacing between M4 : 40nm' at (49.98, 188.65) ...
   SIGNOFF FAIL quetzal_dts_c (not signed off): 28 passed; failed: drc, record

Setup slack was +55.7 ps at SS, hold +7.4 ps (shift, FF), static IR drop
1.61% on these sources, power 81.3 mW at TT. The run took 39 minutes, and
the machine's memory in use peaked at 18.5 GB, sampled every 10 s with only
short checks beside it.

Checks beside sign-off
======================

The first ``make c-checks`` stopped at ``check-scan``: its chain tracer
follows buffers and inverters by master name and did not take
``CKINVDCx16``, an inverter that repair had put between the last flop of
chain 15 and its scan output gate. With the tracer taking the kit's clock
inverters as inverters, the second run passed every check.

::

   check-clocks: PASS (nearest its limit: core_clk insertion 274.1 ps of 350 at slow; spare flops left out 104 (clock pins tied))
   check-gray: PASS (nearest its limit: lane 1 flag ... delay 206.3 ps of 400.0 at slow; ...)
   check-cells: PASS (SLVT 9.45% of 52521 cells, limit 28%; utilization 66.3%; 728 spare cells counted)
   check-xprop: PASS (RTL and synth.v: 64819 samples of 27 control outputs known over 2400 cycles after release, smp_valid first high at cycle 1637)
   check-scan: PASS (16 chains, longest 871 flops, 2680 shift cycles compared; 104 spare flops plain, on no chain)
   check-sram-markers: PASS (62 M4.S.2 markers, each within 50 nm of a signal pin of one of 8 fakeram7_2048x39 on that pin's row)
   margins: PASS (45 worst paths timed, none negative; smallest 3.9 ps, shift hold cfg_clk_out)
   check-spares: PASS (every one of 1657344 sites within 29.268 um (L1) of a group center, ...)
   check-free-spares-tie-faults: PASS (... check-free-spares fails at 30 um: a site 34.128 um from the nearest group ...)
   check-axi-model: PASS (worst master slack +52.1 ps, ...; largest difference from flat +3.0 ps ...)

Not run on this build: the lane reset cases, which are RTL runs of 1.0 and
1.1 and do not read a layout, and the 1.2 GHz constraints, which 2.0 does not
claim.
