source [file dirname [file normalize [info script]]]/../flow/settings.tcl

set odb_file [expr { [info exists ::env(ODB)] ? [file normalize $::env(ODB)] : "$build_dir/final.odb" }]
set report_file [expr { [info exists ::env(REPORT)] ? [file normalize $::env(REPORT)] : "$report_dir/spare_report.txt" }]
# The later revisions keep the base's islands, and the grade has its own.
set plan_file $root_dir/build/[expr { $design eq "fce_150" ? "fce_150" : "fce" }]/reports/spares.txt
set used_file $report_dir/meco_spares.txt
file delete -force $report_file

set problems {}
proc problem { message } {
  global problems
  lappend problems $message
}

# An input that cannot be read stops the check at once.
proc stop { message } {
  puts "FAIL $message"
  puts "SPARE REPORT FAIL: an input could not be read"
  exit 1
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

# ISLAND CONTENTS
set roles {
  flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
  and2 sg13g2_and2_1 or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1
  diode_0 sg13g2_antennanp diode_1 sg13g2_antennanp
  high_0 sg13g2_tiehi high_1 sg13g2_tiehi low_0 sg13g2_tielo low_1 sg13g2_tielo
}
set tie_roles {high_0 high_1 low_0 low_1}

# Cells that pass a scan bit or a clock on unchanged
set scan_path {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$}
set clock_path {^sg13g2_(buf_[0-9]+|s?lgcp_1)$}
set clock_gate {^sg13g2_s?lgcp_1$}

# ISLAND PLAN
# The island table that the base's spares stage wrote, which gives each
# island's clock.
if { ![file readable $plan_file] } {
  stop "cannot read $plan_file, which the spares stage of the base writes"
}
set channel [open $plan_file]
set lines [split [read $channel] "\n"]
close $channel
if { ![regexp {^island\s+clock\s+x_um\s+y_um\s+cells\s+area_um2$} [lindex $lines 0]] } {
  stop "$plan_file does not begin with the island table's header"
}
set plan {}
foreach line [lrange $lines 1 end] {
  if { [string trim $line] eq "" } {
    break
  }
  if { ![regexp {^(\S+)\s+(core_clk|cfg_clk)\s+[0-9.]+\s+[0-9.]+\s+\d+\s+[0-9.]+$} $line -> island clock] } {
    stop "unparsed line in $plan_file: '$line'"
  }
  dict set plan $island $clock
}
if { [dict size $plan] == 0 } {
  stop "$plan_file lists no island"
}

# CELLS OF THE METAL FIX
set used {}
if { $design eq "fce_meco" } {
  if { ![file readable $used_file] } {
    stop "cannot read $used_file, which the metal-only stage writes"
  }
  set channel [open $used_file]
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if { $name eq "" } {
      continue
    }
    if { ![regexp {^\S+$} $name] || [dict exists $used $name] } {
      stop "unparsed or repeated line in $used_file: '$line'"
    }
    dict set used $name 1
  }
  close $channel
}

# DATABASE
if { ![file readable $odb_file] } {
  stop "cannot read $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

set islands {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if { ![string match ${spare_prefix}* $name] } {
    continue
  }
  if { ![regexp "^(${spare_prefix}\\d+)_(.+)\$" $name -> island role] || ![dict exists $roles $role] } {
    problem "$name is named as a spare but is no cell of an island"
    continue
  }
  dict set islands $island $role $inst
}
foreach name [dict keys $used] {
  if { ![regexp "^(${spare_prefix}\\d+)_(.+)\$" $name -> island role] || ![dict exists $islands $island $role] } {
    stop "$used_file names $name, which is no spare cell of the database"
  }
}
foreach island [dict keys $islands] {
  if { ![dict exists $plan $island] } {
    problem "$island is in the database but not in $plan_file"
  }
}

proc signal_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_of { inst } {
  foreach iterm [signal_pins $inst] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_diode { inst } {
  return [expr { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" }]
}

# Loads of a net besides antenna diodes, as instance/pin or port names
proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_diode [$iterm getInst]] } {
      lappend loads [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend loads [plain [$bterm getName]]
    }
  }
  return $loads
}

# TRACES
# Up from a pin through the cells whose masters match pass, to an input port
# or the first other driver. Returns the end ({port NAME}, {pin INST PIN},
# {open} or {undriven NET}) and the cells passed.
proc trace_up { iterm pass } {
  set passed {}
  set net [$iterm getNet]
  while { 1 } {
    if { $net eq "NULL" } {
      return [list [list open] $passed]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [list port [plain [$bterm getName]]] $passed]
      }
    }
    set drivers {}
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        lappend drivers $pin
      }
    }
    if { [llength $drivers] != 1 } {
      return [list [list undriven [plain [$net getName]]] $passed]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp $pass $master] || [llength $passed] > 64 } {
      return [list [list pin $inst [[$driver getMTerm] getName]] $passed]
    }
    lappend passed $inst
    set input [$inst findITerm [expr { [$inst findITerm CLK] ne "NULL" ? "CLK" : "A" }]]
    set net [$input getNet]
  }
}

# Down from a net through the cells whose masters match pass, to every scan
# data pin, output port and other load. Antenna diodes are left out.
proc trace_down { net pass } {
  set ends {}
  set stack [list $net]
  set seen {}
  while { [llength $stack] } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ends [list port [plain [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [is_diode $inst] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" } {
        lappend ends [list scd $inst]
      } elseif { [regexp $pass [[$inst getMaster] getName]] && [[output_of $inst] getNet] ne "NULL" } {
        lappend stack [[output_of $inst] getNet]
      } else {
        lappend ends [list load "[plain [$inst getName]]/$pin"]
      }
    }
  }
  return $ends
}

proc describe { end } {
  switch -- [lindex $end 0] {
    open { return "an open pin" }
    undriven { return "[lindex $end 1], which has no single driver" }
    port { return "port [lindex $end 1]" }
    pin { return "[plain [[lindex $end 1] getName]]/[lindex $end 2]" }
  }
}

# The clock port that a register's clock pin reaches, and whether a gate is on the way
proc clock_of { inst } {
  global clock_path clock_gate
  lassign [trace_up [$inst findITerm CLK] $clock_path] end passed
  set gated 0
  foreach cell $passed {
    if { [regexp $clock_gate [[$cell getMaster] getName]] } {
      set gated 1
    }
  }
  if { [lindex $end 0] ne "port" } {
    return [list none $gated]
  }
  return [list [lindex $end 1] $gated]
}

# JUDGEMENT
foreach island [lsort -dictionary [dict keys $plan]] {
  set clock [dict get $plan $island]
  if { ![dict exists $islands $island] } {
    problem "$island has no cell left"
    continue
  }
  set cells [dict get $islands $island]

  foreach {role master} $roles {
    if { ![dict exists $cells $role] } {
      problem "${island}_$role is missing"
    } elseif { [[[dict get $cells $role] getMaster] getName] ne $master } {
      problem "${island}_$role is a [[[dict get $cells $role] getMaster] getName], not a $master"
    }
  }

  # Ties and their nets
  set tie_nets {}
  foreach role $tie_roles {
    if { ![dict exists $cells $role] } {
      continue
    }
    set inst [dict get $cells $role]
    set net [[output_of $inst] getNet]
    if { $net eq "NULL" } {
      problem "${island}_$role has an open output"
      continue
    }
    dict set tie_nets [$net getId] [string range $role 0 [expr { [string first _ $role] - 1 }]]
    if { [dict exists $used ${island}_$role] } {
      continue
    }
    if { ![$inst isDoNotTouch] || ![$net isDoNotTouch] } {
      problem "${island}_$role or its net [plain [$net getName]] is not dont_touch"
    }
    foreach load [loads_of $net] {
      if { ![string match ${island}_* $load] } {
        problem "${island}_$role drives $load, outside its island"
      }
    }
  }

  foreach role [dict keys $cells] {
    set inst [dict get $cells $role]
    set name ${island}_$role
    if { [dict exists $used $name] || $role in $tie_roles } {
      continue
    }
    set flop [string match flop_* $role]
    if { !$flop && ![$inst isDoNotTouch] } {
      problem "$name is not dont_touch"
    }

    # Inputs
    foreach iterm [signal_pins $inst] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $flop && $pin in {CLK SCE SCD} } {
        continue
      }
      if { $net eq "NULL" } {
        problem "$name/$pin is open"
      } elseif { ![dict exists $tie_nets [$net getId]] } {
        problem "$name/$pin is on [plain [$net getName]], not on a tie net of $island"
      } elseif { $flop && [dict get $tie_nets [$net getId]] ne [dict get {D low RESET_B high} $pin] } {
        problem "$name/$pin is tied [dict get $tie_nets [$net getId]]"
      }
    }

    # Outputs
    if { !$flop } {
      set output [output_of $inst]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        foreach load [loads_of [$output getNet]] {
          problem "$name drives $load"
        }
      }
      continue
    }

    # Clock, scan enable and the chain around a flop
    lassign [clock_of $inst] port gated
    if { $port ne $clock } {
      problem "$name/CLK is on the tree of $port, not of $clock"
    } elseif { $gated } {
      problem "$name/CLK is on a gated leaf"
    }
    lassign [trace_up [$inst findITerm SCE] $scan_path] end
    if { $end ne [list port scan_en] } {
      problem "$name/SCE comes from [describe $end], not from scan_en"
    }
    lassign [trace_up [$inst findITerm SCD] $scan_path] end
    if { [lindex $end 0] eq "pin" && [[lindex $end 1] findITerm SCD] ne "NULL" && [lindex $end 2] eq "Q" } {
      set before [lindex $end 1]
      if { [lindex [clock_of $before] 0] ne $clock } {
        problem "$name takes scan data from [plain [$before getName]], which is not on $clock"
      }
    } elseif { !([lindex $end 0] eq "port" && [string match {scan_in\[*\]} [lindex $end 1]]) } {
      problem "$name/SCD comes from [describe $end], not from a scan flop or scan_in"
    }
    set q_net [[$inst findITerm Q] getNet]
    set ends [expr { $q_net eq "NULL" ? {} : [trace_down $q_net $scan_path] }]
    if { [llength $ends] != 1 } {
      set names [lmap end $ends { expr { [lindex $end 0] eq "scd" ? "[plain [[lindex $end 1] getName]]/SCD" : [lindex $end 1] } }]
      problem "$name/Q reaches [llength $ends] scan inputs and loads, not one: [join $names {, }]"
    } elseif { [lindex $ends 0 0] eq "scd" } {
      set after [lindex $ends 0 1]
      if { [lindex [clock_of $after] 0] ne $clock } {
        problem "$name gives scan data to [plain [$after getName]], which is not on $clock"
      }
    } elseif { !([lindex $ends 0 0] eq "port" && [string match {scan_out\[*\]} [lindex $ends 0 1]]) } {
      problem "$name/Q drives [lindex $ends 0 1]"
    }
  }
}

# REPORT
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set lines {}
set total_cells 0
set total_area 0.0
set total_used 0
foreach island [lsort -dictionary [dict keys $islands]] {
  set cells [dict get $islands $island]
  set area 0.0
  set x_low 1e30
  set y_low 1e30
  set x_high -1e30
  set y_high -1e30
  set rows {}
  foreach {role expected} $roles {
    if { ![dict exists $cells $role] } {
      continue
    }
    set inst [dict get $cells $role]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $units / $units }]
    set x_low [expr { min($x_low, [$box xMin]) }]
    set y_low [expr { min($y_low, [$box yMin]) }]
    set x_high [expr { max($x_high, [$box xMax]) }]
    set y_high [expr { max($y_high, [$box yMax]) }]
    set state [expr { [dict exists $used ${island}_$role] ? "used" : "spare" }]
    if { $state eq "used" } {
      incr total_used
    }
    set clock_net ""
    if { [string match flop_* $role] && [[$inst findITerm CLK] getNet] ne "NULL" } {
      set clock_net [plain [[[$inst findITerm CLK] getNet] getName]]
    }
    lappend rows [string trimright [format "  %-20s %-22s %9.2f %9.2f  %-5s %s" ${island}_$role [$master getName] \
      [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }] $state $clock_net]]
  }
  set clock [expr { [dict exists $plan $island] ? [dict get $plan $island] : "none" }]
  lappend lines [format "%-10s %-8s at %8.1f %8.1f um  %3d cells %8.1f um2" $island $clock \
    [expr { ($x_low + $x_high) / 2.0 / $units }] [expr { ($y_low + $y_high) / 2.0 / $units }] [dict size $cells] $area]
  lappend lines {*}$rows
  incr total_cells [dict size $cells]
  set total_area [expr { $total_area + $area }]
}

set core_area [expr { double([$core dx]) / $units * [$core dy] / $units }]
set summary [list \
  [format "islands %d" [dict size $islands]] \
  [format "cells %d, %d of them used by the metal fix" $total_cells $total_used] \
  [format "area %.1f um2" $total_area] \
  [format "share of the core %.3f%% (core %.0f um2)" [expr { 100.0 * $total_area / $core_area }] $core_area]]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Spare islands of $design in $odb_file"
puts $channel "Cell, master, lower left corner in um, state, and the clock net of each flop.\n"
puts $channel [join $lines "\n"]
puts $channel ""
puts $channel [join $summary "\n"]
foreach message $problems {
  puts $channel "FAIL $message"
}
puts $channel [expr { [llength $problems] ? "SPARE REPORT FAIL: [llength $problems] problems" : "SPARE REPORT PASS" }]
close $channel

puts [join $summary "\n"]
foreach message $problems {
  puts "FAIL $message"
}
if { [llength $problems] } {
  puts "SPARE REPORT FAIL: [llength $problems] problems, see $report_file"
  exit 1
}
puts "SPARE REPORT PASS, see $report_file"
