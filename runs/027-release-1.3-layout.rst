027 and 028 The first 1.3 layout
================================

The 1.3 layout is the 1.1 RTL synthesized with the 1200 function constraints
and laid out by the stages of 1.0 in ``build/r13``, with 59 spare groups
(826 cells) fixed after scan flop replacement (*Quetzal-DTS release 1.3:
base layers*). The first build met every stage's aim, so it is the release
layout: no second attempt at 1.2 GHz was needed. Synthesis gave 43,958
cells, and its estimate missed the 833 ps clock by 1 ps, which the layout's
repair took back.

The flow's own timing at each stage, at SS with its own estimates and, after
routing, its own extraction (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - core_clk setup
     - hold, worst
     - note
   * - placed
     - +9.6
     - +21.2
     - ideal clocks
   * - clock trees
     - +11.8
     - +2.2
     - shift hold on ``cfg_clk_out``; core_clk tree 336.0 ps by estimate
   * - global route, before repair
     - +14.1
     - -12.1
     - two endpoints
   * - routed
     - +22.7
     - +2.2
     - function hold +9.2; no overflow, 0 routing and 0 antenna violations

The whole flow from floorplan to GDS took about four minutes at 8 threads,
and a second build from the committed files, after the scan and check
changes were merged, gave the same routed DEF (SHA-256 ``23cf835a…``).

Run 027 is the whole sign-off of ``quetzal_dts_13_1200`` on that build with
``--record`` (17 minutes), before the configuration's ``drc`` row existed::

   FAIL  drc          3 of 4 items passed, 984 s
           fail rule/M4.S.2: 142 of 'Min. horizontal spacing between M4 : 40nm' at (73.22, 89.63) ...
   SIGNOFF FAIL quetzal_dts_13_1200 (not signed off): 28 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults, record

Every marker stands beside an SRAM pin (``make check-sram-markers``), as in
1.0 to 1.2. 102 of the 142 lie at coordinates that the 1.2 run marked, and
the other 40 beside SRAM pins in windows that none of the runs of 1.0 to 1.2
drew, since the deck runs on 144 of the die's 720 windows and the abstract
and macro places are those of 1.2. 28 markers of 1.2 lie in windows that
this run did not draw. The ``tool:`` rows of both 1.3 configurations
followed. Run 028 is the whole sign-off of ``quetzal_dts_13`` on the same
build with ``--record`` (18 minutes), with its row in place::

   OPEN  drc          3 of 4 items passed, 1021 s
   SIGNOFF OPEN quetzal_dts_13 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

It drew the same 142 markers. ``frozen`` passed in both runs with the ports,
pins, pin order and outline unchanged, and reported 45,998 cells moved and
58,291 nets rerouted against the 1.1 DEF, which a new layout has and no goal
bounds. ``record`` wrote the figures of each configuration to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 028, 1.125 GHz
     - run 027, 1.2 GHz
   * - setup SS / TT / FF
     - +84.9 / +208.9 / +247.0 ps
     - +31.1 / +167.8 / +211.6 ps
   * - hold, function and shift
     - +9.0 ps at FF
     - +9.0 ps at FF
   * - shift setup at SS
     - +1280.5 ps
     - +1280.5 ps
   * - IR drop
     - 1.85% (13.0 mV)
     - 1.98% (13.8 mV)
   * - power at TT
     - 81.0 mW
     - 86.3 mW
   * - bench
     - 3.9961 samples a cycle, latency 28, 0 stalls
     - the same at 0.83333 ns

The project's checks on the same build at both clocks (``make r13-checks``
as two scripted halves, 8 and 4 threads) all passed::

   check-clocks: PASS (nearest its limit: core_clk insertion 286.2 ps of 350 at slow; spare flops left out 118 (clock pins tied))
   check-gray: PASS (nearest its limit: lane 3 crossing sum 417.6 ps of 833.3 at slow; spare flops left out 118 (clock pins tied, no crossing))
   check-cells: PASS (SLVT 7.30% of 52175 cells, limit 28%; utilization 54.6%; 826 spare cells counted)
   check-scan: PASS (16 chains, longest 871 flops, 2680 shift cycles compared; 118 spare flops plain, on no chain)
   margins: PASS (45 worst paths timed, none negative; smallest 1.4 ps, func hold clock core_clk)
   check-spares: PASS (every one of 2460068 sites within 27.918 um (L1) of a group center, limit 30 um, ...)
   check-spares-faults: PASS (check-spares fails at 30 um with g01 removed from a copy of build/r13/final.def: a site 37.908 um from the nearest group, ...)
   check-clocks-faults: PASS (check-clocks passes with 122 spare flops left out, and fails at each corner on interpolate.frame_limited$_DFFE_PP_/CLK alone once it is cut)
   check-axi-model: PASS (worst master slack +47.3 ps, hold from block/axi_rdata[13] to capture_axi_rdata_13/D, model, fast; ...)
   check-reset-assertions: PASS (the 1.0 and 1.1 designs pass resets, relink, midframe at a core period of 0.83333 ns, ...)

The check-cells line is that of the committed check, which counts the spare
cells in the share. The first version left them out (7.42% of 51,349) and
was changed before the release commit, since the limit counts them.

The margins session's smallest slack, +1.4 ps of hold at FF from
``accumulate.detect.square_quadrature[16]`` to ``power[17]``, is not
sign-off's: on the same extraction sign-off's timer gives that path +18.4 ps.
The two timers differ on the sum arc of the full adder between them
(``FAx1_ASAP7_75t_L`` pin SN), which the router's timer reads at -4.1 ps and
sign-off's at +11.4 ps. The margins session is the stricter of the two here,
and it still passes. The cause of the difference was not traced further.
