# INPUTS
if { ![info exists ::env(NETLIST)] } {
  error "NETLIST must name a Verilog netlist or an odb of fce"
}
set netlist [file normalize $::env(NETLIST)]
if { ![file readable $netlist] } {
  error "cannot read $netlist"
}

set cell_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# LIBRARIES AND NETLIST
read_liberty $cell_ref/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_ref/lib/${master}_slow_1p08V_125C.lib
}

if { [file extension $netlist] == ".odb" } {
  read_db $netlist
} else {
  # OpenROAD builds its database from the netlist, so it needs the LEF masters as well
  if { [llength [info commands read_lef]] } {
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
      read_lef $sram_ref/lef/$master.lef
    }
  }
  read_verilog $netlist
  link_design fce
}

# CELL CLASSES
set macros {}
set flop_count 0
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    error "[get_full_name $cell] is hierarchical, and the check reads flat netlists only"
  }
  set master [get_property $cell ref_name]
  if { ![info exists defined($master)] } {
    set defined($master) [llength [get_lib_cells -quiet */$master]]
  }
  if { !$defined($master) } {
    error "[get_full_name $cell] is a $master, which no Liberty defines"
  }
  if { [lsearch -exact $sram_masters $master] >= 0 } {
    lappend macros $cell
    set kind([get_full_name $cell]) macro
  }
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if { ![info exists kind($name)] } {
    set kind($name) flop
    incr flop_count
  }
}
puts "netlist $netlist: [llength $macros] SRAM macros, $flop_count registers"
if { [llength $macros] == 0 } {
  error "no SRAM macro found"
}

# FAN-IN TRACE
# Walks back from one input pin through combinational cells. A constant pin, an input port,
# a macro output or a register stops the walk. Returns the registers and ports reached, and
# any open pin or undriven net on the way.
proc trace_fanin { start_pin } {
  global kind
  set found {}
  set seen {}
  set stack [list $start_pin]
  while { [llength $stack] } {
    set pin [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [sta::pin_sim_logic_value $pin] in {0 1} } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      lappend found "open:[get_full_name $pin]"
      continue
    }
    set net_name [get_full_name $net]
    if { [dict exists $seen $net_name] } {
      continue
    }
    dict set seen $net_name 1
    set drivers [get_pins -quiet -of_objects $net -filter "direction != input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if { [llength $drivers] == 0 && [llength $ports] == 0 } {
      lappend found "undriven:$net_name"
      continue
    }
    foreach port $ports {
      lappend found "port:[get_full_name $port]"
    }
    foreach driver $drivers {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if { ![info exists kind($cell_name)] } {
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          lappend stack $input
        }
      } elseif { $kind($cell_name) == "flop" } {
        lappend found $cell_name
      }
    }
  }
  return [lsort -unique $found]
}

# Names the asynchronous set or reset pins of a register that are not held inactive
proc async_offence { cell_name } {
  set live {}
  foreach pin [get_pins -quiet [list $cell_name/RESET_B $cell_name/SET_B]] {
    if { [sta::pin_sim_logic_value $pin] != 1 } {
      lappend live [get_property $pin lib_pin_name]
    }
  }
  return $live
}

# SRAM PINS AND THEIR REGISTERS
set pin_pattern {^(A_MEN|A_WEN|A_REN|A_ADDR\[[0-9]+\]|A_DIN\[[0-9]+\]|A_BM\[[0-9]+\])$}
set offenders {}
set pin_flops {}

foreach macro $macros {
  set tied 0
  set pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    lappend pins [list [get_full_name $pin] $pin]
  }
  foreach entry [lsort -dictionary -index 0 $pins] {
    lassign $entry name pin
    if { ![regexp $pin_pattern [get_property $pin lib_pin_name]] } {
      continue
    }
    if { [sta::pin_sim_logic_value $pin] in {0 1} } {
      incr tied
      continue
    }
    set sources [trace_fanin $pin]
    puts "$name <- [join $sources { }]"
    foreach source $sources {
      switch -glob -- $source {
        port:* {}
        open:* - undriven:* { lappend offenders "$name reaches $source" }
        default { lappend pin_flops $source }
      }
    }
  }
  puts "[get_full_name $macro] has $tied pins tied to constants"
}

set pin_flops [lsort -unique $pin_flops]
puts "[llength $pin_flops] registers drive SRAM pins"
if { [llength $pin_flops] == 0 } {
  error "no register drives an SRAM pin"
}

foreach flop $pin_flops {
  set live [async_offence $flop]
  if { [llength $live] } {
    lappend offenders "$flop drives an SRAM pin and has [join $live {, }] connected"
  }
}

# REGISTERS FEEDING THE PIN REGISTERS
set feed_flops {}
foreach flop $pin_flops {
  set data_pins [get_pins -quiet [list $flop/D $flop/SCD]]
  if { [llength $data_pins] == 0 } {
    error "$flop has neither a D nor an SCD pin"
  }
  set sources {}
  foreach pin $data_pins {
    lappend sources {*}[trace_fanin $pin]
  }
  set sources [lsort -unique $sources]
  puts "$flop fan-in: [join $sources { }]"
  foreach source $sources {
    switch -glob -- $source {
      port:* {}
      open:* - undriven:* { lappend offenders "$flop data input reaches $source" }
      default {
        lappend feed_flops $source
        set live [async_offence $source]
        if { [llength $live] } {
          lappend offenders "$source feeds $flop and has [join $live {, }] connected"
        }
      }
    }
  }
}

# RESULT
puts "checked [llength $pin_flops] pin registers and [llength [lsort -unique $feed_flops]] registers in their fan-in"
foreach offender $offenders {
  puts "OFFENDER $offender"
}
if { [llength $offenders] } {
  puts "FAIL [llength $offenders] offenders"
  exit 1
}
puts "PASS"
