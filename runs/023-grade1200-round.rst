023 and 024 The 1200 round
==========================

The round swaps threshold flavours in place on the paths under 10 ps of
setup at SS (*Quetzal-DTS speed grade 1200*, The round). A first trial of
the router's own repair, limited to threshold swaps of the same footprint,
reached +0.3 ps with 71 swaps and stopped there, since the SRAM paths had
nothing left to swap but their hold buffers, which it did not take. The
round's own rule took those buffers where hold allowed and reached +10.2 ps
with 56 swaps. Nothing moved and no wire changed: the final DEF differs
from that of 1.1 in the 56 cell masters alone.

Run 023 is the first whole sign-off of the round on the development build
(commit ``8d70be0``, 18 minutes), still at 833.333 ps::

   SIGNOFF FAIL quetzal_dts_1200 (not signed off): 27 passed; failed: drc, sdc, record

- ``sdc``: the period against the design's target, as in run 022.
- ``drc``: the 130 ``M4.S.2`` markers of 1.0 and 1.1, inside the SRAM
  abstract. The ``tool:`` row of the grade followed.
- ``record``: the grade had no row in ``runs/signoff.csv``.
- ``frozen`` passed with ``cells_moved``, ``cells_added``,
  ``cells_removed`` and ``nets_rerouted`` at 0, and slack at +10.2 ps.

Run 024 is the whole sign-off with ``--record`` after the period fix (commit
``7b47902``, 19 minutes), which wrote the grade's rows of
``runs/signoff.csv``::

   SIGNOFF FAIL quetzal_dts_1200 (not signed off): 28 passed; failed: drc; not applicable: ..., record

It had read ``signoff/pending`` five seconds before the grade's ``drc`` row
was added, so ``drc`` failed rather than stayed open. Every other check
passed: setup +10.2 ps at SS, hold +5.4 ps, 86.5 mW at TT against 81.1 mW
for 1.1, the bench at 0.83333 ns with 3.9961 samples a cycle and a latency
of 28, and mutants as in 1.1 (the same two survivors).

The project's checks on the same build, at 833.33 ps, all passed::

   check-clocks: PASS (nearest its limit: core_clk insertion 276.9 ps of 350 at slow)
   check-gray: PASS (nearest its limit: lane 0 read pointer delay 239.0 ps of 400.0 at slow)
   check-cells: PASS (SLVT 13.26% of 51480 cells, limit 28%; utilization 54.5%)
   check-xprop: PASS (RTL and final.v: 64819 samples of 27 control outputs known over 2400 cycles after release, ...)
   check-scan: PASS (16 chains, longest 871 flops, 2680 shift cycles compared)
   check-views: PASS (742 port bits of 57 ports in the netlist, the LEF and 3 Liberty views, ...)
   check-axi-model: PASS (worst master slack +25.6 ps, hold from block/axi_rdata[0] to capture_axi_rdata_0/D, model, fast; ...)
