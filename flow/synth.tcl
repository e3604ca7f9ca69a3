yosys -import
source [file dirname [info script]]/settings.tcl
file mkdir $report_dir

# DESIGN FILES
set top [dict get $design_config top]
set files [lmap file [dict get $design_config files] { file join $root_dir $file }]
set include_args [lmap dir [dict get $design_config inc] { string cat -I [file join $root_dir $dir] }]
set period_ps [expr { round([dict get [lindex [dict get $design_config clocks] 0] period_ns] * 1000) }]

# LIBRARIES
# The cell Liberty defines the cells that the wrappers instantiate, and the SRAM
# Liberty turns the macros into black boxes.
read_liberty -lib $synth_lib
foreach lib [lrange $corner_libs(slow) 1 end] {
  read_liberty -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS --ignore-assertions --top $top --threads $threads {*}$include_args {*}$files
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Booth multipliers and Kogge-Stone carries serve the 16 x 16 products and the
# 40-bit sums of the solver loop.
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v

# REGISTER NAMES
# Flops are named after the register bit they drive, so that equivalence
# checking and the scan script can match them by name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# MAPPING
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty $synth_lib {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $port_buffer"
puts $channel "set_load 6.0"
close $channel

# The area-oriented script met timing on IHP where the delay script did not.
# Its buffers are removed at the floorplan.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script -liberty $synth_lib -constr $constraints -D $period_ps {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
tee -q -o $report_dir/synth_stat.txt stat -liberty $synth_lib

# CELL AND AREA REPORT
tee -q -o $build_dir/synth_stat.json stat -json
set stat [json::json2dict [read [open $build_dir/synth_stat.json]]]
set cell_counts [dict get [lindex [dict values [dict get $stat modules]] 0] num_cells_by_type]

set name ""
foreach line [split [read [open $synth_lib]] "\n"] {
  if { [regexp {^  cell \("?(\w+)"?\)} $line -> name] } {
    set cell_is_flop($name) 0
    set cell_inputs($name) 0
    set cell_follows_a($name) 0
  } elseif { $name eq "" } {
    continue
  } elseif { [regexp {^    area : ([0-9.]+)} $line -> area] } {
    set cell_area($name) $area
  } elseif { [regexp {^    ff ?\(} $line] } {
    set cell_is_flop($name) 1
  } elseif { [regexp {direction : "?input} $line] } {
    incr cell_inputs($name)
  } elseif { [regexp {function : "A"} $line] } {
    set cell_follows_a($name) 1
  }
}
foreach name [array names cell_area] {
  set cell_is_buffer($name) [expr { $cell_inputs($name) == 1 && $cell_follows_a($name) }]
}

set total(cells) 0
set total(buffers) 0
set total(flops) 0
set total(macros) 0
set total(area) 0.0
set total(buffer_area) 0.0
set total(scan_area) 0.0
dict for {type count} $cell_counts {
  if { ![info exists cell_area($type)] } {
    incr total(macros) $count
    continue
  }
  incr total(cells) $count
  set area [expr { $count * $cell_area($type) }]
  set total(area) [expr { $total(area) + $area }]
  if { $cell_is_buffer($type) } {
    incr total(buffers) $count
    set total(buffer_area) [expr { $total(buffer_area) + $area }]
  } elseif { $cell_is_flop($type) } {
    incr total(flops) $count
    if { [dict exists $scan_twin $type] } {
      set area [expr { $count * $cell_area([dict get $scan_twin $type]) }]
    }
  }
  if { !$cell_is_buffer($type) } {
    set total(scan_area) [expr { $total(scan_area) + $area }]
  }
}

set channel [open $report_dir/synth_area.txt w]
puts $channel [format "%-40s %12d" "cells" $total(cells)]
puts $channel [format "%-40s %12d" "buffers" $total(buffers)]
puts $channel [format "%-40s %12d" "cells without buffers" [expr { $total(cells) - $total(buffers) }]]
puts $channel [format "%-40s %12d" "flops" $total(flops)]
puts $channel [format "%-40s %12d" "macros" $total(macros)]
puts $channel [format "%-40s %12.1f" "cell area (um2)" $total(area)]
puts $channel [format "%-40s %12.1f" "buffer area (um2)" $total(buffer_area)]
puts $channel [format "%-40s %12.1f" "area without buffers (um2)" \
  [expr { $total(area) - $total(buffer_area) }]]
puts $channel [format "%-40s %12.1f" "same, flops at scan twin area (um2)" $total(scan_area)]
close $channel
puts [read [open $report_dir/synth_area.txt]]
