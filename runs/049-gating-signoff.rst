=====================================================================
Run 049: first attempt, synthesis gating and sizing after routing
=====================================================================

Run 049 is the first attempt of the power recovery: the 1.4 RTL synthesized
with ``tools/synth_gated.tcl`` (every enable of four bits and more gated, 322
gates on 1,831 bits beside the RTL's 48), the 2.1 flow with its SRAM clocks
hung beside ungated leaves, and ``resize.tcl`` on the routed database, built
by ``make r21`` at 8 threads and signed off whole by
``signoff run signoff/quetzal_dts_21.toml`` (27 checks passed, 43 minutes at
``-j 6`` beside other jobs).

.. code-block:: text

   FAIL  drc          56 of 'Min. horizontal spacing between M4 : 40nm' ... stock blocks have none
   FAIL  goals        8 of 9 items passed
           fail power_mw: 82.303 (at most 80.5)
   ERROR record       runs/signoff.csv has no row for quetzal_dts_21
   SIGNOFF FAIL quetzal_dts_21 (not signed off): 27 passed; failed: drc, goals, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 2.0 (run 047)
     - Run 049
   * - ``power_mw`` in the window
     - 83.956
     - 82.303
   * - clock network, sequential, combinational (mW)
     - 5.331, 17.431, 11.497
     - 6.093, 15.779, 10.745
   * - setup SS, hold FF (ps)
     - +55.7, +8.7
     - +18.5, +10.3
   * - gates, bits behind them
     - 48, 3,120
     - 370, 4,949
   * - hold buffers, setup buffers
     - 2,962, 3,947
     - 3,590, 2,758

The sizing stage, now with a 5 ps hold margin on the extracted layout, made
2,390 cells smaller and added 280 hold buffers, for 0.18 mW against the
routed layout. The attempt recovered 1.65 mW of the 3.46 that the goal asks.
The gates and the tree above them cost 0.76 mW of clock network, most of it
the 322 inserted gates, which repair sized up to ``ICGx2``.

Not run here: the project's checks. They ran on the second attempt, where
``check-scan`` found that synthesis ties the test enable of its own gates
low (run 050), which holds for this netlist too.
