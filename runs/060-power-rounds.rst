======================================================================
Runs 060 and 061: threshold swaps and hold trim on the mended database
======================================================================

The mended 2.1 database of run 057 read 81.674 mW in the window against the
goal of 80.5. Its sizing stage had left thresholds alone, on the ground that
leakage is small at TT, but the kit's TT tables charge more energy inside a
cell on each transition at a lower threshold (a BUFx4 at low input slew: 0.536
SLVT, 0.394 LVT, 0.350 RVT). Two rounds were added after the metal round on
the same database (``make r21``, build of ``49d6f6f``):

.. code-block:: text

   vt_swap: 683 clock buffers swapped from SLVT to LVT (slow setup 10.7, shift_slow setup 1250.9, fast hold 7.0, shift_fast hold -6.4)
   vt_swap: 8739 cells swapped in 13919 tries: {SL to L} 1222 {L to R} 4811 {SL to R} 2706
   hold_trim: 3583 hold buffers, 1823 of them on chains from an input, and 174 on chains to an output left as they are
   hold_trim: 2195 of 3583 hold buffers taken out (slow setup -47.9, shift_slow setup 1245.8, fast hold 4.9, shift_fast hold -7.3)
   hold_trim: wires of 1212 nets removed
   hold_trim: 0 router violations

The hold trim searches on wires estimated from placement, whose setup figure
(-47.9 ps) is far from the extracted one (+9.5 ps before the trim); the
extracted layout after routing is what sign-off judges. The DEF is
``7725682b…``; a trial of the same trim with the router on 6 threads gave the
same DEF.

The trials before the settings, each on the mended database and judged by
``signoff run ... --only power`` or ``--only slack`` with ``-D layout=`` on a
folder of its own:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Layout
     - Power, window
     - Setup SS
     - Hold
   * - data cells only, setup floor 10 ps
     - 81.236 mW
     -
     -
   * - data cells and clock gates
     - 81.114 mW
     -
     -
   * - the same, then the tree at LVT
     - 80.682 mW
     - +4.9 ps
     - +6.3 ps
   * - the tree first, then data cells and gates
     - 80.691 mW
     - +9.9 ps
     - +5.8 ps
   * - the same with the leaf buffers at RVT
     -
     - -26.6 ps
     - +0.5 ps
   * - hold trim of every hold buffer
     - 80.212 mW
     - +5.3 ps
     - -27.8 ps (AXI outputs), -9.9 ps (``scan_in``)
   * - hold trim off every chain to a port
     - 80.541 mW
     - +2.8 ps
     - +5.8 ps
   * - hold trim off chains to an output (delivered)
     - 80.273 mW
     - +5.5 ps
     - +5.8 ps

In the third trial the worst setup path was a clock gate's enable check
(``clockgate$_18``, RVT after the swap), which the router's timer read at 10 ps
or more; the round now holds a gate's enable to 20 ps. A first trim that timed
the moved loads on the extracted wires of the nets before the move took out
3,286 buffers and read -31.8 ps of hold once routed: the search now times on
wires estimated from placement.

Run 060 is the whole sign-off of the layout with ``--record``
(``signoff run signoff/quetzal_dts_21.toml -j 8 --record``, 27 minutes):

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1582 s
           fail rule/M4.S.2: 62 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   FAIL  goals        9 of 10 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row quetzal_dts_21:goals:power_mw: remove the row
   SIGNOFF FAIL quetzal_dts_21 (not signed off): 27 passed; failed: goals; open: drc

The power row was taken out of ``signoff/pending`` and the drc row's
counts brought up to date. Run 061 is the same command again on the same
build, with ``--out build/signoff/r21_rec``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 899 s
   PASS  goals        9 of 9 items passed, 0 s
   OPEN  drc          3 of 4 items passed, 1538 s
           fail rule/M4.S.2: 62 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   SIGNOFF OPEN quetzal_dts_21 (not signed off): 28 passed; open: drc

``runs/061-signoff-excerpt.txt`` has every check's line.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run 057 (mended)
     - Run 060 (power rounds)
   * - ``power_mw`` in the window
     - 81.674
     - 80.273
   * - clock network, sequential, combinational (window)
     - 6.128, 14.672, 11.180 mW
     - 5.576, 14.511, 10.494 mW
   * - power over the whole run (2.0 configuration)
     - 78.812
     - 77.512
   * - setup, function, SS / TT / FF
     - +18.7 / +156.4 / +219.2 ps
     - +5.5 / +152.4 / +216.5 ps
   * - hold, function FF; shift FF
     - +8.7; +8.3 ps
     - +5.8; +5.8 ps
   * - static drop, ``VSS`` / ``VDD``
     - 2.45% / 1.99%
     - 2.37% / 1.91%
   * - ``core_clk`` insertion, skew (SS)
     - 266.6, 44.6 ps
     - 317.3, 51.6 ps
   * - ``cfg_clk``, lanes insertion (SS)
     - 325.7, 178.6 ps
     - 366.6, 219.7 ps
   * - Gray pointer bus, flag, spread, crossing sum
     - 216.3, 186.4, 27.1, 426.3 ps
     - 185.4, 169.0, 32.6, 402.7 ps
   * - placed cells, hold buffers, cell area
     - 51,654, 3,882, 8,527 um2
     - 49,459, 1,687, 8,358 um2
   * - SLVT share
     - 10.07%
     - 2.57%
   * - ``M4.S.2`` markers in the SRAM abstract
     - 64
     - 62

The project's checks on the layout and run 060 (``make r21-checks``, then,
since ``margins`` failed and stopped it, ``make -k r21-checks`` and the
steps after the first line of that target one by one):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-clocks``
     - PASS; ``core_clk`` 317.3 ps at SS (350), skew 51.6 ps, gated
       registers 268.3 to 313.4 ps, ungated 265.8 to 317.3 ps; ``cfg_clk``
       366.6 ps (420); lanes 219.7 ps at most
   * - ``check-gray``
     - PASS; pointer buses 185.4 ps at most (400), flags 169.0 ps, spread
       32.6 ps, crossing sum 402.7 ps (lane 0, SS)
   * - ``check-cells``
     - PASS; SLVT 2.57% of 49,459 cells (28%), utilization 65.9%
   * - ``check-xprop``
     - PASS, RTL and ``synth.v``
   * - ``check-scan``, ``check-scan-gate-faults``
     - PASS; 16 chains, 2,680 shift cycles, 11,941 of 11,943 flops on a
       chain
   * - ``margins``
     - **FAIL**; -4.7 ps of shift hold at ``cfg_clk_out`` (below); every
       other worst path positive, smallest +5.5 ps (setup, ``core_clk``)
   * - ``check-sram-markers``
     - PASS; 62 ``M4.S.2`` markers, each beside an SRAM pin
   * - spare checks and their faults, ``check-clocks-faults``
     - PASS; every site within 29.3 um of a group, 718 free spare cells,
       51 of 52 groups with a complete mix
   * - ``check-queue-errors``, ``bench-seeds``
     - PASS; the pairs fail without the mend, the clears with the earlier
       mend; 384 bench runs on seeds 2 to 33 pass, the queue run without
       the mend fails
   * - ``check-views``, ``check-views-faults``, ``check-axi-model``
     - PASS; AXI master +48.8 ps worst, within 3.0 ps of flat

The margins session runs on the router's timer. At ``cfg_clk_out`` in shift
at FF it takes the constraints' reference register
(``lanes[1].reader.reload``) at its late clock arrival less reconvergence
pessimism, against the early arrival of ``core_clk`` at the port, and reads
-4.7 ps. Sign-off's timer takes the early arrival at both and reads +15.9 ps
(``timing/shift/FF/sta.tsv`` of run 060). With the clock tree at LVT the late
and early arrivals of the reference lie further apart than in run 057, where
the session read +0.7 ps. In run 057's layout an OpenROAD session on the same
database, extraction and constraints read +18.2 ps there, as sign-off did,
and took the reference at 149.0 ps early against the router's 172.0 ps late.
In shift the port carries ``core_clk``. The check stays failing and is
listed.

The whole-run power on the 2.0 configuration's window
(``signoff run signoff/quetzal_dts_c.toml -D layout=build/r21 --only power``)
reads 77.512 mW (run 057: 78.812).

Run 062 is ``--release`` on this layout. Not run: ``make signoff`` on a clean
checkout.
