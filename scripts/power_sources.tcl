# Prints the [power] sources for signoff/fce.toml: one feed point wherever an
# assumed chip TopMetal2 strap of a net crosses the block's TopMetal1 strap of
# the same net. The chip grid alternates VDD and VSS straps east to west,
# PITCH um apart for each net, with the first VDD strap at FIRST um in block
# coordinates and the first VSS strap half a pitch above it. The table goes to
# the file OUT.
read_db $::env(ODB)
set block [ord::get_db_block]
set pitch $::env(PITCH)
set first $::env(FIRST)

# CHIP STRAPS
set height [expr { [[$block getDieArea] yMax] / 1000.0 }]
set offset(VDD) $first
set offset(VSS) [expr { $first + $pitch / 2.0 }]

# CROSSINGS
set channel [open $::env(OUT) w]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
      for { set y $offset($net) } { $y < $height } { set y [expr { $y + $pitch }] } {
        if { $y >= [$box yMin] / 1000.0 && $y <= [$box yMax] / 1000.0 } {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  if { [llength $points] == 0 } {
    error "no TopMetal1 strap of $net crosses the chip grid"
  }
  puts $channel "sources.$net = \[\n  [join [lsort -dictionary $points] ",\n  "],\n\]"
}
close $channel
