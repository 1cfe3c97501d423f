009 Clock trees, routing and the first sign-off
===============================================

The flow now runs from placement to GDS (``make final``): clock trees with
timing repair at the slow and fast corners, global and detailed routing, fill,
and the GDS merge. The whole sign-off then ran once on the routed layout.

Clock trees
-----------

A first tree with LVT buffers gave ``core_clk`` 323 to 341 ps by the
builder's estimate, and SLVT buffers brought that to 275 to 291 ps. The
``cfg_clk`` registers were still at 468 to 550 ps. ``cfg_clk`` starts at the
divider register, which the builder treats as a plain sink of ``core_clk``.
Its clock-to-output, an ``INVx1`` with a 194 ps edge and the mux came on top
of a branch that the builder had balanced from the mux's test input, even
with the divider moved to the net of that input::

   212.13 ^ clkbuf_leaf_4_core_clk/Y (BUFx6f_ASAP7_75t_SL)
   322.40 v cfg_divider.divided$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   422.00 ^ _049625_/Y (INVx1_ASAP7_75t_R)
   471.94 ^ cfg_clock.select/Y (AO22x2_ASAP7_75t_SL)
   -183.11 slack (VIOLATED)   registers.committed_rs_ramp[23] -> interpolate.committed_ramp_sum

The tree is now built with SLVT buffers (``BUFx16f`` root, ``BUFx4`` to
``BUFx12f``), 50 ps of skew in reserve and non-default rules on half the
levels. The divider and its inverter are sized up and the divider is clocked
from the tap of the ``core_clk`` tree that brings the mean ``cfg_clk``
latency nearest the mean ``core_clk`` latency (55 ps apart at the best tap).
The divider's scan output gets a buffer of its own, because the early clock
broke hold on the next flop of its chain (-138.5 ps). The SRAM clock pins
hang on buffers beside the nearest leaf of the register tree, and the
``cfg_clk_out`` port buffer beside a leaf of the ``cfg_clk`` tree, so that
the AXI budgets count from a pin that is balanced with the registers.

First sign-off
--------------

After routing the flow's own extraction met every clock at both corners, with
no overflow and no router violation. The sign-off run failed five checks::

   FAIL  structure  fail unread_input: 10 unread inputs not listed ... axi_araddr[0], axi_araddr[1], axi_arprot[0] ...
   FAIL  electrical fail slew/func/SS: 4 pins over; worst lane_clock[3].select.select/B2 0.3381 ns (at most 0.32)
   FAIL  slack      fail hold/shift/FF: -0.020839 ns, axi_awaddr[3] to registers.aw_addr[1]$_DFFE_PP_/D; 118 of 24320 endpoints miss
   FAIL  drc        fail rule/M4.S.2: 130 of 'Min. horizontal spacing between M4 : 40nm' at (59.11, 146.46) ...
   ERROR record     runs/signoff.csv has no row for quetzal_dts

Function met at every corner (setup +42.6 ps at SS, hold +9.2 ps at FF).
The hold misses were all in scan shift, which the flow had not timed: the
flow repaired function alone. ``test_mode`` stays under case analysis in the
flow, so port buffering left its net unbuffered across the die to the five
clock muxes. The AXI4-Lite protection bits and the two low address bits are
not read by the register file. The DRC markers are taken up in run 010.

=====================  =============  =============
Figure                 Flow, routed   Sign-off
=====================  =============  =============
setup WNS (ps)         +40.3          +42.6 (SS)
hold WNS (ps)          +8.9 (func)    -20.8 (shift, FF)
overflow               0              
router violations      0              0
DRC markers                           130 (M4.S.2)
IR drop                               1.57%
power                                 80.4 mW
=====================  =============  =============

Not checked here: the unsampled 576 of the die's 720 DRC windows.
