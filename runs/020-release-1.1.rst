019 to 021 Release 1.1
======================

Run 019 is the whole sign-off of the rebuilt round with ``--record``, on the
development build of commit ``fe57c1c``. It ended SIGNOFF OPEN on ``drc``
alone and wrote the 1.1 rows of ``runs/signoff.csv``.

Run 020 is ``make signoff`` on a clean checkout of commit ``5d8c4af`` with an
empty build folder, at 8 threads. It rebuilt the 1.0 layout, whose routed and
final DEFs have the SHA-256 of run 014's (``37910a0b...1ecd7e``), signed it
off, ran the 1.1 round, and signed off 1.1. The 1.1 DEF
(``c34232fd...bea93d``) equals that of run 019. On that build it then ran
``make eco-checks``, ``make check-reset-assertions``, ``make views
check-views check-views-faults check-axi-model`` and ``make
axi-output-hold`` with ``VIEW_BUILD=build/eco
VIEW_SDC=build/eco/src/constraints/func.sdc``, and ``make gray-table``,
``make integration-tables`` and ``make doc/layout.png`` on the 1.1 build.
Run 021 is ``signoff run signoff/quetzal_dts_eco.toml --release`` on the same
build (18 minutes).

Results
-------

::

   SIGNOFF OPEN quetzal_dts (not signed off): 28 passed; open: drc
   SIGNOFF OPEN quetzal_dts_eco (not signed off): 29 passed; open: drc
   SIGNOFF FAIL quetzal_dts_eco (not signed off): 29 passed; failed: drc      (run 021)

``runs/020-signoff-excerpt.txt`` has every check's line, and
``runs/020-margins.rst`` the worst path of each clock and port group. The
release run fails on the pending ``drc`` row alone, the same 130 ``M4.S.2``
markers inside the SRAM abstract as in 1.0, which ``--release`` may not
leave open.

======================================  ==================  ==================
Figure                                  1.0 (run 020)       1.1 (run 020)
======================================  ==================  ==================
setup WNS, function SS / TT / FF (ps)   +45.1 / +182.9 /    +45.1 / +183.0 /
                                        +228.6              +228.7
hold WNS (ps)                           +7.5 (shift)        +5.4 (AXI output,
                                                            FF), +7.7 shift
worst output setup, SS (ps)             +116.7              +116.6
AXI output hold against 60 ps (ps)      -31.4 (FF)          +5.4 (FF)
test top's master, worst slack (ps)     -12.3 (hold)        +25.6 (hold)
IR drop, worst rail                     1.62%               1.62%
power, workload, TT (mW)                81.1                81.1
placed cells                            51,338              51,480
frozen: added / removed / moved         n/a                 150 / 8 / 0
frozen: resized / nets rerouted         n/a                 0 / 223
mutants caught, default draw            29/30, 19/20        29/30, 19/20
DRC markers (``M4.S.2``)                130 (pending)       130 (pending)
======================================  ==================  ==================

The 1.0 AXI output hold figure is that of the 1.0 layout against the 1.1
constraints (``make axi-output-hold``, run 016); 1.0 itself is held to 0.
The master figure of 1.0 is from ``make check-axi-model`` on the 1.0 views.

The project's checks on the 1.1 build::

   check-clocks: PASS (nearest its limit: core_clk insertion 276.9 ps of 350 at slow)
   check-gray: PASS (nearest its limit: lane 0 read pointer delay 239.0 ps of 400.0 at slow)
   check-cells: PASS (SLVT 13.15% of 51480 cells, limit 28%; utilization 54.5%)
   check-xprop: PASS (RTL and synth.v: 64819 samples of 27 control outputs known ...)
   check-scan: PASS (16 chains, longest 871 flops, 2680 shift cycles compared)
   check-sram-markers: PASS (130 M4.S.2 markers, each within 50 nm of a signal pin ...)
   check-reset-assertions: PASS (the 1.0 and 1.1 designs pass resets, relink, midframe, and each of 11 cases ...)
   check-views: PASS (742 port bits of 57 ports in the netlist, the LEF and 3 Liberty views ...)
   check-views-faults: PASS (check-views fails without irq in the LEF and without axi_wvalid in the slow Liberty)
   check-axi-model: PASS (worst master slack +25.6 ps, hold from block/axi_rdata[0] to capture_axi_rdata_0/D, model, fast; ...)

The four reset acknowledge crossings of 1.1 take 204.0 to 225.8 ps at SS,
against 400 ps in the specification and in the constraints
(``doc/gray_buses.rst``). The master of the test top holds by 69.3 ps at SS
and 25.6 ps at FF, flat, and within 0.6 ps of that with the views.

Not run
-------

The DRC samples 144 of the die's 720 windows, and no further seed was drawn
on the 1.1 build. The ECO round's DRT-1231 branch did not run, since the
router did not stop.
