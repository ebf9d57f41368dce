# Shared steps of the physical reports: limits, report lines, and one timing corner of one mode

set failures 0
set report_lines {}
if {![info exists ::env(SCC_REPORT)] || $::env(SCC_REPORT) eq ""} {
  puts "FAIL: SCC_REPORT names no report file"
  exit 1
}

# the specification's limits; a limits file (SCC_LIMITS) may only lower them
array set limit {
  gray_spread_ps 250
  gray_delay_ps 1000
  insertion_ps 350
  lane_insertion_slow_ps 200
  skew_ps 80
  cfg_mean_offset_ps 30
  utilization_pct 53
  utilization_tolerance_pct 0.5
  slvt_pct 32
}

proc line {text} {
  global report_lines
  lappend report_lines $text
  puts $text
}

proc miss {text} {
  global failures
  incr failures
  line "FAIL: $text"
}

# Writes the report and leaves with 1 on any miss.
proc finish {} {
  global failures report_lines
  if {$failures} {
    line "RESULT FAIL ($failures)"
  } else {
    line "RESULT PASS"
  }
  set file [open $::env(SCC_REPORT) w]
  puts $file [join $report_lines \n]
  close $file
  exit [expr {$failures > 0}]
}

proc stop {text} {
  miss $text
  finish
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name names no file"
  }
  if {![file readable $::env($name)]} {
    stop "$name: $::env($name) can't be read"
  }
  return $::env($name)
}

proc read_limits {} {
  global limit
  if {![info exists ::env(SCC_LIMITS)] || $::env(SCC_LIMITS) eq ""} {
    return
  }
  set path [input_file SCC_LIMITS]
  set file [open $path]
  set text [read $file]
  close $file
  foreach row [split $text \n] {
    set row [string trim $row]
    if {$row eq "" || [string index $row 0] eq "#"} {
      continue
    }
    if {[llength $row] != 2 || ![info exists limit([lindex $row 0])] || ![string is double -strict [lindex $row 1]]} {
      stop "limits file $path: can't read '$row'"
    }
    lassign $row name value
    if {$name eq "utilization_pct" && $value != $limit($name)} {
      stop "limits file $path: the starting utilization target stays $limit($name)"
    }
    if {$value > $limit($name)} {
      stop "limits file $path: $name $value would loosen the specification's $limit($name)"
    }
    set limit($name) $value
  }
  line "limits tightened by $path"
}

# Every standard cell must be placed, or estimated parasitics mean nothing.
proc require_placement {} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      incr unplaced
    }
  }
  if {$unplaced} {
    stop "$unplaced standard cells are not placed, so this database can't be timed"
  }
}

# SS or FF Liberty, the database, parasitics and the mode's SDC, clocks propagated
proc open_corner {tree_needed} {
  if {![info exists ::env(SCC_CORNER)] || $::env(SCC_CORNER) ni {slow fast}} {
    stop "SCC_CORNER must be slow or fast"
  }
  set corner $::env(SCC_CORNER)
  set odb [input_file SCC_ODB]
  set sdc [input_file SCC_SDC]
  set spef ""
  if {[info exists ::env(SCC_SPEF)] && $::env(SCC_SPEF) ne ""} {
    set spef [input_file SCC_SPEF]
  }
  read_limits

  # The kit holds two FF views of the RVT SIMPLE cells, so each file is named
  # by the date that the platform's own lists use.
  source /opt/orfs/flow/platforms/asap7/liberty_suppressions.tcl
  suppress_message STA 1212
  set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        stop "no single $group ${vt}VT $process library in $lib_dir"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_liberty $lib_dir/fakeram_256x128.lib

  line "database $odb"
  line "corner $corner ($process), mode constraints $sdc"
  read_db $odb
  require_placement

  if {$spef ne ""} {
    utl::redirectStringBegin
    set read_error [catch {read_spef $spef} message]
    set spef_log [utl::redirectStringEnd]
    if {$read_error} {
      stop "SPEF stops: $message"
    }
    set strangers [regexp -all {not found} $spef_log]
    if {$strangers} {
      stop "SPEF $spef names nets or pins that the database lacks ($strangers warnings)"
    }
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      stop "unparsed parasitic annotation report: [string range $annotation 0 200]"
    }
    # driver pins without parasitics, whole or in part, one a line between the counts
    set ::unannotated_drivers {}
    foreach row [split $annotation \n] {
      set row [string trim $row]
      if {$row eq "" || [string match "Found *" $row]} {
        continue
      }
      if {[llength $row] != 1} {
        stop "unparsed line in the parasitic annotation report: $row"
      }
      lappend ::unannotated_drivers $row
    }
    if {[llength $::unannotated_drivers] != $unannotated + $partial} {
      stop "parasitic annotation report lists [llength $::unannotated_drivers] drivers for $unannotated + $partial counted"
    }
    line "parasitics: $spef, $unannotated drivers without parasitics, $partial in part"
  } else {
    source /opt/orfs/flow/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    line "parasitics: estimated from placement (no SPEF given)"
  }

  # Without a tree the clocks stay ideal, as in the flow before clock tree
  # synthesis, because an unbuffered clock net gives no usable latency. Leaf
  # nets of a built tree carry a few dozen clock pins at most.
  lassign [widest_clock_net] net count
  set tree [expr {$count <= 64}]
  if {!$tree} {
    set reason "no clock tree: net $net drives $count clock pins"
    if {$tree_needed} {
      stop $reason
    }
    line "clocks: ideal, $reason"
  }

  # The SDC's port budgets follow the built tree, as in sign-off.
  set ::clock_tree_built $tree
  if {[catch {read_sdc $sdc} message]} {
    stop "SDC stops: $message"
  }
  if {![llength [all_clocks]]} {
    stop "the SDC defines no clock"
  }
  if {$tree} {
    set_propagated_clock [all_clocks]
    line "clocks: propagated, widest clock net $net with $count clock pins"
  }
  sta::worst_slack_cmd max
  return $corner
}

# register and macro clock pins, the sinks of every tree
proc clock_sinks {} {
  set sinks [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock && !is_register_clock"] {
        lappend sinks $pin
      }
    }
  }
  if {![llength $sinks]} {
    stop "the database has no register or macro clock pin"
  }
  return $sinks
}

proc widest_clock_net {} {
  set counts {}
  foreach pin [clock_sinks] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      stop "clock pin [plain_name $pin] is not connected"
    }
    dict incr counts [get_full_name $net]
  }
  set widest ""
  set most 0
  dict for {net count} $counts {
    if {$count > $most} {
      set widest $net
      set most $count
    }
  }
  return [list $widest $most]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# {clock {early late}} of the arrivals at a pin in ps, over the given
# transitions; clock network arrivals (kind clock) or data arrivals (kind data).
# A clock without both an early and a late arrival gets an empty entry.
proc arrivals {pin transitions kind} {
  set early {}
  set late {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return {}
  }
  foreach transition $transitions {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] } $tag -> clock]} {
          $paths finish
          stop "unparsed arrival tag at [get_full_name $pin]: $tag"
        }
        if {($kind eq "clock") != [string match "* (clock *" $tag]} {
          continue
        }
        set time [ps [$path arrival]]
        if {$side eq "min"} {
          dict set early $clock [expr {[dict exists $early $clock] ? min([dict get $early $clock], $time) : $time}]
        } else {
          dict set late $clock [expr {[dict exists $late $clock] ? max([dict get $late $clock], $time) : $time}]
        }
      }
      $paths finish
    }
  }
  set found {}
  foreach clock [lsort -unique [concat [dict keys $early] [dict keys $late]]] {
    if {[dict exists $early $clock] && [dict exists $late $clock]} {
      dict set found $clock [list [dict get $early $clock] [dict get $late $clock]]
    } else {
      dict set found $clock {}
    }
  }
  return $found
}

# Pins of the latest path to a pin, from the pin back to the clock source
proc late_path_pins {pin transitions clock} {
  set worst ""
  set pins {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition $transitions {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) } [$path tag] -> name] || $name ne $clock} {
        continue
      }
      if {$worst eq "" || [$path arrival] > $worst} {
        set worst [$path arrival]
        set pins [$path pins]
      }
    }
    $paths finish
  }
  return $pins
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Cells that a hold fix added, by name: repair_timing at the clock tree and
# global route steps (hold*), the flow's port_hold.tcl (port_hold_*) and any
# ECO (eco_hold_*). Their masters vary (BUF*, HB* delay cells).
set hold_origins {hold* port_hold_* eco_hold_*}

proc hold_origin {name} {
  foreach origin $::hold_origins {
    if {[string match $origin $name]} {
      return $origin
    }
  }
  return ""
}
