====================================================================
Run 048: first 2.1 layouts, three settings of clock gating
====================================================================

Run 048 took three syntheses of the 1.4 RTL through the 2.1 flow to routing,
each at 6 to 8 threads, and timed their power with ``signoff --only power``
in the window. The flow was that of 2.0 copied into ``flow/quetzal_dts_21``,
at first with its SRAM clocks hung as 2.0 hangs them.

.. list-table::
   :header-rows: 1
   :widths: 12 36 13 13 13 13

   * - Layout
     - Gating in synthesis
     - Gates, bits
     - Routed setup, hold (flow)
     - ``power_mw``
     - Clock, sequential, combinational
   * - 2.0
     - the RTL's 48 lane gates only
     - 48, 3,120
     - 
     - 83.956
     - 5.331, 17.431, 11.497
   * - A
     - every enable of four bits and more
     - 370, 4,949
     - +23.1, +9.4 ps
     - 82.485
     - 6.087, 15.893, 10.819
   * - A, resized
     - the same, with ``resize.tcl`` (hold margin 10 ps)
     - 370, 4,949
     - +19.2, +12.4 ps
     - 82.415
     - 6.095, 15.780, 10.853
   * - B
     - eight bits and more, at most 64 a gate
     - 104, 4,949
     - +15.6, +9.1 ps
     - 83.008
     - 5.395, 16.121, 11.799
   * - D
     - eight bits and more, at most 32 a gate, the gates that run 047 found
       open on every cycle left out
     - 98, 4,236
     - +30.4, +8.4 ps
     - failed
     - 

Setting A saved 1.47 mW against 2.0: the gated flops and the enable
multiplexers that went (sequential 1.54 mW, combinational 0.68 mW) against
the gates and the larger tree above them (clock network +0.76 mW, of which
0.60 mW are the 322 inserted gates, most sized up by repair to
``ICGx2``). Fewer and larger gates (B) cut the clock network to 5.40 mW, but
synthesis then found the gates' enables late (its estimate missed the clock by
35 ps against A's 12 ps, on the path from the reset synchronizer to the
enables) and spent 1,800 more cells on them, so the combinational power rose
by 1.0 mW and B saved only 0.95 mW. Leaving out the gates that are open on
every cycle of the window (D) put their 600 multiplexers back, 1,700 cells
against about 120 gates, which saves nothing. The 2.1 synthesis keeps
setting A.

The first sizing stage gained only 0.07 mW: it made 2,390 cells smaller, but
its hold repair to the flow's 10 ps margin, on the first extracted wires of
the layout, added 1,994 buffers (its cap of 5%), 1,392 of them on scan inputs
of the lane buffer words. The stage now repairs hold to 5 ps, since the flow's
margin covers wires still to come, and caps its buffers at 1%.

Layout D failed: sign-off's workload on its netlist found bank 5's sums
missing from cycle 9,567, the same in the simulator with four states, where
the SRAM clock pin never toggled, and ``--only equiv`` named the pin
(``accumulate.banks[5].bank.ram.macro/clk`` differs from the synthesized
netlist). The 2.0 clock stage hangs each SRAM clock beside the leaf of its
nearest register, fed from that leaf's first input. With gates in the tree
the nearest register of bank 5 was behind a gate, whose first input is its
enable, so the SRAM was clocked by an enable that stays low. The simulation
of D's placed netlist passed and that of its clock stage failed, which places
the fault. The 2.1 clock stage (``hang_on_open_leaf``) now takes the nearest
register whose clock comes from a buffer, and feeds the copy from that
buffer's input. Layouts A and B had their SRAMs hung beside ungated leaves,
and their workloads passed. The shared procedure of 1.0 to 2.0 stays as it
is, since those layouts have no inserted gates.

Not run on these layouts: the whole sign-off, the project's checks and any
corner but TT. The layouts were built for the comparison alone.
