=====================================================
Run 031: the full adder's sum arc at FF, two timers
=====================================================

The round of release 1.4 times hold with the project's corner session, which
read +1.4 ps on a path that sign-off reads at +18.4 ps on the same
parasitics (run 029). This run found why, on the 1.3 build of run 029's
inputs, with sign-off's extraction and effective constraints from
``signoff run signoff/quetzal_dts_13.toml --only timing`` (SIGNOFF PARTIAL,
hold +8.991 ps, the figure of run 029).

The margins session's smallest slack in run 029 at 1.125 GHz, +1.4 ps of
function hold at FF from ``accumulate.detect.square_quadrature[16]`` to
``power[17]``, came from
the router's timer and not from the layout. The path has one cell, the full
adder ``_051958_`` (``FAx1_ASAP7_75t_L``). Its input A comes from
``square_quadrature[16]`` and B from ``square_in_phase[16]``, two flops on the
same leaf buffer of ``core_clk``, so A and B rise within 0.4 ps of each other.
Sign-off's reports list five paths a group and not this one, so its path was
rebuilt with OpenROAD on sign-off's own inputs (its library list, layout,
extraction and effective constraints), which gives exactly the +18.410 ps that
sign-off records for that endpoint.

Both timers read the same NLDM Liberty files at FF (RVT, LVT and SLVT, with
the adder from ``asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120``), the same FF
extraction with the default ``read_spef`` options and the same effective
constraints of one corner. These give 5% of derate (0.95 early and 1.05 late,
on cells and nets), 8 ps of hold uncertainty, and port loads and drivers that
this path does not meet. Both time on-chip variation with reconvergence
pessimism removed (12.67 and 12.66 ps here). Sign-off's copies of the
sequential files differ from the kit's only in the ``when`` of the clock gate
cells, and sign-off reads the extraction again after the constraints. None of
this moves the path by more than 0.05 ps.

Both timers take the same arc, A rising to SN falling on the negative-unate
arc with ``when : "(!B * !CI)"``. It is the fastest of the three arcs that
lead there (30.3 ps non-unate, 16.1 ps with ``(B * CI)``, 11.7 ps). Its
``cell_fall`` table gives 9.4254 and 12.3020 ps at 20 ps of slew and 10.2397
and 13.5465 ps at 40 ps, at 0.72 and 1.44 fF. Interpolated by hand at sign-off's
24.45 ps and 1.234 fF these give 11.730 ps, and sign-off's arc is that times
0.95. The router's timer starts from the same table value, then counts A and B
as inputs that switch together, in a model of its own that is no part of the
Liberty file::

   A ^ -> SN v
   Table value = 11.7341
   Inputs that switch together: delay -15.9259, slew -3.5728

The arc comes out at -4.40 ps, which equals (11.73 - 15.93) x 1.05, and the
faster edge at SN raises the hold time of ``power[17]`` by 1.53 ps. Together
that is the 17.0 ps between the two slacks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``_051958_`` A to SN, hold at FF (ps)
     - margins, as in run 029
     - sign-off's timer
     - margins, joint inputs off
   * - slew at A
     - 24.53
     - 24.45
     - 24.53
   * - effective load at SN (fF)
     - 1.234
     - 1.234
     - 1.234
   * - table value, ``(!B * !CI)`` arc
     - 11.73
     - 11.73
     - 11.73
   * - inputs that switch together
     - -15.93
     - none
     - none
   * - arc after derate
     - -4.40
     - +11.14
     - +11.15
   * - QN to SN with the wire
     - -4.11
     - +11.44
     - +11.44
   * - slew at SN
     - 12.02
     - 14.78
     - 14.78
   * - hold time at ``power[17]/D``
     - 5.88
     - 4.35
     - 4.35
   * - slack
     - +1.38
     - +18.41
     - +18.46

Joint inputs are a default of the router's timer with no counterpart in
sign-off's, so every corner session of the project's checks now turns them off
through the timer settings of the tool folder (*Tools*, Notes). The flow's own
repairs keep the default, so that the layouts of 1.0 to 1.3 rebuild as they
were. On the session's 200 worst hold
paths at FF (101 in function, 99 in shift), four pass through a full adder, and
the default read each sum arc 15.1 to 15.5 ps faster than sign-off. With the
setting off, 199 of the 200 agree with sign-off within 0.06 ps. The setting
also moves late arcs. The worst ``cfg_clk`` setup path had an ``AO332x1`` read
11.4 ps slow, so the group's worst path is now another one. ``make margins`` on
the same extraction and constraints, before and after, changed six of its 45
lines:

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 18

   * - Group
     - before
     - after
     - sign-off, on the path after
   * - function hold, ``core_clk``
     - +1.4 (``square_quadrature[16]`` to ``power[17]``)
     - +9.0 (``tap_reg[2][4]`` to ``tap_reg[2][77]``)
     - +9.0
   * - function setup, ``cfg_clk``
     - +869.2 (``ar_addr[7]`` to ``rdata[23]``)
     - +877.5 (``ar_addr[7]`` to ``rdata[3]``)
     - +877.5
   * - function setup, ``lane_clk3``
     - +2298.4
     - +2298.5
     - +2298.5
   * - function setup, AXI inputs
     - +324.7
     - +325.1
     - +325.2
   * - shift hold, AXI inputs
     - +14.2
     - +14.3
     - +14.0
   * - shift setup, AXI inputs
     - +3439.8
     - +3440.2
     - +3440.3

Sign-off gives the two old paths +18.4 and +880.9 ps. The session still
passes, and its smallest slack is now +4.0 ps of shift hold on
``cfg_clk_out``. The 28 paths that end at a register pin agree with sign-off
within 0.31 ps. The 17 that end at an output port still read up to 27.4 ps
below sign-off, for another reason that the setting does not touch. Their
output delays count from a reference pin's clock arrival, and on the hold path
to ``smp_data[51]`` the router's timer takes that pin's late arrival
(189.5 ps, less 12.8 ps of reconvergence pessimism) where sign-off takes the
early one (165.0 ps). That was not traced further. In this run the margins at
1.2 GHz and the other checks that share the session (``check-clocks``,
``check-gray``, ``axi-output-hold``) were not run with the setting; the 1.4
checks run them all with it.
