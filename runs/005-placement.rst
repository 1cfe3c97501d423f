005 Placement at depths 8 and 12
================================

The flow ran from synthesis to detailed placement at depth 8 (the RTL's
default) and at depth 12 (nearest the planned cell count). Timing is at the
slow corner with ideal clocks, 5% derates and the limits' uncertainty.

=====  ===============  ==========  =========  =========  ====================
Depth  Core (um)        Util.       WNS (ps)   TNS (ps)   Failing endpoints
=====  ===============  ==========  =========  =========  ====================
8      146.88 x 440.64  53.9%       -0.4       -0.4       1
12     148.18 x 444.96  53.9%       -52.5      -985.0     42
=====  ===============  ==========  =========  =========  ====================

Every switching port now has a buffer (411 inputs and 313 outputs), as the
sign-off electrical check asks. At depth 8 that cost 11 ps on one path
(+10.6 ps before), and it cleared the ideal-clock hold misses from
``bin_data`` to its port register (-6.5 ps before).

The other clocks keep over 230 ps (``cfg_clk``), 330 ps (``cfg_clk_out``) and
1.8 ns (lane clocks). The macro rows now stand 14.8 um below the north edge
and 14.8 um apart, and the vertical channels are 14.0 um wide.

Depth 12 only adds lane buffer words, which have nanoseconds to spare, so the
difference at ``core_clk`` is the spread between two builds of the same
datapath. The worst paths at depth 12 are the Farrow taps' products and the
mixer's sine table, each a full 8x8 product or a 256-entry table in one
stage::

   -52.5  18 stages  ...output_sample[3].interpolator.component[1].h2[6] -> ...component[1].low2[14]
   -52.4  18 stages  ...output_sample[1].interpolator.fraction_h1[2] -> ...component[0].low1[15]
   -46.5  20 stages  ...output_sample[3].interpolator.component[1].h2[13] -> ...component[1].high2[13]
   -43.0  19 stages  ...output_sample[2].interpolator.fraction_a[2] -> ...component[0].low3[15]
   -39.0  10 stages  mixer.index4[3][4] -> mixer.cosine_magnitude[3][1]

Of the 42 failing endpoints, 36 lie in the ``farrow_tap`` instances (the
``low1``, ``low2``, ``low3``, ``high2`` products), 5 in ``mixer`` and 1 in
``accumulate.gather``. The full list is in
``build/quetzal_dts/depth-12/reports/placed.failing.rpt``.

Not checked here: hold (ideal clocks), clock tree, routing, the fast corner.
