source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl

open_checkpoint $build_dir/6_repair.odb

# LEGALIZATION
detailed_placement
check_placement -verbose
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The reports write 7_detail_place.def beside the database.
write_db $build_dir/7_detail_place.odb
report_placement 7_detail_place
