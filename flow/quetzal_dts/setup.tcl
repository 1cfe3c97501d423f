set design quetzal_dts
set root [file normalize [file dirname [info script]]/../..]
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

source $root/flow/lib/stage.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/checks.tcl

# kit
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram7_2048x39
set macro_lef $platform/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx*DC*}

# constraints
set sdc_func $root/constraints/func.sdc
set sdc_scan $root/constraints/func_scan.sdc
set sdc_shift $root/constraints/shift.sdc

# floorplan
set target_utilization 0.53
set aspect 3.0
set core_margin 2.16
set macro_north_gap 15.0
set macro_channel 14.0
set macro_halo 1.08
set macro_rows 2
set macro_columns 4

# The macro rows lie on a 2.16 um grid, where row edges meet M4 tracks, so the
# SRAM pins land on tracks. The core width is a multiple of 0.432 um, where sites
# meet M5 tracks.
set snap_xy 2.16
set snap_x 0.432

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.62
set scan_chains {lane_clk0 1 lane_clk1 1 lane_clk2 1 lane_clk3 1 cfg_clk 1 core_clk 11}
