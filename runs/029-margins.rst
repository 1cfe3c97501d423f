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

