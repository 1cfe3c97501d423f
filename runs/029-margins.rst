029 Margins of release 1.3 at both clocks
=========================================

The worst path of each clock and port group on the 1.3 build of run 029, from
``make r13-checks``: ``make margins`` on sign-off's extraction and on the
constraints as sign-off resolved them at each corner, once from the run of
``quetzal_dts_13`` (1.125 GHz) and once from that of ``quetzal_dts_13_1200``
(1.2 GHz). Setup is at SS in function and shift, hold at FF. Each session
passed, with no negative slack among the 45 paths that it timed. Groups with
no path (``lane_up`` in function hold, and ``cfg_clk_out`` and the scan
outputs in function) are left out of the lists.

``cfg_clk_out`` as data in shift, which sign-off's shift reports leave out,
holds by +4.0 ps at FF (+2.1 ps in 1.0 and 1.2, +5.5 ps in 1.1).

1.125 GHz::

   margin clock cfg_clk setup slack 869.2 from registers.ar_addr[7]$_DFFE_PP_/QN to registers.rdata[23]$_DFFE_PP_/D
   margin clock core_clk setup slack 84.9 from interpolate.tap_reg[3][32]$_DFF_P_/QN to interpolate.output_sample[3].interpolator.component[1].a2[13]$_DFF_P_/D
   margin clock lane_clk0 setup slack 2294.0 from lanes[0].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[0].writer.storage[8].gate.gate/ENA
   margin clock lane_clk1 setup slack 2305.3 from lanes[1].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[1].writer.storage[9].gate.gate/ENA
   margin clock lane_clk2 setup slack 2285.8 from lanes[2].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[2].writer.storage[7].gate.gate/ENA
   margin clock lane_clk3 setup slack 2298.4 from lanes[3].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[3].writer.storage[5].gate.gate/ENA
   margin lane inputs setup slack 1953.2 from lane0_data[13] to lanes[0].writer.in_data[13]$_DFF_P_/D
   margin lane_up inputs setup slack 666.2 from lane3_up to resets.lane_up_sync.meta[3]$_SDFF_PP0_/D
   margin bin inputs setup slack 276.5 from bin_first to accumulate.detect.port_first$_SDFF_PP0_/D
   margin axi inputs setup slack 324.7 from axi_wvalid to registers.w_data[3]$_DFFE_PP_/D
   margin sample outputs setup slack 199.8 from resets.core_sync.stable$_DFF_PN1_/QN to smp_first
   margin spectrum outputs setup slack 114.6 from accumulate.gather.spec_data[48]$_DFF_P_/QN to spec_data[48]
   margin axi outputs setup slack 283.5 from resets.cfg_sync.stable$_DFF_PN1_/QN to axi_bvalid
   margin clock cfg_clk hold slack 15.7 from registers.nco_ramp[3]$_DFFE_PP_/QN to registers.nco_freq[5]$_DFFE_PP_/SI
   margin clock core_clk hold slack 1.4 from accumulate.detect.square_quadrature[16]$_DFF_P_/QN to accumulate.detect.power[17]$_DFF_P_/D
   margin clock lane_clk0 hold slack 9.1 from lanes[0].writer.storage[8].word[14]$_DFF_P_/QN to lanes[0].writer.storage[5].word[14]$_DFF_P_/SI
   margin clock lane_clk1 hold slack 10.3 from lanes[1].writer.storage[0].word[61]$_DFF_P_/QN to lanes[1].writer.storage[9].word[49]$_DFF_P_/SI
   margin clock lane_clk2 hold slack 9.2 from lanes[2].writer.storage[1].word[6]$_DFF_P_/QN to lanes[2].writer.storage[4].word[6]$_DFF_P_/SI
   margin clock lane_clk3 hold slack 11.0 from lanes[3].writer.storage[0].word[12]$_DFF_P_/QN to lanes[3].writer.storage[2].word[31]$_DFF_P_/SI
   margin lane inputs hold slack 135.7 from lane0_data[54] to lanes[0].writer.in_data[54]$_DFF_P_/D
   margin bin inputs hold slack 18.6 from bin_valid to accumulate.detect.port_valid$_SDFF_PP0_/D
   margin axi inputs hold slack 55.9 from axi_awaddr[3] to registers.aw_addr[1]$_DFFE_PP_/D
   margin sample outputs hold slack 45.3 from interpolate.output_sample[2].interpolator.component[1].result[1]$_DFF_P_/QN to smp_data[51]
   margin spectrum outputs hold slack 41.9 from accumulate.gather.spec_data[24]$_DFF_P_/QN to spec_data[24]
   margin axi outputs hold slack 26.4 from registers.rdata[14]$_DFFE_PP_/QN to axi_rdata[14]
   margin clock core_clk setup slack 3341.6 from resets.cfg_sync.stable$_DFF_PN1_/QN to axi_bvalid
   margin lane inputs setup slack 3571.6 from lane0_data[13] to lanes[0].writer.in_data[13]$_DFF_P_/D
   margin lane_up inputs setup slack 3590.8 from lane3_up to resets.lane_up_sync.meta[3]$_SDFF_PP0_/D
   margin bin inputs setup slack 3583.3 from bin_first to accumulate.detect.port_first$_SDFF_PP0_/D
   margin axi inputs setup slack 3439.8 from axi_wvalid to registers.w_data[3]$_DFFE_PP_/D
   margin sample outputs setup slack 3509.2 from resets.core_sync.stable$_DFF_PN1_/QN to smp_first
   margin spectrum outputs setup slack 3544.0 from accumulate.gather.spec_data[48]$_DFF_P_/QN to spec_data[48]
   margin axi outputs setup slack 3341.6 from resets.cfg_sync.stable$_DFF_PN1_/QN to axi_bvalid
   margin cfg_clk_out setup slack 1258.7 from core_clk to cfg_clk_out
   margin scan outputs setup slack 3389.0 from accumulate.gather.spec_data[36]$_DFF_P_/QN to scan_out[15]
   margin clock core_clk hold slack 9.0 from interpolate.tap_reg[2][4]$_DFF_P_/QN to interpolate.tap_reg[2][77]$_DFF_P_/SI
   margin lane inputs hold slack 12.7 from lane2_data[9] to lanes[2].writer.in_data[9]$_DFF_P_/D
   margin lane_up inputs hold slack 13.0 from lane2_up to resets.lane_up_sync.meta[2]$_SDFF_PP0_/D
   margin bin inputs hold slack 19.2 from bin_valid to accumulate.detect.port_valid$_SDFF_PP0_/D
   margin axi inputs hold slack 14.2 from axi_wdata[6] to registers.w_data[6]$_DFFE_PP_/D
   margin sample outputs hold slack 46.9 from interpolate.output_sample[2].interpolator.component[1].result[1]$_DFF_P_/QN to smp_data[51]
   margin spectrum outputs hold slack 41.2 from accumulate.gather.spec_data[24]$_DFF_P_/QN to spec_data[24]
   margin axi outputs hold slack 103.1 from registers.rdata[14]$_DFFE_PP_/QN to axi_rdata[14]
   margin cfg_clk_out hold slack 4.0 from core_clk to cfg_clk_out
   margin scan outputs hold slack 69.0 from interpolate.tap_reg[0][50]$_DFF_P_/QN to scan_out[7]

1.2 GHz::

   margin clock cfg_clk setup slack 761.4 from registers.ar_addr[7]$_DFFE_PP_/QN to registers.rdata[23]$_DFFE_PP_/D
   margin clock core_clk setup slack 31.0 from interpolate.tap_reg[3][32]$_DFF_P_/QN to interpolate.output_sample[3].interpolator.component[1].a2[13]$_DFF_P_/D
   margin clock lane_clk0 setup slack 2078.4 from lanes[0].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[0].writer.storage[8].gate.gate/ENA
   margin clock lane_clk1 setup slack 2089.7 from lanes[1].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[1].writer.storage[9].gate.gate/ENA
   margin clock lane_clk2 setup slack 2070.2 from lanes[2].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[2].writer.storage[7].gate.gate/ENA
   margin clock lane_clk3 setup slack 2082.9 from lanes[3].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[3].writer.storage[5].gate.gate/ENA
   margin lane inputs setup slack 1737.6 from lane0_data[13] to lanes[0].writer.in_data[13]$_DFF_P_/D
   margin lane_up inputs setup slack 610.6 from lane3_up to resets.lane_up_sync.meta[3]$_SDFF_PP0_/D
   margin bin inputs setup slack 222.6 from bin_first to accumulate.detect.port_first$_SDFF_PP0_/D
   margin axi inputs setup slack 217.0 from axi_wvalid to registers.w_data[3]$_DFFE_PP_/D
   margin sample outputs setup slack 145.9 from resets.core_sync.stable$_DFF_PN1_/QN to smp_first
   margin spectrum outputs setup slack 60.8 from accumulate.gather.spec_data[48]$_DFF_P_/QN to spec_data[48]
   margin axi outputs setup slack 175.8 from resets.cfg_sync.stable$_DFF_PN1_/QN to axi_bvalid
   margin clock cfg_clk hold slack 15.7 from registers.nco_ramp[3]$_DFFE_PP_/QN to registers.nco_freq[5]$_DFFE_PP_/SI
   margin clock core_clk hold slack 1.4 from accumulate.detect.square_quadrature[16]$_DFF_P_/QN to accumulate.detect.power[17]$_DFF_P_/D
   margin clock lane_clk0 hold slack 9.1 from lanes[0].writer.storage[8].word[14]$_DFF_P_/QN to lanes[0].writer.storage[5].word[14]$_DFF_P_/SI
   margin clock lane_clk1 hold slack 10.3 from lanes[1].writer.storage[0].word[61]$_DFF_P_/QN to lanes[1].writer.storage[9].word[49]$_DFF_P_/SI
   margin clock lane_clk2 hold slack 9.2 from lanes[2].writer.storage[1].word[6]$_DFF_P_/QN to lanes[2].writer.storage[4].word[6]$_DFF_P_/SI
   margin clock lane_clk3 hold slack 11.0 from lanes[3].writer.storage[0].word[12]$_DFF_P_/QN to lanes[3].writer.storage[2].word[31]$_DFF_P_/SI
   margin lane inputs hold slack 135.7 from lane0_data[54] to lanes[0].writer.in_data[54]$_DFF_P_/D
   margin bin inputs hold slack 18.6 from bin_valid to accumulate.detect.port_valid$_SDFF_PP0_/D
   margin axi inputs hold slack 55.9 from axi_awaddr[3] to registers.aw_addr[1]$_DFFE_PP_/D
   margin sample outputs hold slack 45.3 from interpolate.output_sample[2].interpolator.component[1].result[1]$_DFF_P_/QN to smp_data[51]
   margin spectrum outputs hold slack 41.9 from accumulate.gather.spec_data[24]$_DFF_P_/QN to spec_data[24]
   margin axi outputs hold slack 26.4 from registers.rdata[14]$_DFFE_PP_/QN to axi_rdata[14]
   margin clock core_clk setup slack 3341.6 from resets.cfg_sync.stable$_DFF_PN1_/QN to axi_bvalid
   margin lane inputs setup slack 3571.6 from lane0_data[13] to lanes[0].writer.in_data[13]$_DFF_P_/D
   margin lane_up inputs setup slack 3590.8 from lane3_up to resets.lane_up_sync.meta[3]$_SDFF_PP0_/D
   margin bin inputs setup slack 3583.3 from bin_first to accumulate.detect.port_first$_SDFF_PP0_/D
   margin axi inputs setup slack 3439.8 from axi_wvalid to registers.w_data[3]$_DFFE_PP_/D
   margin sample outputs setup slack 3509.2 from resets.core_sync.stable$_DFF_PN1_/QN to smp_first
   margin spectrum outputs setup slack 3544.0 from accumulate.gather.spec_data[48]$_DFF_P_/QN to spec_data[48]
   margin axi outputs setup slack 3341.6 from resets.cfg_sync.stable$_DFF_PN1_/QN to axi_bvalid
   margin cfg_clk_out setup slack 1258.7 from core_clk to cfg_clk_out
   margin scan outputs setup slack 3389.0 from accumulate.gather.spec_data[36]$_DFF_P_/QN to scan_out[15]
   margin clock core_clk hold slack 9.0 from interpolate.tap_reg[2][4]$_DFF_P_/QN to interpolate.tap_reg[2][77]$_DFF_P_/SI
   margin lane inputs hold slack 12.7 from lane2_data[9] to lanes[2].writer.in_data[9]$_DFF_P_/D
   margin lane_up inputs hold slack 13.0 from lane2_up to resets.lane_up_sync.meta[2]$_SDFF_PP0_/D
   margin bin inputs hold slack 19.2 from bin_valid to accumulate.detect.port_valid$_SDFF_PP0_/D
   margin axi inputs hold slack 14.2 from axi_wdata[6] to registers.w_data[6]$_DFFE_PP_/D
   margin sample outputs hold slack 46.9 from interpolate.output_sample[2].interpolator.component[1].result[1]$_DFF_P_/QN to smp_data[51]
   margin spectrum outputs hold slack 41.2 from accumulate.gather.spec_data[24]$_DFF_P_/QN to spec_data[24]
   margin axi outputs hold slack 103.1 from registers.rdata[14]$_DFFE_PP_/QN to axi_rdata[14]
   margin cfg_clk_out hold slack 4.0 from core_clk to cfg_clk_out
   margin scan outputs hold slack 69.0 from interpolate.tap_reg[0][50]$_DFF_P_/QN to scan_out[7]

The full adder's sum arc at FF
------------------------------

The session's smallest slack at 1.125 GHz, +1.4 ps of function hold at FF
from ``accumulate.detect.square_quadrature[16]`` to ``power[17]``, came from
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
sign-off's, so the margins session now turns them off through the timer
settings of the tool folder (*Tools*, Notes). On the session's 200 worst hold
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
early one (165.0 ps). That was not traced further. The checks that share the
session's set-up (``check-clocks``, ``check-gray`` and ``axi-output-hold``)
keep the default and were not run again, nor were the margins at 1.2 GHz.
