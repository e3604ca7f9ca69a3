source [file dirname [file normalize [info script]]]/../flow/settings.tcl

set out_file [file normalize $::env(BAD_ODB)]
read_db $build_dir/final.odb
set block [ord::get_db_block]

# Four flops are connected to the leaf of the first SOLVER_CTRL flop, so the
# leaf has no room left for the four that the ECO adds.
set flop NULL
foreach inst [$block getInsts] {
  if { [string match {u_regs.solver_fields\[*\]_reg} [string map {\\ ""} [$inst getName]]] } {
    set flop $inst
    break
  }
}
if { $flop eq "NULL" } {
  error "no SOLVER_CTRL flop found"
}
set net [[$flop findITerm CLK] getNet]
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
lassign [[[$net getFirstOutput] getInst] getLocation] x y
for { set index 0 } { $index < 4 } { incr index } {
  set extra [odb::dbInst_create $block $master "spare_taken_$index"]
  $extra setLocation $x $y
  $extra setPlacementStatus PLACED
  [$extra findITerm CLK] connect $net
}
puts "[$net getName] now drives [expr { [llength [$net getITerms]] - 1 }] pins"

file mkdir [file dirname $out_file]
write_db $out_file
