# PATHS
# DESIGN selects the revision: fce is the base, fce_eco the second revision.
set design fce
if { [info exists ::env(DESIGN)] } {
  set design $::env(DESIGN)
}
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir $root_dir/build/$design
set report_dir $build_dir/reports

package require json
set design_json $root_dir/designs/$design.json
if { [info exists ::env(DESIGN_JSON)] } {
  set design_json [file normalize $::env(DESIGN_JSON)]
}
set design_config [json::json2dict [read [open $design_json]]]
set sdc_files [lmap file [dict get $design_config flow sdc] { file join $root_dir $file }]
if { [info exists ::env(SDC_FILES)] } {
  set sdc_files [lmap file $::env(SDC_FILES) { file normalize $file }]
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# THREADS
set threads 8
if { [info exists ::env(NUM_THREADS)] } {
  set threads $::env(NUM_THREADS)
}

# LIBRARIES
# The platform's LEFs are the ones sign-off reads the layout with.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sram_lefs [lmap master $sram_masters { string cat $sram_ref/lef/$master.lef }]

# CORNERS
set corners {slow fast}
set corner_libs(slow) [concat \
  $cell_ref/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap master $sram_masters { string cat $sram_ref/lib/${master}_slow_1p08V_125C.lib }]]
set corner_libs(fast) [concat \
  $cell_ref/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap master $sram_masters { string cat $sram_ref/lib/${master}_fast_1p32V_m55C.lib }]]
set synth_lib [lindex $corner_libs(slow) 0]

# The reports on the final database time with the platform's Liberty, as
# sign-off does. It reads about 0.15 ns faster at slow than the kit's, which
# the flow keeps as margin.
set report_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_ref/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set report_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_ref/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

# CELLS
# sg13g2_slgcp_1 is left usable because the clock-gate wrapper instantiates it.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}
set port_buffer sg13g2_buf_4
set spare_prefix spare_
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# CLOCKS
set clocks {core_clk cfg_clk}

# LAYERS
set site CoreSite
set signal_layers Metal2-Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
