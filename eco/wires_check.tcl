# The wire copy of the ECO stage (eco/wires.tcl) on a routed database: each
# named net's wiring is written as steps, taken off and copied back, and
# written again; both step files must be the same. With SCC_WIRES_BAD=1 one
# point step is dropped before the copy, which must then fail.
source [file join [file dirname [info script]] wires.tcl]
read_db $::env(SCC_ODB)
set block [ord::get_db_block]
set dir $::env(SCC_WIRES_DIR)
file mkdir $dir
set out [open $dir/before.txt w]
set vias {}
foreach name $::env(SCC_WIRES_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "wires_check: no routed net $name"
  }
  set vias [dict merge $vias [write_wire_steps $out $net]]
}
write_via_boxes $out $vias
close $out
set steps $dir/before.txt
if {[info exists ::env(SCC_WIRES_BAD)] && $::env(SCC_WIRES_BAD)} {
  set file [open $dir/before.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  # a point that ends a segment, so that the copy is shorter
  set index -1
  for {set i 1} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i 0] eq "point" && [lindex $lines [expr {$i - 1}] 0] eq "point"} {
      set index $i
      break
    }
  }
  if {$index < 0} {
    error "wires_check: no segment end to drop"
  }
  set file [open $dir/bad.txt w]
  puts $file [join [lreplace $lines $index $index] \n]
  close $file
  set steps $dir/bad.txt
  puts "wires_check: step [expr {$index + 1}] dropped: [lindex $lines $index]"
}
foreach name $::env(SCC_WIRES_NETS) {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set copied [read_wire_steps $block $steps]
set out [open $dir/after.txt w]
foreach name $::env(SCC_WIRES_NETS) {
  write_wire_steps $out [$block findNet $name]
}
write_via_boxes $out $vias
close $out
if {[exec cat $dir/before.txt] ne [exec cat $dir/after.txt]} {
  error "wires_check: the copy differs from the original"
}
puts "wires_check: [llength $copied] nets copied exactly"
