025 and 026 Release 1.2, speed grade 1200
=========================================

Run 025 is ``make signoff`` on a clean checkout of commit ``ca1cacf`` with
an empty build folder, at 8 threads (56 minutes). It rebuilt the 1.0 layout,
whose routed and final DEFs have the SHA-256 of run 014's
(``37910a0b...1ecd7e``), and the 1.1 layout, whose DEF has that of run
020's (``c34232fd...bea93d``), and signed both off. It then ran the 1200
round, whose DEF (``1299afe2...cddff5c``) equals that of runs 023 and 024,
and signed off the grade. On that build it ran ``make grade1200-before``
(8 minutes) and ``make grade1200-checks``. Run 026 is ``signoff run
signoff/quetzal_dts_1200.toml --release`` on the same build (18 minutes).

Results
-------

::

   SIGNOFF OPEN quetzal_dts (not signed off): 28 passed; open: drc
   SIGNOFF OPEN quetzal_dts_eco (not signed off): 29 passed; open: drc
   SIGNOFF OPEN quetzal_dts_1200 (not signed off): 29 passed; open: drc
   SIGNOFF FAIL quetzal_dts_1200 (not signed off): 29 passed; failed: drc      (run 026)

``runs/025-signoff-excerpt.txt`` has every check's line of the grade, and
``runs/025-margins.rst`` the worst path of each clock and port group. The
release run fails on the pending ``drc`` row alone, the same 130
``M4.S.2`` markers inside the SRAM abstract as in 1.0 and 1.1, which
``--release`` may not leave open. ``make check-sram-markers`` holds every
one of them to the gap beside an SRAM pin.

The 1.1 layout under the 1200 constraints (``make grade1200-before``)::

   FAIL  slack   44 of 45 items passed
           fail setup/func/SS: -0.008813 ns (at least 0), accumulate.banks[0].bank.ram.macro/rd_out[0]
                to accumulate.banks[0].bank.ram.macro/wd_in[21]; 13 of 24308 endpoints miss, by 0.04101 ns in all
   margin clock core_clk setup slack -9.1 from accumulate.banks[0].bank.ram.macro/rd_out[0]
                to accumulate.banks[0].bank.ram.macro/wd_in[21]

The same paths and slacks as run 022 at 833.333 ps, to within 0.1 ps. After
the round, the worst ``core_clk`` path is an interpolator product at
+10.2 ps, and the worst SRAM write is bank 5's ``wd_in[35]`` at +10.2 ps in
the round's session.

Before and after
----------------

Setup and hold are sign-off's, in ps. The classes are the round's own
session on the same parasitics, and the port groups ``make margins``.

=========================================  ==================  ==================  ==================
Figure                                     1.1 at 1.125 GHz    1.1 layout, 1200    1200 (run 025)
                                           (run 020)           constraints
=========================================  ==================  ==================  ==================
setup WNS, function SS / TT / FF           +45.1 / +183.0 /    -8.8 / +139.3 /     +10.2 / +146.6 /
                                           +228.7              +195.6              +195.8
setup TNS, function SS                     0                   -41.0 (13 ends)     0
SRAM write, worst (round's session)        +44.7 (margins)     -9.1                +10.2
interpolator products (round's session)    n/a                 -9.0                +10.2
phase recurrence (round's session)         n/a                 +88.5               +88.5
spectrum outputs setup (margins)           +88.7               +34.9               +34.9
sample outputs setup (margins)             +146.9              +93.1               +93.1
AXI inputs / outputs setup (margins)       +277.1 / +287.9     +169.4 / +180.2     +169.4 / +180.2
hold, function FF                          +5.4                +5.4                +5.4
hold, shift FF                             +7.7                +7.7                +7.4
shift setup SS                             +1279.7             +1279.7             +1279.8
insertion core / lanes / cfg (SS)          276.9 / 180.8 /     the same            276.9 / 180.8 /
                                           286.3                                   286.3
skew, worst domain                         49.1                the same            49.1
Gray bus / flag / spread / sum (SS)        239.0 / 225.8 /     the same            239.0 / 225.8 /
                                           29.4 / 459.9                            29.4 / 459.9
SLVT share                                 13.15%              13.15%              13.26%
IR drop, worst rail                        1.62% (3.0 mW)      not run             1.73% (3.2 mW)
power, workload, TT                        81.1 mW             not run             86.5 mW
cells resized / added / moved              n/a                 n/a                 56 / 0 / 0
=========================================  ==================  ==================  ==================

Shift-mode hold at the input ports fell by 0.3 ps in the 1200 build (for
example ``lane2_up`` from +7.7 to +7.4 ps). The swaps touch no path of those
ports, and this was not traced further. The project's margins session reads
``cfg_clk_out`` in shift, timed as data against ``core_clk``, at +2.1 ps of
hold on the 1200 build against +5.5 ps on 1.1. Sign-off's shift reports do
not list that path.

The project's checks on the 1200 build
--------------------------------------

::

   check-clocks: PASS (nearest its limit: core_clk insertion 276.9 ps of 350 at slow)
   check-gray: PASS (nearest its limit: lane 0 read pointer delay 239.0 ps of 400.0 at slow)
   check-cells: PASS (SLVT 13.26% of 51480 cells, limit 28%; utilization 54.5%)
   check-xprop: PASS (RTL and final.v: 64819 samples of 27 control outputs known over 2400 cycles after release, ...)
   check-scan: PASS (16 chains, longest 871 flops, 2680 shift cycles compared)
   check-sram-markers: PASS (130 M4.S.2 markers, each within 50 nm of a signal pin of one of 8 fakeram7_2048x39 on that pin's row)
   check-views: PASS (742 port bits of 57 ports in the netlist, the LEF and 3 Liberty views, ...)
   check-views-faults: PASS (check-views fails without irq in the LEF and without axi_wvalid in the slow Liberty)
   check-axi-model: PASS (worst master slack +25.6 ps, hold from block/axi_rdata[0] to capture_axi_rdata_0/D, model, fast; ...)
   check-reset-assertions: PASS (the 1.0 and 1.1 designs pass resets, relink, midframe at a core period of 0.83333 ns, and each of 11 cases ...)

``check-gray`` judged each lane's sum against 833.33 ps, and
``check-axi-model`` timed the test top at 833.33 ps with 25 and 50 ps of
setup uncertainty: the master's worst setup at SS is +1013.6 ps on its
inputs and +1187.1 ps on its outputs, flat. The Gray table of the grade is
in ``doc/gray_buses.rst``. ``make gray-table`` wrote it from this build's
reports, and the 1.1 section from those of run 020.

Not run on the 1200 build: ``make axi-output-hold``, whose figures are the
sign-off hold of the AXI outputs (+5.4 ps at FF, as in 1.1), and a new
picture, since the layout is that of 1.1.
