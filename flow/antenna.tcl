source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/clock.tcl

# STRICT ANTENNA ROUNDS
# OpenROAD's antenna check reads the gate areas of the LEFs, and the SRAM
# abstracts have none, so a wire into an SRAM input can break the rule in the
# GDS while that check passes. The global-route stage puts a diode beside
# each SRAM input, but the strict deck counts a diode only at the metal
# levels where the router joins it to the gate's wire. The first base with
# the constructed clock tree left one such net (u_bank_a0's A_DIN[13] at a
# ratio of 205.6 on Metal2 against 200, run R013).
#
# Here the routed database is streamed and judged by the strict deck
# (scripts/antenna_strict.sh). Each marked gate's nets get a diode: beside
# the cell for a gate of a logic cell, at the pin for a gate inside an SRAM,
# the SRAM input nearest to the marker along its pin edge. The diodes alone
# are legalized, their nets routed again, and the result judged again, for up
# to two rounds. A marker left after them stops the stage, as does a check
# that does not run.
set ::clock_tree_built 1
set routed_odb $build_dir/10_route.odb
if { [info exists ::env(ROUTED_ODB)] } {
  set routed_odb [file normalize $::env(ROUTED_ODB)]
}
open_checkpoint $routed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set route_args [list -output_drc $report_dir/10_1_antenna.drc.rpt -drc_report_iter_step 5 -verbose 1]

# The verdict of the strict deck on the database as it stands, and the
# centre of each marked gate polygon, once each.
proc strict_check { index } {
  global build_dir flow_dir root_dir report_dir
  set stem $build_dir/antenna_strict_$index
  file delete -force $stem
  write_def $stem.def
  exec klayout -zz -r $flow_dir/gds.py -rd def_file=$stem.def -rd out=$stem.gds >@ stdout 2>@ stderr
  catch { exec $root_dir/scripts/antenna_strict.sh $stem.gds $stem > $stem.txt 2>@1 }
  set output [string trim [read [open $stem.txt]]]
  puts $output
  set verdict [lindex [split $output "\n"] end]
  if { $verdict ni {"ANTENNA PASS" "ANTENNA FAIL"} } {
    error "the strict antenna check did not run: $output"
  }
  file copy -force $stem.txt $report_dir/10_1_antenna_$index.txt
  set markers {}
  if { $verdict eq "ANTENNA FAIL" } {
    set text [read [open $stem/antenna.lyrdb]]
    foreach {all points} [regexp -all -inline {polygon: \(([^)]*)\)} $text] {
      set xs {}
      set ys {}
      foreach point [split $points ";"] {
        lassign [split $point ","] x y
        lappend xs $x
        lappend ys $y
      }
      set key [format "%.3f %.3f" [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
                 [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
      if { $key ni $markers } {
        lappend markers $key
      }
    }
    if { [llength $markers] == 0 } {
      error "the strict antenna check failed with no marker polygon in $stem/antenna.lyrdb"
    }
  }
  file delete $stem.def $stem.gds
  return [list $verdict $markers]
}

proc driven_input { iterm } {
  set net [$iterm getNet]
  return [expr { $net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] in {SIGNAL CLOCK} }]
}

# The nets of the gate under a marker, each with the point for its diode.
proc marked_inputs { x y } {
  global block dbu
  set px [expr { round($x * $dbu) }]
  set py [expr { round($y * $dbu) }]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { $px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax] } {
      continue
    }
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set nearest {}
      foreach iterm [$inst getITerms] {
        if { ![driven_input $iterm] } {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr { abs($pin_x - $px) }]
        if { $found && $distance <= 2 * $dbu && ($nearest eq {} || $distance < [lindex $nearest 0]) } {
          set nearest [list $distance [$iterm getNet] $pin_x $pin_y [[$iterm getMTerm] getName]]
        }
      }
      if { $nearest eq {} } {
        error "no input pin of [$inst getName] within 2 um of the antenna marker at ($x, $y)"
      }
      lassign $nearest distance net pin_x pin_y pin
      return [list "[$inst getName]/$pin" [list [list $net $pin_x $pin_y]]]
    }
    if { [string match sg13g2_antennanp* [$master getName]] || [string match sg13g2_fill* [$master getName]] } {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [driven_input $iterm] } {
        lappend inputs [list [$iterm getNet] [$box xMax] [$box yMin]]
      }
    }
    return [list [$inst getName] $inputs]
  }
  error "no logic cell or SRAM under the antenna marker at ($x, $y)"
}

set diodes {}
set rounds 0
set channel [open $report_dir/10_1_antenna.rpt w]
for { set index 1 } { 1 } { incr index } {
  lassign [strict_check $index] verdict markers
  puts $channel "strict check $index: $verdict, [llength $markers] marked gates"
  if { $verdict eq "ANTENNA PASS" } {
    break
  }
  if { $index > 2 } {
    close $channel
    error "the strict antenna check still marks [llength $markers] gates after two rounds of diodes"
  }

  # Diodes, legalized with every other cell held in place
  global_route -start_incremental
  set nets {}
  foreach marker $markers {
    lassign [marked_inputs {*}$marker] gate inputs
    foreach input $inputs {
      lassign $input net diode_x diode_y
      if { $net in $nets } {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master strict_diode_[llength $diodes]]
      $diode setLocation $diode_x $diode_y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes $diode
      lappend nets $net
      puts $channel "  diode [$diode getName] on [$net getName] beside $gate"
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if { $inst ni $diodes && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose

  # The diodes' nets are routed again, and with them the wide nets of the
  # trunk, the H-tree and the taps (clock.tcl): the detailed router, started
  # on a routed database in a session of its own, left three tap nets and the
  # trunk open in R014 when it kept their wires, and routes them whole from
  # their guides when they have none.
  foreach net [$block getNets] {
    if { [regexp $clock_wide_nets [$net getName]] && $net ni $nets } {
      lappend nets $net
    }
  }
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::teeStringBegin
  detailed_route {*}$route_args
  set text [utl::teeStringEnd]
  set violations -1
  foreach line [split $text "\n"] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  set antenna_nets [check_antennas -report_file $report_dir/10_1_antenna.openroad.rpt]
  puts $channel "  round $index: [llength $nets] nets routed again (the diodes' and the 16 wide clock nets), router violations $violations, OpenROAD antenna nets $antenna_nets"
  if { $violations != 0 || $antenna_nets != 0 } {
    close $channel
    error "round $index left $violations router violations and $antenna_nets antenna nets"
  }
  incr rounds
}
puts $channel "strict diodes: [llength $diodes] in $rounds rounds"
close $channel
puts [read [open $report_dir/10_1_antenna.rpt]]

write_db $build_dir/10_1_antenna.odb
