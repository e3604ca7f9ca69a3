source [file dirname [file normalize [info script]]]/../flow/settings.tcl

set odb_file [expr { [info exists ::env(ODB)] ? [file normalize $::env(ODB)] : "$build_dir/final.odb" }]
set out_file [file normalize $::env(BAD_ODB)]
read_db $odb_file
set block [ord::get_db_block]

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

# A logic net: the output of the first NAND2 outside the islands
set logic_net NULL
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_nand2_1" && ![string match ${spare_prefix}* [$inst getName]] } {
    set logic_net [[$inst findITerm Y] getNet]
    if { $logic_net ne "NULL" } {
      break
    }
  }
}
if { $logic_net eq "NULL" } {
  error "no NAND2 with a connected output found"
}

# The dont_touch marks are lifted for the edit and set again, so that only
# the connections differ.
set nand [find_inst ${spare_prefix}0_nand2]
set tie_net [[$nand findITerm A] getNet]
$nand setDoNotTouch 0
$tie_net setDoNotTouch 0
[$nand findITerm A] disconnect
[$nand findITerm A] connect $logic_net
$nand setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "[$nand getName]/A moved onto [$logic_net getName]"

set inverter [find_inst ${spare_prefix}1_inv_0]
set load_net [odb::dbNet_create $block selftest_spare_load]
set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] selftest_load]
$load setLocation {*}[$inverter getLocation]
$load setPlacementStatus PLACED
$inverter setDoNotTouch 0
[$inverter findITerm Y] connect $load_net
$inverter setDoNotTouch 1
[$load findITerm A] connect $load_net
puts "[$inverter getName]/Y now drives [$load getName]/A"

file mkdir [file dirname $out_file]
write_db $out_file
