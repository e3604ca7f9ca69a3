source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/clock.tcl

set base_dir $root_dir/build/fce
set patch_dir $root_dir/eco/fce_meco
file mkdir $report_dir
foreach stale [glob -nocomplain $report_dir/meco_* $build_dir/meco_*] {
  file delete -force $stale
}
set started [clock seconds]

proc log { message } {
  global started
  puts "\[meco [format %5d [expr { [clock seconds] - $started }]] s\] $message"
  flush stdout
}

proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

# SPARE LIBERTY
# ABC maps onto the logic masters that every island holds, read from a copy
# of the kit's slow Liberty that keeps those cells alone.
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1
  sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
set spare_lib $build_dir/meco_spares.lib
set source [open $synth_lib]
set target [open $spare_lib w]
set depth 0
set keep 1
set kept {}
while { [gets $source line] >= 0 } {
  if { $depth == 1 && [regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell] } {
    set keep [expr { $cell in $spare_masters }]
    if { $keep } {
      lappend kept $cell
    }
  }
  if { $keep } {
    puts $target $line
  }
  incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
  if { !$keep && $depth == 1 } {
    set keep 1
  }
}
close $source
close $target
if { [lsort $kept] ne [lsort $spare_masters] } {
  error "the spare Liberty holds [lsort $kept], not [lsort $spare_masters]"
}

# MAPPING
# ABC's default script segfaults in &nf on a library without a buffer, so
# the patch is mapped with the classic mapper.
set mapped $build_dir/meco_patch.json
set script $build_dir/meco_map.ys
set channel [open $script w]
puts $channel "read_liberty -lib $spare_lib"
puts $channel "read_verilog -sv $patch_dir/patch.v"
puts $channel "synth -top fce_meco_patch -flatten"
puts $channel "abc -liberty $spare_lib -script +strash;dch;map;topo"
puts $channel "opt_clean -purge"
puts $channel "tee -o $report_dir/meco_map.stat stat"
puts $channel "write_json $mapped"
close $channel
exec env TMPDIR=/tmp yosys -q -l $build_dir/meco_map.log -s $script >@ stdout 2>@ stderr

set module [dict get [json::json2dict [read [open $mapped]]] modules fce_meco_patch]
set port_bits {}
dict for {port entry} [dict get $module ports] {
  set bits [dict get $entry bits]
  set index 0
  foreach bit $bits {
    set name [expr { [llength $bits] == 1 ? $port : "$port\[$index\]" }]
    if { ![string is integer $bit] } {
      error "patch port $name is the constant $bit after mapping"
    }
    dict set port_bits $name [list [dict get $entry direction] $bit]
    set bit_port($bit) $name
    incr index
  }
}

# Each gate is named after its output, a port or n and the bit number.
set gates {}
dict for {name cell} [dict get $module cells] {
  set master [dict get $cell type]
  if { $master ni $spare_masters } {
    error "the mapped patch needs $master ($name), which the islands do not hold"
  }
  set gate ""
  dict for {pin bits} [dict get $cell connections] {
    if { [dict get $cell port_directions $pin] eq "output" } {
      set bit [lindex $bits 0]
      set gate [expr { [info exists bit_port($bit)] ? $bit_port($bit) : "n$bit" }]
    }
  }
  if { $gate eq "" } {
    error "cell $name ($master) of the mapped patch has no output"
  }
  set gate_master($gate) $master
  set gate_inputs($gate) {}
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if { ![string is integer $bit] } {
      error "gate $gate ($master) has the constant $bit on $pin"
    }
    if { [dict get $cell port_directions $pin] eq "output" } {
      set gate_output($gate) [list $pin $bit]
      set bit_driver($bit) $gate
    } else {
      lappend gate_inputs($gate) [list $pin $bit]
    }
  }
  lappend gates $gate
}
dict for {name entry} $port_bits {
  lassign $entry direction bit
  if { $direction eq "output" && ![info exists bit_driver($bit)] } {
    error "patch output $name is not driven by a gate after mapping"
  }
}
foreach gate $gates {
  foreach input $gate_inputs($gate) {
    set bit [lindex $input 1]
    if { ![info exists bit_driver($bit)] && !([info exists bit_port($bit)]
                                              && [lindex [dict get $port_bits $bit_port($bit)] 0] eq "input") } {
      error "input [lindex $input 0] of gate $gate has no driver"
    }
  }
}

# Gates in topological order
set order {}
proc visit { gate trail } {
  global order gate_inputs bit_driver
  if { $gate in $order } {
    return
  }
  if { $gate in $trail } {
    error "the mapped patch has a loop through gate $gate"
  }
  foreach input $gate_inputs($gate) {
    set bit [lindex $input 1]
    if { [info exists bit_driver($bit)] } {
      visit $bit_driver($bit) [concat $trail $gate]
    }
  }
  lappend order $gate
}
foreach gate [lsort -dictionary $gates] {
  visit $gate {}
}
set counts {}
foreach gate $gates {
  dict incr counts $gate_master($gate)
}
log "mapped: [llength $gates] gates ([join [lmap {master count} $counts { string cat "$count $master" }] {, }])"

# PORT BINDINGS
set bindings {}
set reset_pin ""
foreach line [split [read [open $patch_dir/ports.txt]] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string match #* $line] || [string match "port *" $line] } {
    continue
  }
  if { [llength $line] != 3 } {
    error "ports.txt: unparsed line: $line"
  }
  lassign $line port kind pin
  if { $kind eq "reset" } {
    set reset_pin $pin
    continue
  }
  if { ![dict exists $port_bits $port] } {
    error "ports.txt binds $port, which fce_meco_patch does not have"
  }
  if { [dict exists $bindings $port] } {
    error "ports.txt binds $port twice"
  }
  set direction [lindex [dict get $port_bits $port] 0]
  set key [expr { $kind eq "flop" ? "flop-$pin" : $kind }]
  set kinds {signal input old input new output flop-Q input flop-D output}
  if { ![dict exists $kinds $key] } {
    error "ports.txt: $port has the unknown binding $kind $pin"
  }
  set wanted [dict get $kinds $key]
  if { $direction ne $wanted } {
    error "ports.txt: $port is an $direction of the patch, but $kind $pin is an $wanted"
  }
  dict set bindings $port [list $kind $pin]
}
foreach port [dict keys $port_bits] {
  if { ![dict exists $bindings $port] } {
    error "ports.txt does not bind $port"
  }
}
if { $reset_pin eq "" } {
  error "ports.txt names no reset pin"
}

# BASE
# Libraries and constraints are read only once the routed change is read
# back, since the timer crashes on a block that was destroyed under it.
read_db $base_dir/final.odb
set block [ord::get_db_block]
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set base_dont_touch {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    dict lappend base_dont_touch insts [$inst getName]
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    dict lappend base_dont_touch nets [$net getName]
  }
}
log "base: [dict size $base_cells] cells, [llength [dict get $base_dont_touch insts]] of them dont_touch"

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

proc mean { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

proc find_pin { path } {
  global block
  if { ![regexp {^(.+)/([^/]+)$} $path -> inst_name pin] } {
    error "$path names no instance and pin"
  }
  set inst [$block findInst [db_name $inst_name]]
  if { $inst eq "NULL" } {
    error "the base has no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

# Loads as Liberty's fanout limit counts them, antenna diodes left out
proc fanout { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      incr count
    }
  }
  return $count
}

# A net and every net that buffers copy it onto
proc copies { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      set output [[$iterm getInst] findITerm X]
      if { [$output getNet] ne "NULL" } {
        lappend nets {*}[copies [$output getNet]]
      }
    }
  }
  return $nets
}

proc wire_layers { net } {
  set layers {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
    set layer [[$decoder getLayer] getName]
    if { $layer ni $layers } {
      lappend layers $layer
    }
  }
  return $layers
}

# Every net that the change reroutes must lie below Metal5, which is held.
set held_layers {Metal5 TopMetal1 TopMetal2}
proc below_held { net } {
  global held_layers
  foreach layer [wire_layers $net] {
    if { $layer in $held_layers } {
      return 0
    }
  }
  return 1
}

proc clock_port { net } {
  for { set level 0 } { $level < 64 } { incr level } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SPARE CELLS
# A spare is free while every input, the flops' data and reset, and each
# diode stay on its island's ties and its outputs are open.
set avoided [expr { [info exists ::env(MECO_AVOID)] ? $::env(MECO_AVOID) : "" }]
set spares {}
foreach inst [$block getInsts] {
  if { ![regexp "^${spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> island role] || [regexp {^(high|low)_} $role]
       || [$inst getName] in $avoided } {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] in {POWER GROUND} || [$iterm getMTerm] eq "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { [string match flop_* $role] && $pin ni {D RESET_B} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" && [llength [$net getITerms]] > 1 } {
        set free 0
      }
    } elseif { $net eq "NULL" || ![regexp "^${spare_prefix}${island}_tie_(high|low)_\\d+\$" [$net getName]] } {
      set free 0
    }
  }
  if { !$free } {
    continue
  }
  set clock ""
  if { [string match flop_* $role] } {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
  }
  dict set spares [$inst getName] [list [[$inst getMaster] getName] $island $role [centre $inst] $clock]
}
log "free spares: [dict size $spares][expr { [llength $avoided] ? ", leaving out [join $avoided { }]" : "" }]"

proc nearest_spare { master point { clock "" } } {
  global spares used
  set best ""
  foreach {name entry} $spares {
    lassign $entry spare_master island role where spare_clock
    if { $spare_master ne $master || [dict exists $used $name] || ($clock ne "" && $spare_clock ne $clock) } {
      continue
    }
    set gap [distance $where $point]
    if { $best eq "" || $gap < $best_gap } {
      set best $name
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    error "no free spare $master[expr { $clock eq "" ? "" : " on $clock" }] is left"
  }
  return $best
}

# PATCH PORTS ON THE BASE
# A port's point is where its value comes from or goes to, for the choice
# of spares.
set points {}
foreach {port binding} $bindings {
  lassign $binding kind pin
  if { $kind eq "flop" } {
    set flop_port($pin) $port
    continue
  }
  set iterm [find_pin $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    error "$port: $pin is on no net"
  }
  if { $kind eq "signal" } {
    if { ![$iterm isOutputSignal] } {
      error "signal $port: $pin is not an output"
    }
    set candidates($port) [copies $net]
    set candidate_names($port) [lmap candidate $candidates($port) { $candidate getName }]
    dict set points $port [centre [$iterm getInst]]
  } elseif { $kind eq "old" } {
    if { [$net getFirstOutput] eq "NULL" } {
      error "old $port: the net of $pin has no driver"
    }
    set old_net($port) $net
    set old_name($port) [$net getName]
    set old_pins($pin) $port
    dict set points $port [centre [[$net getFirstOutput] getInst]]
  } else {
    set new_pins($pin) $port
    dict set points $port [centre [$iterm getInst]]
  }
}
if { [lsort [array names old_pins]] ne [lsort [array names new_pins]] } {
  error "ports.txt: old pins [lsort [array names old_pins]] and new pins [lsort [array names new_pins]] differ"
}
foreach pin {Q D} {
  if { ![info exists flop_port($pin)] } {
    error "ports.txt binds no port to the flop's $pin"
  }
}
set reset_net [[find_pin $reset_pin] getNet]
if { $reset_net eq "NULL" } {
  error "reset pin $reset_pin is on no net"
}
set reset_names [lmap net [copies $reset_net] { $net getName }]

# FLOP
# The register goes on the free core_clk spare flop nearest the registers
# that its next state reads.
proc cone_ports { bit } {
  global bit_driver bit_port gate_inputs
  if { ![info exists bit_driver($bit)] } {
    return [list $bit_port($bit)]
  }
  set ports {}
  foreach input $gate_inputs($bit_driver($bit)) {
    foreach port [cone_ports [lindex $input 1]] {
      if { $port ni $ports } {
        lappend ports $port
      }
    }
  }
  return $ports
}
set used {}
set read_points {}
foreach port [cone_ports [lindex [dict get $port_bits $flop_port(D)] 1]] {
  if { [dict exists $points $port] } {
    lappend read_points [dict get $points $port]
  }
}
set flop [nearest_spare sg13g2_sdfrbpq_1 [mean $read_points] core_clk]
dict set used $flop "register late"
set flop_inst [$block findInst $flop]
foreach pin {Q D} {
  dict set points $flop_port($pin) [centre $flop_inst]
}
set flop_q_net [[$flop_inst findITerm Q] getNet]
if { $flop_q_net eq "NULL" } {
  error "spare flop $flop has no Q net"
}

# GATES
# Each gate takes the free spare of its master nearest the centre of what
# it connects, in topological order, with the gates not yet placed at their
# relaxed positions.
foreach gate $gates {
  set fixed($gate) {}
  set links($gate) {}
}
foreach gate $gates {
  foreach input $gate_inputs($gate) {
    set bit [lindex $input 1]
    if { [info exists bit_driver($bit)] } {
      lappend links($gate) $bit_driver($bit)
      lappend links($bit_driver($bit)) $gate
    } else {
      lappend fixed($gate) [dict get $points $bit_port($bit)]
    }
  }
  set bit [lindex $gate_output($gate) 1]
  if { [info exists bit_port($bit)] } {
    lappend fixed($gate) [dict get $points $bit_port($bit)]
  }
}
set everything [mean [dict values $points]]
foreach gate $gates {
  set where($gate) [expr { [llength $fixed($gate)] ? [mean $fixed($gate)] : $everything }]
}
for { set iteration 0 } { $iteration < 40 } { incr iteration } {
  foreach gate $gates {
    set targets $fixed($gate)
    foreach other $links($gate) {
      lappend targets $where($other)
    }
    set where($gate) [mean $targets]
  }
}
foreach gate $order {
  set targets $fixed($gate)
  foreach other $links($gate) {
    lappend targets [expr { [info exists spare_of($other)] ? [lindex [dict get $spares $spare_of($other)] 3] : $where($other) }]
  }
  set spare_of($gate) [nearest_spare $gate_master($gate) [mean $targets]]
  dict set used $spare_of($gate) "gate $gate"
}

# REWIRING
# Every pin moved puts its old and its new net on the list of nets that the
# next round routes, with the pins that each gains.
set changed {}
set pending {}
set left_tie {}
proc move { iterm net } {
  global changed pending left_tie spare_prefix
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set changed [$old getName] 1
    dict set pending [$old getName] lost 1
    if { [regexp "^${spare_prefix}\\d+_tie_(high|low)_\\d+\$" [$old getName]] } {
      dict lappend left_tie [$old getName] [[$iterm getInst] getName]
    }
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] 1
  dict update pending [$net getName] entry {
    dict lappend entry pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}

proc new_net { name } {
  global block
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The nearest net with room that carries a signal's value
proc signal_net { port inst } {
  global candidates max_fanout
  set point [centre $inst]
  set best ""
  foreach net $candidates($port) {
    if { [fanout $net] >= $max_fanout } {
      continue
    }
    foreach iterm [$net getITerms] {
      set gap [distance [centre [$iterm getInst]] $point]
      if { $best eq "" || $gap < $best_gap } {
        set best $net
        set best_gap $gap
      }
    }
  }
  if { $best eq "" } {
    error "no net that carries $port has room for another load"
  }
  return $best
}

set max_fanout 8
proc patch_net { bit inst } {
  global bit_driver bit_port bindings old_net flop_q_net
  if { [info exists bit_driver($bit)] } {
    set port [expr { [info exists bit_port($bit)] ? $bit_port($bit) : "n$bit" }]
    return [new_net meco_[db_name $port]]
  }
  set port $bit_port($bit)
  switch [lindex [dict get $bindings $port] 0] {
    signal {
      return [signal_net $port $inst]
    }
    old {
      return $old_net($port)
    }
    flop {
      return $flop_q_net
    }
  }
}

# Ties of the islands are dont_touch in the base, and odb refuses to take a
# pin off a dont_touch net.
set tie_nets [lmap net [$block getNets] {
  if { ![regexp "^${spare_prefix}\\d+_tie_(high|low)_\\d+\$" [$net getName]] } continue
  set net
}]
foreach net $tie_nets {
  $net setDoNotTouch 0
}
foreach spare [dict keys $used] {
  [$block findInst $spare] setDoNotTouch 0
}

foreach gate $order {
  set inst [$block findInst $spare_of($gate)]
  foreach input $gate_inputs($gate) {
    lassign $input pin bit
    move [$inst findITerm $pin] [patch_net $bit $inst]
  }
  lassign $gate_output($gate) pin bit
  move [$inst findITerm $pin] [patch_net $bit $inst]
}
foreach pin [array names new_pins] {
  set bit [lindex [dict get $port_bits $new_pins($pin)] 1]
  move [find_pin $pin] [patch_net $bit [[find_pin $pin] getInst]]
}
move [$flop_inst findITerm D] [patch_net [lindex [dict get $port_bits $flop_port(D)] 1] $flop_inst]
set reset_choice ""
foreach net [copies $reset_net] {
  if { [fanout $net] < $max_fanout
       && ($reset_choice eq "" || [distance [centre [[$net getFirstOutput] getInst]] [centre $flop_inst]]
           < [distance [centre [[$reset_choice getFirstOutput] getInst]] [centre $flop_inst]]) } {
    set reset_choice $net
  }
}
if { $reset_choice eq "" } {
  error "no copy of the reset at $reset_pin has room for the flop"
}
move [$flop_inst findITerm RESET_B] $reset_choice
log "rewired: flop $flop, [llength $gates] gates, reset from [$reset_choice getName]"

# HOLD DELAYS
# When a new path misses hold, the stage runs again with the missed pins in
# MECO_HOLD_PINS, and each gets an island's delay cell in front of it.
set delays 0
if { [info exists ::env(MECO_HOLD_PINS)] } {
  foreach pin $::env(MECO_HOLD_PINS) {
    set iterm [find_pin $pin]
    set spare [nearest_spare sg13g2_dlygate4sd3_1 [centre [$iterm getInst]]]
    dict set used $spare "hold delay before $pin"
    set inst [$block findInst $spare]
    $inst setDoNotTouch 0
    set net [new_net meco_hold_[incr delays]]
    move [$inst findITerm A] [$iterm getNet]
    move [$inst findITerm X] $net
    move $iterm $net
  }
  log "hold delays: $delays"
}

foreach net $tie_nets {
  $net setDoNotTouch 1
}

# CHECKS BEFORE ROUTING
proc check_cells { } {
  global block base_cells
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $base_cells $name] } {
      error "cell $name was added"
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if { $now ne [dict get $base_cells $name] } {
      error "cell $name is $now, against [dict get $base_cells $name] in the base"
    }
    incr count
  }
  if { $count != [dict size $base_cells] } {
    error "[expr { [dict size $base_cells] - $count }] cells of the base were removed"
  }
}

proc check_changed_nets { } {
  global block changed clock_wide_nets max_fanout
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "changed net $name is missing"
    }
    if { [regexp $clock_wide_nets $name] || [$net getSigType] ne "SIGNAL" } {
      error "the change would reroute [$net getSigType] net $name"
    }
    if { [fanout $net] > $max_fanout } {
      error "changed net $name has a fanout of [fanout $net], over $max_fanout"
    }
  }
}

check_cells
check_changed_nets

# HELD ROUTING
# The router runs in a scratch session that starts from the DEF, since one
# started from the database crashes. There every net but the ones to route
# becomes special wiring, so no held wire can move, and flow/meco_session.py splices
# the routed nets into the patched DEF, which is read back as the design.
# A net with wires on Metal5 or above keeps them all, since those layers
# are held, and gains its new pins by a branch. Every other changed net is
# routed whole.
proc route_round { round } {
  global block build_dir report_dir flow_dir threads pending extended used
  set lines {}
  dict for {name entry} $pending {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" && ![below_held $net] } {
      if { [dict exists $entry lost] } {
        error "net $name loses a pin, but its wires on Metal5 and above cannot be routed again"
      }
      lappend lines "extend $name [dict get $entry pins]"
      dict set extended $name 1
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend lines "route $name"
  }
  set pending {}
  write_def $build_dir/meco_patched.def
  set channel [open $build_dir/meco_nets.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  set drc $report_dir/meco_route$round.drc.rpt
  if { [catch { exec env MECO_STEP=route MECO_DEF_IN=$build_dir/meco_patched.def MECO_NETS=$build_dir/meco_nets.txt \
                  MECO_DEF_OUT=$build_dir/meco_spliced.def MECO_REPORT=$report_dir/meco_route$round \
                  openroad -python -exit -threads $threads $flow_dir/meco_session.py >@ stdout 2>@ stderr } message] } {
    blocked_spares $drc
    error "routing round $round failed: $message"
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
  read_def $build_dir/meco_spliced.def
  set block [ord::get_db_block]
  file delete $build_dir/meco_patched.def $build_dir/meco_spliced.def $build_dir/meco_nets.txt
}

# BLOCKED SPARES
# Held wires over a spare's pins, or over the pin of the tie that it left,
# can leave the router no way in. The spares within 2 um of a marker of a
# failed route, and those that left a tie named in one, are left out, and
# the stage runs again without them, up to six times.
proc blocked_spares { drc } {
  global block used flow_dir threads left_tie
  if { ![file exists $drc] } {
    return
  }
  set margin [dbu 2]
  set blocked {}
  set text [read [open $drc]]
  foreach {- nets} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach source $nets {
      regsub {^net:} $source "" tie
      if { [dict exists $left_tie $tie] } {
        foreach spare [dict get $left_tie $tie] {
          if { $spare ni $blocked } {
            lappend blocked $spare
          }
        }
      }
    }
  }
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    foreach spare [dict keys $used] {
      set box [[$block findInst $spare] getBBox]
      if { [dbu $x1] <= [$box xMax] + $margin && [dbu $x2] >= [$box xMin] - $margin
           && [dbu $y1] <= [$box yMax] + $margin && [dbu $y2] >= [$box yMin] - $margin && $spare ni $blocked } {
        lappend blocked $spare
      }
    }
  }
  set runs [expr { [info exists ::env(MECO_RUNS)] ? $::env(MECO_RUNS) : 0 }]
  if { ![llength $blocked] || $runs >= 6 } {
    return
  }
  set avoided [expr { [info exists ::env(MECO_AVOID)] ? $::env(MECO_AVOID) : "" }]
  log "the router cannot reach [join $blocked { }]: the stage runs again without them"
  exec env MECO_AVOID=[concat $avoided $blocked] MECO_RUNS=[incr runs] openroad -exit -no_init -threads $threads \
    $flow_dir/meco.tcl >@ stdout 2>@ stderr
  exit
}

proc restore_dont_touch { } {
  global block base_dont_touch used
  foreach name [dict get $base_dont_touch insts] {
    if { ![dict exists $used $name] } {
      [$block findInst $name] setDoNotTouch 1
    }
  }
  foreach name [dict get $base_dont_touch nets] {
    [$block findNet $name] setDoNotTouch 1
  }
}

set extended {}
route_round 1
restore_dont_touch
log "routed [dict size $changed] nets, [dict size $extended] of them by a branch"

# ANTENNAS
# A changed net that breaks the antenna rules takes the nearest free diode
# of an island, moved off its tie, and is routed again with that tie.
set diodes 0
for { set round 2 } { 1 } { incr round } {
  set violating [lmap name [dict keys $changed] {
    if { [check_antennas -net $name] == 0 } continue
    set name
  }]
  if { ![llength $violating] } {
    break
  }
  if { $round > 3 } {
    error "antenna violations remain on [join $violating { }] after two rounds of diodes"
  }
  foreach name $violating {
    set net [$block findNet $name]
    set sinks [lmap iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      centre [$iterm getInst]
    }]
    set spare [nearest_spare sg13g2_antennanp [mean $sinks]]
    dict set used $spare "antenna diode on [plain $name]"
    set diode [$block findInst $spare]
    set tie [[$diode findITerm A] getNet]
    $diode setDoNotTouch 0
    $tie setDoNotTouch 0
    move [$diode findITerm A] $net
    $tie setDoNotTouch 1
    incr diodes
    log "diode $spare on [plain $name]"
  }
  route_round $round
  restore_dont_touch
}
set antenna_nets [check_antennas -report_file $report_dir/meco_antenna.rpt]
if { $antenna_nets != 0 } {
  error "check_antennas finds $antenna_nets violating nets, see meco_antenna.rpt"
}
log "antennas: no violation, $diodes diodes added from the islands"

# CHECKS AFTER ROUTING
check_cells
check_changed_nets
log "cells: [dict size $base_cells], none added, removed, moved or resized"

# The used spares must be wired as the mapped patch, read back from the
# routed design. A hold delay in front of a pin is looked through.
proc pin_net { inst pin } {
  global block
  set net [[[$block findInst $inst] findITerm $pin] getNet]
  return [expr { $net eq "NULL" ? "" : [$net getName] }]
}

proc through_delay { net } {
  global block used
  if { $net eq "" || [[$block findNet $net] getFirstOutput] eq "NULL" } {
    return $net
  }
  set name [[[[$block findNet $net] getFirstOutput] getInst] getName]
  if { [dict exists $used $name] && [string match "hold delay*" [dict get $used $name]] } {
    return [pin_net $name A]
  }
  return $net
}

proc expected_net { bit } {
  global bit_driver bit_port bindings spare_of gate_output old_name flop
  if { [info exists bit_driver($bit)] } {
    return [list [pin_net $spare_of($bit_driver($bit)) [lindex $gate_output($bit_driver($bit)) 0]]]
  }
  set port $bit_port($bit)
  switch [lindex [dict get $bindings $port] 0] {
    signal {
      global candidate_names
      return $candidate_names($port)
    }
    old {
      return [list $old_name($port)]
    }
    flop {
      return [list [pin_net $flop Q]]
    }
  }
}

set wrong {}
foreach gate $gates {
  foreach input $gate_inputs($gate) {
    lassign $input pin bit
    if { [pin_net $spare_of($gate) $pin] ni [expected_net $bit] } {
      lappend wrong "$spare_of($gate)/$pin"
    }
  }
}
foreach pin [array names new_pins] {
  regexp {^(.+)/([^/]+)$} $pin -> inst_name terminal
  if { [through_delay [pin_net [db_name $inst_name] $terminal]] ni
       [expected_net [lindex [dict get $port_bits $new_pins($pin)] 1]] } {
    lappend wrong $pin
  }
}
if { [through_delay [pin_net $flop D]] ni [expected_net [lindex [dict get $port_bits $flop_port(D)] 1]] } {
  lappend wrong $flop/D
}
if { [pin_net $flop RESET_B] ni $reset_names } {
  lappend wrong $flop/RESET_B
}
if { [llength $wrong] } {
  error "read back from the routed design, these pins are not wired as the patch: [join $wrong { }]"
}
log "connections: the [llength $gates] gates, the flop and the new pins are wired as the mapped patch"

# OUTPUTS
# The database is written from the final DEF in a session of its own. In
# this session the masters keep the base's pin access points, which point
# into the block that was destroyed, and the detailed router's checker in
# sign-off stopped on them (signal 11 in dbMPin::getPinAccess, run R019).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_def $build_dir/final.def
set script $build_dir/meco_database.tcl
set channel [open $script w]
foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
  puts $channel "read_lef $lef"
}
puts $channel "read_def $build_dir/final.def"
puts $channel "set block \[ord::get_db_block\]"

# DEF carries no dont_touch, so the unused spares, their ties and the tie
# nets get it again as in the base.
foreach name [dict get $base_dont_touch insts] {
  if { ![dict exists $used $name] } {
    puts $channel "\[\$block findInst [list $name]\] setDoNotTouch 1"
  }
}
foreach name [dict get $base_dont_touch nets] {
  puts $channel "\[\$block findNet [list $name]\] setDoNotTouch 1"
}
puts $channel "write_db $build_dir/final.odb"
close $channel
exec openroad -exit -no_init -threads $threads $script >@ stdout 2>@ stderr
file delete $script
file copy -force $base_dir/reports/scan_chains.txt $report_dir/scan_chains.txt

# HELD WIRES
# Every net but the changed ones, the special nets, the cells and the pins
# must read exactly as in the base's DEF.
set channel [open $build_dir/meco_nets.txt w]
foreach name [dict keys $changed] {
  puts $channel [expr { [dict exists $extended $name] ? "extend $name -" : "route $name" }]
}
close $channel
exec env MECO_STEP=compare MECO_BASE_DEF=$base_dir/final.def MECO_DEF_IN=$build_dir/final.def \
  MECO_NETS=$build_dir/meco_nets.txt MECO_REPORT=$report_dir/meco_rerouted.txt \
  openroad -python -exit -threads $threads $flow_dir/meco_session.py >@ stdout 2>@ stderr

# TIMING
# The timer runs in a session of its own on the written database, since it
# crashes in a session whose block was destroyed and read again. It writes
# the netlist, the parasitics and the reports as the final stage does, and
# the new paths, which run through a used spare's output or start at the
# flop.
set channel [open $build_dir/meco_nets.txt w]
foreach spare [dict keys $used] {
  foreach iterm [[$block findInst $spare] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      puts $channel $spare/[[$iterm getMTerm] getName]
    }
  }
}
close $channel
exec env MECO_STEP=timing MECO_ODB=$build_dir/final.odb MECO_DEF_IN=$build_dir/final.def MECO_NETS=$build_dir/meco_nets.txt MECO_FLOP=$flop \
  MECO_REPORT=$report_dir/meco_paths openroad -python -exit -threads $threads $flow_dir/meco_session.py \
  >@ stdout 2>@ stderr
set new_paths {}
set hold_misses {}
foreach line [split [string trim [read [open $report_dir/meco_paths.txt]]] "\n"] {
  lassign $line corner check ends worst end
  lappend new_paths [list $corner $check $ends $worst $end]
}
if { [file exists $report_dir/meco_hold_misses.txt] } {
  set hold_misses [string trim [read [open $report_dir/meco_hold_misses.txt]]]
}

if { [llength $hold_misses] } {
  if { [info exists ::env(MECO_HOLD_PINS)] } {
    error "new paths still miss hold at [join $hold_misses { }] after the delay cells"
  }
  log "new paths miss hold at [join $hold_misses { }]: the stage runs again with delay cells there"
  exec env MECO_HOLD_PINS=[join $hold_misses { }] openroad -exit -no_init -threads $threads $flow_dir/meco.tcl \
    >@ stdout 2>@ stderr
  exit
}

# SPARES USED
set channel [open $report_dir/meco_spares.txt w]
foreach spare [lsort -dictionary [dict keys $used]] {
  puts $channel $spare
}
close $channel

set channel [open $report_dir/meco_summary.txt w]
puts $channel "Metal-only change fce_meco on build/fce/final.odb\n"
puts $channel [format "%-7s %-18s %-8s %-22s %s" island cell role master use]
foreach spare [lsort -dictionary [dict keys $used]] {
  lassign [dict get $spares $spare] master island role
  set use [dict get $used $spare]
  if { [regexp {^gate (\S+)$} $use -> gate] } {
    set pins [lmap input $gate_inputs($gate) {
      set bit [lindex $input 1]
      expr { [info exists bit_port($bit)] ? $bit_port($bit) : "n$bit" }
    }]
    set use "gate $gate from [join $pins {, }]"
  }
  puts $channel [format "%-7s %-18s %-8s %-22s %s" $island $spare $role $master $use]
}

puts $channel "\nNets changed: [dict size $changed], [expr { [dict size $changed] - [dict size $extended] }] of them routed\
  whole (per layer in meco_rerouted.txt)"
if { [dict size $extended] } {
  puts $channel "Nets that keep their wires, which reach Metal5, and gain a branch: [join [lmap name [dict keys $extended] { plain $name }] { }]"
}
foreach file [lsort -dictionary [glob $report_dir/meco_route*.txt]] {
  puts $channel "[file tail $file]: [string trim [read [open $file]]]"
}
puts $channel "Antennas: check_antennas finds no violating net, $diodes diodes taken from the islands"
puts $channel "Hold delays: $delays[expr { $delays ? " (MECO_HOLD_PINS $::env(MECO_HOLD_PINS))" : "" }]"

puts $channel "\nSlack of the block, base against fce_meco (ns):"
puts $channel [format "%-10s %-6s %-6s %10s %10s" clock corner check base fce_meco]
foreach line [lrange [split [string trim [read [open $base_dir/reports/final.slack.rpt]]] "\n"] 1 end] {
  lassign $line clock corner check worst
  set base_worst($clock,$corner,$check) $worst
}
foreach line [lrange [split [string trim [read [open $report_dir/final.slack.rpt]]] "\n"] 1 end] {
  lassign $line clock corner check worst
  puts $channel [format "%-10s %-6s %-6s %10s %10.3f" $clock $corner $check $base_worst($clock,$corner,$check) $worst]
}

puts $channel "\nNew paths, through a used spare or from the flop (meco_paths.rpt):"
puts $channel [format "%-6s %-6s %6s %10s  %s" corner check ends worst_ns endpoint]
set setup_misses {}
foreach entry $new_paths {
  lassign $entry corner check ends worst end
  puts $channel [format "%-6s %-6s %6d %10.3f  %s" $corner $check $ends $worst $end]
  if { $check eq "setup" && $worst < 0 } {
    lappend setup_misses "$end at $corner"
  }
}
if { [llength $setup_misses] } {
  puts $channel "\nSETUP MISSED on new paths: [join $setup_misses {, }]"
}
close $channel
puts [read [open $report_dir/meco_summary.txt]]

# GDS
exec klayout -zz -r $flow_dir/gds.py -rd def_file=$build_dir/final.def -rd out=$build_dir/final.gds >@ stdout 2>@ stderr
foreach file [glob -nocomplain $build_dir/meco_*] {
  file delete $file
}
log "done"
