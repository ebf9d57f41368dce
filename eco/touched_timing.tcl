# Setup and hold in func mode through every pin that a change list names, at one corner, with sign-off's
# parasitics. Run on the start database and on the changed one; a pin that the database lacks is reported
# as absent.

source [file join [file dirname [info script]] .. scripts physical_common.tcl]
open_corner 1
set change_list [input_file SCC_CHANGE_LIST]

# pins named in the change list, start pins by the net that they carry
set pins {}
set file [open $change_list]
foreach row [split [read $file] \n] {
  if {[string trim $row] eq "" || [string index [string trimleft $row] 0] eq "#"} {
    continue
  }
  set fields [split $row \t]
  if {[llength $fields] != 4} {
    stop "change list $change_list: can't read '$row'"
  }
  lassign $fields step object value
  if {$step eq "connect"} {
    lappend pins $object
    if {![string match new:* $value]} {
      lappend pins $value
    }
  }
}
close $file
set pins [lsort -unique $pins]

proc worst {pin delay} {
  set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "unconstrained"
  }
  return [format "%+.1f ps" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

line "pin | setup | hold"
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    line "$name | absent | absent"
    continue
  }
  line "$name | [worst $pin max] | [worst $pin min]"
}
finish
