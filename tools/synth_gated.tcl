lassign $argv top out_dir sdc threads depth
set sources [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# slow corner, three thresholds
# DFFHQx4 has no scan twin. Scan flops come from the layout flow, and clock
# gates are inserted as ICGx1 alone, which the layout flow sizes.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC* DFFHQx4* DFFLQ* DHL* DLL*}
foreach vt {RVT LVT SLVT} {
  read_liberty -dont_use $barred [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram7_2048x39.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_2048x39.lef]
source $platform/setRC.tcl

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the report of size by unit keeps every module, with logic optimised across them
if {[info exists keep_units]} {
  set_keep_hierarchy -all -across
}

# assertions stay in simulation, also those whose actions keep a value
read_rtl -top $top -parameter BUFFER_DEPTH=$depth -ignore_assertions $sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% beyond the layout's late derate, which leaves room for the scan
# flops, the wires and the repair buffers that come after it.
set_timing_derate -late 1.10 -cell_delay

# The scan flops that replace the plain ones after synthesis need about 20 ps more
# setup time, which is added to the core clock's 26.7 ps.
set_clock_uncertainty -setup 46.7 [get_clocks core_clk]

# clock gating
# Enables of four bits and more get gates of their own, their test enable on
# scan_en. A gate's enable must never read another clock's signal, so the
# synchronizers, the reset controller, the Gray pointers and the flags that
# cross are left ungated, as is the cfg_clk divider. Registers behind the lane
# buffer's own gates get no second one.
set ungated {
  resets.*
  *.write_sync.* *.read_sync.* *.overflow_sync.*
  lanes[*].writer.write_gray lanes[*].reader.read_gray lanes[*].reader.write_gray_last
  lanes[*].writer.overflow
  cfg_divider.*
}
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -not_behind_gates -except $ungated

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
