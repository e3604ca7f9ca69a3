source [file dirname [info script]]/settings.tcl

set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $threads

# ABSTRACT
if { ![info exists ::env(CORNER)] } {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/fce.lef
  exit
}

# Each corner's timing view is written in a session of its own. With both
# corners loaded, the fast view would take the slow clock-to-output delays and
# hide hold misses at the chip level.
set corner $::env(CORNER)

define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/final.odb

# CONSTRAINTS
# The functional constraints are read without the port driving cell, which
# write_timing_model would otherwise add into every arc from an input.
set ::clock_tree_built 1
set sdc_file $build_dir/fce_func_view.sdc
set channel [open $sdc_file w]
foreach line [split [read [open [lindex $sdc_files 0]]] "\n"] {
  if { ![string match set_driving_cell* $line] } {
    puts $channel $line
  }
}
close $channel
read_sdc $sdc_file
read_spef $build_dir/final_$corner.spef

write_timing_model -library_name fce_$corner -cell_name fce $view_dir/fce_$corner.lib
