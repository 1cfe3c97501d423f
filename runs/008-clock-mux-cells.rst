008 Clock mux from kit cells
============================

``clock_mux`` is now an ``INVx1`` and an ``AO22x1`` instantiated in the RTL,
so synthesis keeps it as written and adds no consensus term. The design was
rebuilt from synthesis at ``BUFFER_DEPTH`` 12.

With ``test_mode`` at 0 by case analysis, the inverter holds ``B2`` of each
``AO22x1`` at 0, and the timer stops ``core_clk`` at the mux's ``B1`` input.
The disabled arcs of run 006 were taken out of ``constraints/func.sdc``, and
the placed design was timed again to see which clocks reach the registers::

   clocks lanes?0?.writer.in_valid*: lane_clk0 (1 cells)
   clocks lanes?3?.writer.read_sync.meta*: lane_clk3 (5 cells)
   clocks registers.*: cfg_clk (431 cells)
   cfg_clk defined on cfg_clock.select/Y AO22x1_ASAP7_75t_R
   test_mode cfg_clock.select/B2 constant test_mode=0 B2=0

``cfg_clk`` stays on the mux output, a gate after the divider register,
because the tree builder fails on a clock defined at a register output. The
mux output pin now exists in synthesis too, so ``tools/synth.tcl`` no longer
moves ``cfg_clk`` onto the divider and reads the constraints as they are.
Synthesis then timed the ``cfg_clk`` paths and built the committed step adders
for speed, as run 002 had needed the override for.

============================================  =================  =================
Depth 12, same settings otherwise             Plain mux, run 007  Kit-cell mux
============================================  =================  =================
synthesis estimate (FLOW-040)                 missed by 397 ps    met, 4 ps spare
cells after synthesis                         44,099              43,911
``core_clk`` arcs disabled in function        5 muxes             none
placed WNS ``core_clk`` / ``cfg_clk`` (ps)    +12.9 / +298.0      +8.3 / +159.6
placed hold ``core_clk`` (ps, ideal clocks)   +18.7               +10.4
============================================  =================  =================

The worst path of the run 007 estimate ran from ``lane0_valid`` into the lane 0
input register, which the consensus term let ``core_clk`` clock too. The ``cfg_clk``
slack after placement is smaller because its paths are no longer built with
the divider's ideal clock.

The Gray pointer buses were tightened in the same change to 350 ps from their
launch flop, so that two pointer crossings and the skew of both domains stay
inside one core period. The overflow flags and the reset acknowledge keep the
400 ps bound. The synchronizer query now fails when it finds no flop, so that
an empty list can never turn the bound into one from the whole clock.

Not checked here: shift mode timing, which waits for the routed sign-off run.
