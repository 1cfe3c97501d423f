set design quetzal_dts
set root [file normalize [file dirname [info script]]/../..]
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

source $root/flow/lib/stage.tcl
source $root/flow/lib/spares.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/checks.tcl
source $root/flow/lib/tree.tcl

# kit
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram7_2048x39
set macro_lef $platform/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib

foreach {corner suffix} {slow SS fast FF} {
  set ${corner}_libs {}
  foreach vt {RVT LVT SLVT} {
    lappend ${corner}_libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx*DC*}

# constraints
set sdc_func [file normalize [expr {[info exists ::env(FLOW_FUNC_SDC)] ? $::env(FLOW_FUNC_SDC) : "$root/constraints/func.sdc"}]]
set sdc_scan $root/constraints/func_scan.sdc
set sdc_shift $root/constraints/shift.sdc

# floorplan
set target_utilization 0.65
set aspect 3.0
set core_margin 2.16
set macro_north_gap 8.0
set macro_channel 11.0
set macro_row_channel 12.0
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
set layer_adjustment 0.25
set route_setup_limit 30
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*}

# placement
set place_density 0.62
set scan_chains {lane_clk0 1 lane_clk1 1 lane_clk2 1 lane_clk3 1 cfg_clk 1 core_clk 11}

# clock tree
# SLVT buffers keep the core_clk insertion near 300 ps at the slow corner, and the
# tree builder keeps 50 ps of skew in reserve for routing.
set corners {slow fast}
set clock_root BUFx16f_ASAP7_75t_SL
set clock_root_offset 4.0
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_skew_reserve 50
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set port_clock_buffer BUFx2_ASAP7_75t_R
set divider_register SDFHx2_ASAP7_75t_SL
set divider_inverter INVx3_ASAP7_75t_SL
set hold_buffer BUFx2_ASAP7_75t_R

# repair
# Hold is repaired to 6 ps, 4 ps under the margin of 2.0: each hold buffer costs
# power on every data edge, and sign-off's hold at FF came out 0.3 ps above the
# flow's margin on the first 2.1 layout.
set setup_margin 10
set hold_margin 6
set sram_hold_margin 15
