source [file dirname [file normalize [info script]]]/../flow/settings.tcl

set odb_file [expr { [info exists ::env(ODB)] ? [file normalize $::env(ODB)] : "$build_dir/final.odb" }]
set out_file [file normalize $::env(OUT)]
set bad [expr { [info exists ::env(BAD)] && $::env(BAD) }]
set reset_register {u_regs.latency_last[0]_reg} ;# any u_regs register on the asynchronous core reset
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc plain { name } {
  return [string map {\\ ""} $name]
}

# The metal-only revision's own spare flops keep the reset it gave them.
set used {}
if { $design eq "fce_meco" } {
  set used_file $report_dir/meco_spares.txt
  if { ![file readable $used_file] } {
    error "cannot read $used_file, which the metal-only stage writes"
  }
  foreach line [split [read [open $used_file]] "\n"] {
    if { [string trim $line] ne "" } {
      dict set used [string trim $line] 1
    }
  }
}

if { ![file readable $odb_file] } {
  error "cannot read $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

# CORE RESET
set register NULL
set flops {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if { $name eq $reset_register } {
    set register $inst
  }
  if { [string match ${spare_prefix}* $name] && [$inst findITerm RESET_B] ne "NULL" && ![dict exists $used $name] } {
    lappend flops $inst
  }
}
if { $register eq "NULL" } {
  error "no register $reset_register"
}
set reset [[$register findITerm RESET_B] getNet]
if { $reset eq "NULL" || [$reset getFirstOutput] eq "NULL"
     || [[[[$reset getFirstOutput] getInst] getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]] } {
  error "$reset_register has no live reset"
}
if { [llength $flops] == 0 } {
  error "no spare flop found"
}

# Tie nets are dont_touch, which odb enforces on disconnection too.
foreach inst $flops {
  set iterm [$inst findITerm RESET_B]
  if { [$iterm getNet] ne "NULL" } {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $reset
}
puts "[llength $flops] spare flops now on [plain [$reset getName]], the reset of $reset_register"

# BAD COPY
# The first spare flop drives the scan data pin of a register that drives an
# SRAM pin, found through logic from the first SRAM input with a register
# behind it.
if { $bad } {
  set sram_pins {^(A_MEN|A_WEN|A_REN|A_ADDR\[[0-9]+\]|A_DIN\[[0-9]+\]|A_BM\[[0-9]+\])$}
  set target NULL
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || $target ne "NULL" } {
      continue
    }
    foreach pin [$inst getITerms] {
      if { ![$pin isInputSignal] || ![regexp $sram_pins [[$pin getMTerm] getName]] } {
        continue
      }
      set stack [list [$pin getNet]]
      set seen {}
      while { [llength $stack] && $target eq "NULL" } {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if { $net eq "NULL" || [dict exists $seen [$net getId]] } {
          continue
        }
        dict set seen [$net getId] 1
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          continue
        }
        set cell [$driver getInst]
        if { [$cell findITerm SCD] ne "NULL" } {
          set target $cell
        } elseif { ![[$cell getMaster] isBlock] && [$cell findITerm CLK] eq "NULL" } {
          foreach input [$cell getITerms] {
            if { [$input isInputSignal] } {
              lappend stack [$input getNet]
            }
          }
        }
      }
      if { $target ne "NULL" } {
        break
      }
    }
  }
  if { $target eq "NULL" } {
    error "no scan register found behind an SRAM pin"
  }
  set spare [lindex $flops 0]
  set scan_data [$target findITerm SCD]
  $scan_data disconnect
  $scan_data connect [[$spare findITerm Q] getNet]
  puts "BAD: [plain [$target getName]]/SCD moved onto the Q of [plain [$spare getName]]"
}

file mkdir [file dirname $out_file]
write_verilog -remove_cells $fill_cells $out_file
