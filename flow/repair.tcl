source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl

open_checkpoint $build_dir/5_2_stitch.odb
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# REPAIR
# Clocks stay ideal until the tree is built. Setup is repaired against the
# slow corner, which binds, with the fast corner loaded beside it.
repair_design
repair_timing -setup
global_connect

write_db $build_dir/6_repair.odb
report_placement 6_repair
