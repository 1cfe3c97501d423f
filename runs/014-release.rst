014 Closure and release 1.0 sign-off
====================================

Run 014 is ``make signoff`` on a clean checkout of ``a68a781``, with an
empty build folder, at the Makefile's 8 threads. It rebuilt the block from
synthesis to GDS and ran the whole sign-off (19 min), then ``make checks``,
``make check-sram-markers``, ``make margins``, ``make views``,
``make check-views``, ``make check-views-faults``, ``make check-axi-model``,
``make check-reset-assertions`` and the table generators on that build. A
second sign-off run with ``--release`` (run 015) read the same build.

Changes since run 012
---------------------

The outline is fixed in the floorplan at the figures of the RTL freeze, and
the locked limits hold it as the goal ``die_area_um2``. The RTL gained
assertions on the lane buffer resets (the synthesized netlist is the same
byte for byte), and the testbench gained the ``integration`` run and the
reset latency lines. The layout is the same as that of runs 011 to 013:
synthesis, every stage's DEF, the routed netlist and the flow's SPEF have the
SHA-256 of run 013's rebuild, and every sign-off figure is unchanged.

Results
-------

::

   PASS  slack        45 of 45 items passed, 264 s
   PASS  gatesim      24 of 24 items passed, 749 s
   OPEN  drc          3 of 4 items passed, 979 s
           fail rule/M4.S.2: 130 of 'Min. horizontal spacing between M4 : 40nm' ...
           note: the deck ran on 144 of the die's 720 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN quetzal_dts (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/014-signoff-excerpt.txt`` has every check's line.

======================================  ==============  ==============
Figure                                  Run 012         Run 014
======================================  ==============  ==============
setup WNS, function SS / TT / FF (ps)   +45.1 / +182.9  +45.1 / +182.9
                                        / +228.6        / +228.6
hold WNS, all modes (ps)                +7.5            +7.5
scan shift setup (ps)                   +1281.3         +1281.3
IR drop, worst rail                     1.62%           1.62%
power, workload, TT (mW)                81.1            81.1
cells after synthesis                   43,903          43,903
die area (um2)                          68,513          68,513 (goal at most 68,514)
testbench runs                          11              12
lines / branches covered                98.9% / 98.7%   99.3% / 99.3%
mutants caught, default draw            29/30, 19/20    29/30, 19/20
DRC markers (``M4.S.2``)                130             130 (pending)
verdict                                 OPEN            OPEN
======================================  ==============  ==============

The project's checks on the same build:

::

   check-clocks: PASS (nearest its limit: core_clk insertion 276.8 ps of 350 at slow)
   check-gray: PASS (nearest its limit: lane 2 flag resets.acknowledge_sync.meta[2]$_SDFF_PP0_ delay 271.7 ps of 400.0 at slow)
   check-cells: PASS (SLVT 13.19% of 51338 cells, limit 28%; utilization 54.5%)
   check-xprop: PASS (RTL and synth.v: 64819 samples of 27 control outputs known over 2400 cycles after release, smp_valid first high at cycle 1637)
   check-scan: PASS (16 chains, longest 871 flops, 2680 shift cycles compared)
   check-sram-markers: PASS (130 M4.S.2 markers, each within 50 nm of a signal pin of one of 8 fakeram7_2048x39 on that pin's row)
   check-views: PASS (742 port bits of 57 ports in the netlist, the LEF and 3 Liberty views, on their planned edges at or below M7, VDD and VSS on M9)
   check-views-faults: PASS (check-views fails without irq in the LEF and without axi_wvalid in the slow Liberty)
   check-axi-model: PASS (largest difference from flat +3.2 ps (launch_axi_wvalid hold, model, slow), tolerance 5 ps)
   check-reset-assertions: PASS (the design passes resets, relink, midframe, and each of 5 copies fails on the assertions that its fault must trip)

The Gray bus table (``doc/gray_buses.rst``), the pin map and scan chains of
the integration notes and the layout picture were generated from this build.
The timing margins are in ``runs/014-margins.rst``.

The open row
------------

The ``drc`` row was tried again with sign-off 1.6d before this run, on its
own (``--only drc``), and gave the same 130 markers of ``M4.S.2`` at the
same places. It stays in ``signoff/pending`` with its ``tool:`` reason, and
``check-sram-markers`` passes on run 014's markers.

The deck runs on 144 of the die's 720 windows of 10 um, drawn at random. To
see more of the die, the same build was checked with four more draws
(``signoff run signoff/quetzal_dts.toml --only drc --seed N -j 4 --out
build/signoff/drc-seedN``), and ``scripts/check_sram_markers.py`` ran on each
draw's violations file. Every draw broke ``M4.S.2`` alone, and every marker
stood beside an SRAM pin:

==========  ===============  ======================  ============================
Draw        ``M4.S.2``       other rules judged      ``check_sram_markers.py``
==========  ===============  ======================  ============================
default     130              none                    PASS, 130 beside a pin
seed 2      112              none                    PASS, 112 beside a pin
seed 3      102              none                    PASS, 102 beside a pin
seed 4      128              none                    PASS, 128 beside a pin
seed 5      92               none                    PASS, 92 beside a pin
==========  ===============  ======================  ============================

The draws may overlap, so the five together cover at most 720 windows and
likely fewer. Which windows each draw took was not read out.

Release run
-----------

Run 015 is ``signoff run signoff/quetzal_dts.toml --release -j 8 --out
build/signoff/release`` on the build of run 014. At a release nothing may
be open, so the pending ``drc`` row fails it, as expected. Every other check
passed with the figures of run 014, and no check failed that run 014 had
passed::

   FAIL  drc          3 of 4 items passed, 972 s
           fail rule/M4.S.2: 130 of 'Min. horizontal spacing between M4 : 40nm' ...
   PASS  mutants      2 of 2 items passed, 992 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL quetzal_dts (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore not signed off. Its verdict is SIGNOFF FAIL at the
release bars and SIGNOFF OPEN in the whole run, for the one ``tool:`` row.

Not checked
-----------

DRC ran on 144 of the die's 720 windows in run 014, and on four more draws
of 144 after it, which may overlap.
The ``rtl`` check passed with a note that 884 of its 36,556 compare points
(in the detector's squares) rest on 20,000 random cycles and not on a proof. The
SRAM has a typical-only model and no layout, so the paths that touch it,
its power and the IR figure are estimates. Mutant seeds 2 and 3 catch 25 of
30 each, below the bar of 26 (*Quetzal-DTS verification plan*, Mutants).
