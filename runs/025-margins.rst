025 Timing margins of the 1200 build
====================================

``make grade1200-checks`` on the 1200 build of run 025 (commit ``ca1cacf``)
ran ``make margins`` on sign-off's extraction and resolved constraints of
that run (``build/signoff/grade1200``). Each line gives the worst path of a
clock or port group. The files are in the order function setup (SS),
function hold (FF), shift hold (FF) and shift setup (SS). Figures are in ps.
The same lines for the 1.1 layout under the 1200 constraints, before the
round, are in ``build/grade1200/before`` of that run, and their function
setup lines are quoted in ``runs/025-release-1.2.rst``.

::

   margin clock cfg_clk setup slack 800.4 from resets.cfg_sync.stable$_DFF_PN1_/QN to registers.rs_ramp[8]$_DFFE_PP_/D
   margin clock core_clk setup slack 10.2 from interpolate.output_sample[0].interpolator.fraction_h2[0]$_DFF_P_/QN to interpolate.output_sample[0].interpolator.component[0].high2[13]$_DFF_P_/D
   margin clock lane_clk0 setup slack 2185.9 from lanes[0].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[0].writer.storage[7].gate.gate/ENA
   margin clock lane_clk1 setup slack 2118.5 from lanes[1].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[1].writer.storage[5].gate.gate/ENA
   margin clock lane_clk2 setup slack 2172.7 from lanes[2].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[2].writer.storage[3].gate.gate/ENA
   margin clock lane_clk3 setup slack 2085.4 from lanes[3].writer.read_sync.stable[4]$_DFF_P_/QN to lanes[3].writer.storage[10].gate.gate/ENA
   margin lane inputs setup slack 1600.9 from lane0_data[6] to lanes[0].writer.in_data[6]$_DFF_P_/D
   margin lane_up inputs setup slack 579.5 from lane1_up to resets.lane_up_sync.meta[1]$_SDFF_PP0_/D
   margin bin inputs setup slack 210.9 from bin_valid to accumulate.detect.port_valid$_SDFF_PP0_/D
   margin axi inputs setup slack 169.4 from axi_awvalid to registers.aw_addr[4]$_DFFE_PP_/D
   margin sample outputs setup slack 93.1 from resets.core_sync.stable$_DFF_PN1_/QN to smp_valid
   margin spectrum outputs setup slack 34.9 from accumulate.gather.spec_data[126]$_DFF_P_/QN to spec_data[126]
   margin axi outputs setup slack 180.2 from resets.cfg_sync.stable$_DFF_PN1_/QN to axi_awready
   margin cfg_clk_out setup none
   margin scan outputs setup none

   margin clock cfg_clk hold slack 10.4 from registers.w_strb[0]$_DFFE_PP_/QN to registers.rdata[6]$_DFFE_PP_/SI
   margin clock core_clk hold slack 9.7 from interpolate.committed_ramp_sum.chunk[0].part[19]$_SDFF_PP0_/QN to interpolate.frame_limited$_DFFE_PP_/SI
   margin clock lane_clk0 hold slack 10.7 from lanes[0].writer.storage[7].word[33]$_DFF_P_/QN to lanes[0].writer.storage[11].word[33]$_DFF_P_/SI
   margin clock lane_clk1 hold slack 9.2 from lanes[1].writer.storage[6].word[61]$_DFF_P_/QN to lanes[1].writer.storage[5].word[61]$_DFF_P_/SI
   margin clock lane_clk2 hold slack 10.1 from lanes[2].writer.storage[7].word[54]$_DFF_P_/QN to lanes[2].writer.storage[4].word[2]$_DFF_P_/SI
   margin clock lane_clk3 hold slack 10.9 from lanes[3].writer.storage[1].word[55]$_DFF_P_/QN to lanes[3].writer.storage[6].word[55]$_DFF_P_/SI
   margin lane inputs hold slack 135.3 from lane3_data[52] to lanes[3].writer.in_data[52]$_DFF_P_/D
   margin lane_up inputs hold none
   margin bin inputs hold slack 11.1 from bin_data[32] to accumulate.detect.port_data[32]$_DFF_P_/D
   margin axi inputs hold slack 50.2 from axi_wstrb[3] to registers.w_strb[3]$_DFFE_PP_/D
   margin sample outputs hold slack 41.3 from interpolate.output_sample[3].interpolator.component[1].result[0]$_DFF_P_/QN to smp_data[70]
   margin spectrum outputs hold slack 45.7 from accumulate.gather.spec_data[60]$_DFF_P_/QN to spec_data[60]
   margin axi outputs hold slack 5.4 from registers.rdata[0]$_DFFE_PP_/QN to axi_rdata[0]
   margin cfg_clk_out hold none
   margin scan outputs hold none

   margin clock core_clk hold slack 9.2 from lanes[1].writer.storage[6].word[61]$_DFF_P_/QN to lanes[1].writer.storage[5].word[61]$_DFF_P_/SI
   margin lane inputs hold slack 10.3 from lane2_data[2] to lanes[2].writer.in_data[2]$_DFF_P_/D
   margin lane_up inputs hold slack 7.3 from lane2_up to resets.lane_up_sync.meta[2]$_SDFF_PP0_/D
   margin bin inputs hold slack 11.0 from bin_data[32] to accumulate.detect.port_data[32]$_DFF_P_/D
   margin axi inputs hold slack 8.0 from axi_wstrb[3] to registers.w_strb[3]$_DFFE_PP_/D
   margin sample outputs hold slack 43.2 from interpolate.output_sample[1].interpolator.component[1].result[3]$_DFF_P_/QN to smp_data[33]
   margin spectrum outputs hold slack 45.6 from accumulate.gather.spec_data[60]$_DFF_P_/QN to spec_data[60]
   margin axi outputs hold slack 82.0 from registers.rdata[0]$_DFFE_PP_/QN to axi_rdata[0]
   margin cfg_clk_out hold slack 2.1 from core_clk to cfg_clk_out
   margin scan outputs hold slack 64.4 from interpolate.fraction_pipe[1][1][0]$_DFF_P_/QN to scan_out[5]

   margin clock core_clk setup slack 3223.9 from accumulate.gather.spec_data[18]$_DFF_P_/QN to scan_out[15]
   margin lane inputs setup slack 3428.0 from lane0_data[6] to lanes[0].writer.in_data[6]$_DFF_P_/D
   margin lane_up inputs setup slack 3566.0 from lane1_up to resets.lane_up_sync.meta[1]$_SDFF_PP0_/D
   margin bin inputs setup slack 3571.8 from bin_valid to accumulate.detect.port_valid$_SDFF_PP0_/D
   margin axi inputs setup slack 3401.2 from axi_awvalid to registers.aw_addr[4]$_DFFE_PP_/D
   margin sample outputs setup slack 3456.1 from resets.core_sync.stable$_DFF_PN1_/QN to smp_valid
   margin spectrum outputs setup slack 3517.9 from accumulate.gather.spec_data[126]$_DFF_P_/QN to spec_data[126]
   margin axi outputs setup slack 3339.2 from resets.cfg_sync.stable$_DFF_PN1_/QN to axi_awready
   margin cfg_clk_out setup slack 1258.7 from core_clk to cfg_clk_out
   margin scan outputs setup slack 3223.9 from accumulate.gather.spec_data[18]$_DFF_P_/QN to scan_out[15]
