006 Test clock through the synthesized clock muxes
==================================================

``clock_mux`` is written as ``select_test ? clk_test : clk_func``, and
synthesis maps it to ``OA222x2`` with a redundant term, (clk_test |
clk_func). With ``test_mode`` at 0 the timer still passes ``core_clk``
through that term, so in function the lane registers were clocked by both
their lane clock and ``core_clk``, and ``cfg_clk`` took its early source
latency straight from ``core_clk`` instead of through the divider. A trial
clock tree (``flow/quetzal_dts/clock.tcl``, outside make) showed it::

   Clock cfg_clk      min     max
                   237.17  804.15 source latency
   slack clock cfg_clk hold worst -864.6 total -432671.9 failing 863

The first fix, a stop of ``core_clk`` at each lane mux output, kept it out of
the lane registers but left the latency of ``cfg_clk`` wrong. The
constraints now disable, in function, every arc from a mux input that
``core_clk`` reaches to the mux output, for the ``cfg_clk`` mux and the four
lane muxes. Each mux is found from its net (``cfg_clk_out`` or
``lane_clkN``), so the names that synthesis gives do not matter.

=============================  ==============  ==============
Trial tree, same database      Before          After
=============================  ==============  ==============
cfg_clk source latency, min    237 ps          681 ps
cfg_clk source latency, max    804 ps          804 ps
cfg_clk worst hold             -864.6 ps       -449.1 ps
=============================  ==============  ==============

The hold left is from the scan inputs into the ``cfg_clk`` chain and waits
for hold repair in the clock stage. The early sign-off check passes with the
disabled arcs and notes that paths through them are not timed.

A clock mux built from kit cells (``INVx1`` and ``AO22x1``), as the clock
gate wrapper is, has no redundant term. With it, case analysis alone keeps
``core_clk`` out in function, the exception can go, and synthesis keeps
``cfg_clk`` on the mux without the override in ``tools/synth.tcl``. A trial
build with such a mux placed at -69 ps against -45 ps for the plain mux,
within the spread of run 002.
