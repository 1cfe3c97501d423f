002 Synthesis margins for placement
===================================

The first placement at depth 8 missed ``core_clk`` by 82 ps at the slow
corner, with ideal clocks, 5% derates and 26.7 ps of setup uncertainty. The
worst paths were the Farrow products and the mixer's 8x8 products, built as
chains of ``FAx1`` cells that the synthesis estimate had just met::

   -82.4  19 stages  interpolate.tap_reg[1][40] -> interpolate.output_sample[1].interpolator.component[0].a2[13]
   -78.9  23 stages  interpolate.output_sample[0].interpolator.fraction_h1[2] -> ...component[0].low1[14]

Two causes were found in the reports. The scan flop ``SDFHx1`` needs 36 to
52 ps of setup against 20 to 25 ps for the plain ``DFFHQNx1`` that synthesis
sized for. Synthesis also lost ``cfg_clk``: the constraints put it on the
clock mux behind the divider, whose pin is a generic cell before mapping, so
every path from the AXI registers was taken as untimed and built for area.
The committed step adder (``registers.committed_rs_step`` to
``interpolate.committed_step_sum``) came out as a 24-bit ripple chain, and
synthesis reported the clock out of reach (FLOW-042) for the whole design.

Synthesis now aims 5% beyond the layout's late derate, adds 20 ps of setup
uncertainty on ``core_clk`` for the scan flops, takes ``cfg_clk`` from the
divider register, and runs at high effort. Barring the adder cells, as the
notes on this kit suggest, was tried and rejected: the adders became slower
gate chains and the committed adder missed by 571 ps.

======================================  ========  =========  ==========
Change                                  WNS (ps)  TNS (ps)   Area (um2)
======================================  ========  =========  ==========
first settings                          -82.4     -4,888.5   34,859
late derate 1.10 in synthesis           -77.8     -1,999.8   34,904
and 20 ps scan setup allowance          -67.1     -1,623.1   34,930
adder cells barred (rejected)           -570.7    -12,488.6  35,616
cfg_clk from the divider in synthesis   -44.8     -940.4     34,930
======================================  ========  =========  ==========

Unrelated changes of the constraints move the placed slack by about 30 ps
either way, because synthesis draws the cells anew, so single runs near the
limit do not rank settings. Hold was not judged (ideal clocks).
