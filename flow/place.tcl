source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl

open_checkpoint $build_dir/4_pdn.odb
set block [ord::get_db_block]

# CONSTRAINT CHECKS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set text [utl::teeStringEnd]
if { [regexp {There are (\d+) unconstrained endpoints} $text -> count] } {
  error "$count endpoints are unconstrained"
}

# STARTING UTILIZATION
report_to_file $report_dir/5_place.start.rpt report_design_area

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_connect

# GLOBAL PLACEMENT
# The target density sits just above the mean, so that the cells spread along
# the strip to the banks that feed them rather than gather at its middle.
set_routing_layers -signal $signal_layers
set density [expr { [gpl::get_global_placement_uniform_density] + 0.05 }]
global_placement -timing_driven -routability_driven -density $density

# Timing-driven placement keeps the buffers of its own repair_design.
global_connect

# SUPPLY CHECK
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  error "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/5_place.odb
report_placement 5_place

# CONGESTION
# A scratch global route with the routing stage's layer adjustments, which
# is not saved.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
utl::teeStringBegin
global_route -verbose -allow_congestion -guide_file $build_dir/5_place.guide \
  -congestion_report_file $report_dir/5_place.congestion.rpt
set text [utl::teeStringEnd]
set channel [open $report_dir/5_place.overflow.rpt w]
foreach line [split $text "\n"] {
  if { [regexp {^(Layer |Metal\d|Total)} $line] } {
    puts $channel $line
  }
}
close $channel
if { ![file exists $report_dir/5_place.congestion.rpt] } {
  close [open $report_dir/5_place.congestion.rpt w]
}
exec klayout -zz -r $flow_dir/picture.py -rd def_file=$build_dir/5_place.def \
  -rd lefs=[join [concat $tech_lef $cell_lef $sram_lefs] ,] -rd guides=$build_dir/5_place.guide \
  -rd markers=$report_dir/5_place.congestion.rpt -rd out=$report_dir/5_place.congestion.png

# LEGALITY
# A scratch legalization shows whether the macros and the density allow a
# legal placement; the saved checkpoint keeps the global placement.
detailed_placement
check_placement -verbose
