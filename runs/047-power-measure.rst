==================================================================
Run 047: power of the 2.0 layout in the window, and register activity
==================================================================

Run 047 measures release 2.0 before anything of 2.1 is changed. It is
``signoff run signoff/quetzal_dts_21.toml -D layout=build/c --only power`` on
the routed 2.0 build (DEF ``9b2f7342…``), which times the 2.0 layout with the
2.1 configuration's power table: the workload in the functional mode at TT,
counted from 8,700 to 12,200 ns. It read 83.956 mW in 600 s, the figure that
the locked limits start from. The whole-run figure is that of run 039 on the
same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (mW)
     - Window (run 047)
     - Whole run (run 039)
   * - ``power_mw``
     - 83.956
     - 81.257
   * - internal, switching, leakage
     - 45.440, 13.402, 1.113
     - 44.320, 11.823, 1.113
   * - clock network
     - 5.331
     - 5.327
   * - sequential
     - 17.431
     - 16.600
   * - combinational
     - 11.497
     - 9.806
   * - SRAM, 3 mW each added
     - 49.696
     - 49.524

``make power-breakdown`` (``scripts/power_breakdown.py``) sums
``power/instances.tsv`` by unit, domain and kind and reconciles each table
with the run's ``power_mw``. Its outputs are ``doc/power_20_window.txt`` and
``doc/power_20_whole.txt``. Outside the SRAMs the window's 34.26 mW lie in
the resampler output stage (9.27), the accumulator (6.40), the resampler
input side (5.58), the clock network (5.34) and the NCO and mixer (5.16).
The lanes, deskew, register file and resets take 2.43 mW together.
``core_clk`` carries 97.9% of the block's power, ``cfg_clk`` 0.44 mW and
each lane clock about 0.27 mW.

By cell, an idle ``core_clk`` scan flop draws 1.33 uW at TT on its clock pin
alone (``mixer.offset3``, whose bits change on 0.46% of edges) and a toggling
one about 2.8 uW (``interpolate.tap_reg``). An idle ``cfg_clk`` flop draws
0.68 uW. A lane buffer word behind its gate draws 0.11 uW.

Register activity
-----------------

``make register-activity`` simulates a netlist on the workload test, from a
synthesis of the 1.4 RTL in which every enable of four bits and more has a
clock gate (``tools/synth_gated.tcl`` as committed in ``e936e7c``), so the
gates' enable pins show each group's enable. The simulation took 19 s. The
table by group is ``doc/register_activity_20.txt``. By domain and class, in
the window:

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 14 14

   * - Domain
     - Enable
     - Bits
     - Enable on
     - Bits changing
   * - ``core_clk``
     - none, loads on every cycle
     - 6,032
     - 100%
     - 33.7%
   * - ``core_clk``
     - gated by synthesis
     - 1,829
     - 41.3%
     - 7.8%
   * - ``core_clk``
     - enable kept as a multiplexer
     - 159
     - not known
     - 4.3%
   * - ``cfg_clk``
     - enable, none gated
     - 410
     - not known
     - 0.00%
   * - ``cfg_clk``
     - none
     - 27
     - 100%
     - 0.00%
   * - each lane clock
     - the RTL's word gates
     - 780
     - 8.3%
     - 4.1%
   * - each lane clock
     - none or multiplexer
     - 95
     - 100%
     - 40.5%

As the plan's register paragraph expects, most ``core_clk`` registers load on
every cycle without an enable: the resampler, the NCO and mixer, and 90 of
each bank's 151. Of the gated groups, ``accumulate.banks[*].bank.buffer_data``
(312 bits), ``buffer_address``, ``records.record_offset``, the frame and step
sets of the resampler and the mixer's ramp sets stay closed through the
window, while ``lanes[*].reader.read_word`` (260), ``interpolate.window_mid``,
``window_old``, ``phase``, ``delta`` and ``mixer.phase`` are open on every
cycle. Synthesis gates none of the ``cfg_clk`` register file, whose enabled
registers do not change in the window. About 800 ``core_clk`` bits without an
enable change on under 2% of edges (``mixer.offset2``, ``offset3``,
``pair2``, ``increment2``, ``advance3``, and the resampler's ``s1_``, ``s2_``
and carried and committed sum pipelines).

Not measured here: the activity of the gates' own trees, which the layout
builds, and activity of the SRAMs, whose model charges each clock edge. The
four-state simulation holds 618 bits unknown through the window, since their
gates never open (``buffer_data``, ``buffer_address``, ``mixer.switch_freq``,
half of ``old_sum``), and counts them as not changing. Sign-off's simulation
runs in two states, where the same bits take a value.
