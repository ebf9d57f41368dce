# Gray pointer buses and lane flags at their synchronizers, one corner
# openroad -no_init -exit scripts/gray_report.tcl with SCC_ODB, SCC_SDC, SCC_CORNER (slow or fast), SCC_SPEF
# and SCC_REPORT; optional SCC_LIMITS. Without a SPEF the buses are timed on estimated parasitics and the report fails.

source [file join [file dirname [info script]] physical_common.tcl]
set corner [open_corner 0]

# first synchronizer stages, found by name
set buses {}
set flags {}
foreach cell [get_cells *] {
  set name [plain_name $cell]
  if {[regexp {^g_lane\[(\d+)\]\.u_buffer\.u_(write|read)_pointer_sync\.stage0\[(\d+)\]} $name -> lane direction bit]} {
    if {[dict exists $buses [list $direction $lane] $bit]} {
      miss "lane $lane $direction pointer: two synchronizers for bit $bit"
    }
    dict set buses [list $direction $lane] $bit $cell
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_buffer\.u_(locked|release|relock)_sync\.stage0\M} $name -> lane flag]} {
    dict set flags [list $flag $lane] $cell
  }
}
set lanes 8
set pointer_bits 6
set expected_bits {}
for {set bit 0} {$bit < $pointer_bits} {incr bit} {
  lappend expected_bits $bit
}

# every bus in both directions, each with all its bits
set complete {}
foreach key [dict keys $buses] {
  lassign $key direction lane
  if {$lane >= $lanes} {
    miss "lane $lane $direction pointer: a synchronizer beyond the last lane"
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach direction {write read} {
    set key [list $direction $lane]
    if {![dict exists $buses $key]} {
      miss "lane $lane $direction pointer: no first synchronizer stage found"
      continue
    }
    set found [lsort -integer [dict keys [dict get $buses $key]]]
    set absent {}
    foreach bit $expected_bits {
      if {$bit ni $found} {
        lappend absent $bit
      }
    }
    set extra {}
    foreach bit $found {
      if {$bit ni $expected_bits} {
        lappend extra $bit
      }
    }
    if {[llength $absent]} {
      miss "lane $lane $direction pointer: no synchronizer for bit [join $absent {, }]"
    }
    if {[llength $extra]} {
      miss "lane $lane $direction pointer: unexpected synchronizer bit [join $extra {, }]"
    }
    if {![llength $absent] && ![llength $extra]} {
      lappend complete $key
    }
  }
}
if {[dict size $flags] != 3 * $lanes} {
  miss "found [dict size $flags] flag synchronizers, expected [expr {3 * $lanes}]"
}

# The budgets are judged on sign-off parasitics, and every driver on a bus
# path must have them, or that bit's figures are the timer's guess.
if {[info exists ::unannotated_drivers]} {
  set unannotated {}
  foreach driver $::unannotated_drivers {
    dict set unannotated [string map {\\ {}} $driver] 1
  }
} else {
  miss "no SPEF given, so the Gray buses are timed on estimated parasitics"
}

proc d_pin {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if {[llength $pin] != 1} {
    stop "[plain_name $cell] has no single D pin"
  }
  return $pin
}

# the register that launches into a D pin, and its clock pin
proc launch_pin {pin} {
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $starts] != 1} {
    stop "[plain_name $pin] has [llength $starts] startpoints, expected one register"
  }
  return [lindex $starts 0]
}

proc clock_times {pin clock transitions} {
  set times [arrivals $pin $transitions clock]
  if {![dict exists $times $clock] || [dict get $times $clock] eq ""} {
    stop "no $clock arrival at [plain_name $pin]"
  }
  return [dict get $times $clock]
}

# An ideal clock launches at its edge, whatever the arrival that the timer
# propagates through the unbuffered net.
proc launch_time {pin clock} {
  if {![[sta::find_clock $clock] is_propagated]} {
    return 0.0
  }
  return [lindex [clock_times $pin $clock rise] 1]
}

proc data_times {pin clock} {
  set times [arrivals $pin {rise fall} data]
  if {[dict keys $times] ne [list $clock] || [dict get $times $clock] eq ""} {
    stop "[plain_name $pin] is reached by [list [dict keys $times]], expected $clock alone"
  }
  return [dict get $times $clock]
}

# The early and late launch paths share the clock tree down to the last
# common pin, whose own derate window is pessimism and is taken off the spread.
proc common_clock_credit {paths clock} {
  if {![[sta::find_clock $clock] is_propagated]} {
    return 0
  }
  set common ""
  for {set index 1} {1} {incr index} {
    set pins [lsort -unique [lmap path $paths {lindex $path end-[expr {$index - 1}]}]]
    if {[llength $pins] != 1 || $pins eq ""} {
      break
    }
    set common [lindex $pins 0]
  }
  if {$common eq ""} {
    stop "launch paths share no clock pin"
  }
  set credit ""
  foreach transition {rise fall} {
    set times [arrivals $common $transition clock]
    if {[dict exists $times $clock] && [dict get $times $clock] ne ""} {
      lassign [dict get $times $clock] early late
      set credit [expr {$credit eq "" ? $late - $early : min($credit, $late - $early)}]
    }
  }
  if {$credit eq ""} {
    stop "no $clock arrival at the common pin [plain_name $common]"
  }
  return $credit
}

set process [dict get {slow SS fast FF} $corner]
line ""
line "Gray pointer buses at $process, ps. Earliest is the earliest early arrival of any bit at the first"
line "synchronizer stage and latest the latest late arrival, both from the launching clock's edge at its"
line "source. Spread is latest less earliest, less the derate window at the launching clock's last common"
line "pin, and late is the spread of the late arrivals alone. Delay is the longest path from a launching"
line "clock pin to a synchronizer D pin. Capture skew is the spread of the synchronizers' own clock arrivals."
line "Limits: spread $limit(gray_spread_ps), delay under $limit(gray_delay_ps)."
set row "%-22s %-9s %-9s %8s %8s %7s %7s %7s %6s %12s"
line [format $row bus launch capture earliest latest spread late delay "at bit" "capture skew"]

set worst_spread ""
set worst_delay ""
foreach key $complete {
  lassign $key direction lane
  set bits [dict get $buses $key]
  if {$direction eq "write"} {
    set launch_clock rx_clk_$lane
    set capture_clock core_clk
    set launch_pattern "^g_lane\\\[$lane\\\]\\.u_lane_rx\\.write_pointer_gray\\\[%d\\\]"
  } else {
    set launch_clock core_clk
    set capture_clock rx_clk_$lane
    set launch_pattern "^u_aligner\\.g_lane\\\[$lane\\\]\\.u_reader\\.read_pointer_gray\\\[%d\\\]"
  }
  set earlies {}
  set lates {}
  set paths {}
  set captures {}
  set delay ""
  set delay_bit ""
  foreach bit $expected_bits {
    set cell [dict get $bits $bit]
    set d [d_pin $cell]
    set launch [launch_pin $d]
    if {![regexp [format $launch_pattern $bit] [plain_name $launch]]} {
      miss "lane $lane $direction bit $bit is launched from [plain_name $launch]"
    }
    lassign [data_times $d $launch_clock] early late
    set launch_late [launch_time $launch $launch_clock]
    lappend earlies $early
    lappend lates $late
    set path [late_path_pins $d {rise fall} $launch_clock]
    if {![llength $path]} {
      stop "lane $lane $direction bit $bit: no late path from $launch_clock"
    }
    lappend paths $path
    if {[info exists unannotated]} {
      foreach pin $path {
        if {[dict exists $unannotated [plain_name $pin]]} {
          miss "lane $lane $direction pointer bit $bit: driver [plain_name $pin] has no parasitics in the SPEF"
        }
      }
    }
    if {$delay eq "" || $late - $launch_late > $delay} {
      set delay [expr {$late - $launch_late}]
      set delay_bit $bit
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[[sta::find_clock $capture_clock] is_propagated]} {
      lassign [clock_times $clock_pin $capture_clock rise] capture_early capture_late
      lappend captures [expr {($capture_early + $capture_late) / 2}]
    } else {
      lappend captures 0.0
    }
  }
  set earliest [tcl::mathfunc::min {*}$earlies]
  set latest [tcl::mathfunc::max {*}$lates]
  set late_spread [expr {$latest - [tcl::mathfunc::min {*}$lates]}]
  set credit [common_clock_credit $paths $launch_clock]
  set spread [expr {$latest - $earliest - $credit}]
  set capture_spread [expr {[tcl::mathfunc::max {*}$captures] - [tcl::mathfunc::min {*}$captures]}]
  line [format $row "lane $lane $direction pointer" $launch_clock $capture_clock [format %.1f $earliest] \
    [format %.1f $latest] [format %.1f $spread] [format %.1f $late_spread] [format %.1f $delay] $delay_bit \
    [format %.1f $capture_spread]]
  if {$spread > $limit(gray_spread_ps)} {
    miss [format "lane %d %s pointer: spread %.1f ps over %s ps" $lane $direction $spread $limit(gray_spread_ps)]
  }
  if {$delay >= $limit(gray_delay_ps)} {
    miss [format "lane %d %s pointer: delay %.1f ps not under %s ps" $lane $direction $delay $limit(gray_delay_ps)]
  }
  set worst_spread [expr {$worst_spread eq "" ? $spread : max($worst_spread, $spread)}]
  set worst_delay [expr {$worst_delay eq "" ? $delay : max($worst_delay, $delay)}]
}
if {[llength $complete] != 2 * $lanes} {
  miss "[llength $complete] of [expr {2 * $lanes}] pointer buses were timed"
} else {
  line [format "worst spread %.1f ps, worst delay %.1f ps" $worst_spread $worst_delay]
}

# lock, release and relock flags, for information
line ""
line "Flag crossings at $process, ps: longest path from the launching clock pin to the first stage."
line [format "%-20s %-9s %7s  %s" flag launch delay "launching clock pin"]
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $flags]]] {
  lassign $key flag lane
  set d [d_pin [dict get $flags $key]]
  set launch [launch_pin $d]
  set launch_clock [expr {$flag eq "locked" ? "rx_clk_$lane" : "core_clk"}]
  lassign [data_times $d $launch_clock] early late
  set launch_late [launch_time $launch $launch_clock]
  line [format "%-20s %-9s %7.1f  %s" "lane $lane $flag" $launch_clock [expr {$late - $launch_late}] [plain_name $launch]]
}

finish
