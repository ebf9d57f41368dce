# Gray pointer buses and lane flags at their synchronizers, one corner
# openroad -no_init -exit scripts/gray_report.tcl with SCC_ODB, SCC_SDC, SCC_CORNER (slow or fast) and
# SCC_REPORT; optional SCC_SPEF (else parasitics are estimated from placement) and SCC_LIMITS

source [file join [file dirname [info script]] physical_common.tcl]
set corner [open_corner 0]

# first synchronizer stages, found by name
set buses {}
set flags {}
foreach cell [get_cells *] {
  set name [plain_name $cell]
  if {[regexp {^g_lane\[(\d+)\]\.u_buffer\.u_(write|read)_pointer_sync\.stage0\[(\d+)\]} $name -> lane direction bit]} {
    dict set buses [list $direction $lane] $bit $cell
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_buffer\.u_(locked|release|relock)_sync\.stage0\M} $name -> lane flag]} {
    dict set flags [list $flag $lane] $cell
  }
}
set lanes 8
set pointer_bits 6
if {[dict size $buses] != 2 * $lanes} {
  stop "found [dict size $buses] pointer synchronizers, expected [expr {2 * $lanes}]"
}
if {[dict size $flags] != 3 * $lanes} {
  miss "found [dict size $flags] flag synchronizers, expected [expr {3 * $lanes}]"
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
line "Gray pointer buses at $process, ps. Spread is the latest late arrival less the earliest early arrival at"
line "the first synchronizer stages, less the derate window at the launching clock's last common pin, and late"
line "is the spread of the late arrivals alone. Delay is the longest path from a launching clock pin to a"
line "synchronizer D pin. Capture skew is the spread of the synchronizers' own clock arrivals."
line "Limits: spread $limit(gray_spread_ps), delay under $limit(gray_delay_ps)."
line [format "%-22s %-9s %-9s %7s %7s %7s %6s %12s" bus launch capture spread late delay "at bit" "capture skew"]

set worst_spread 0
set worst_delay 0
foreach key [lsort -index 1 -integer [lsort -index 0 -decreasing [dict keys $buses]]] {
  lassign $key direction lane
  set bits [dict get $buses $key]
  set expected {}
  for {set bit 0} {$bit < $pointer_bits} {incr bit} {
    lappend expected $bit
  }
  if {[lsort -integer [dict keys $bits]] ne $expected} {
    stop "lane $lane $direction pointer synchronizes bits [lsort -integer [dict keys $bits]], expected $expected"
  }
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
  foreach bit [lsort -integer [dict keys $bits]] {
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
    lappend paths [late_path_pins $d {rise fall} $launch_clock]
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
  set late_spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
  set credit [common_clock_credit $paths $launch_clock]
  set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies] - $credit}]
  set capture_spread [expr {[tcl::mathfunc::max {*}$captures] - [tcl::mathfunc::min {*}$captures]}]
  line [format "%-22s %-9s %-9s %7.1f %7.1f %7.1f %6s %12.1f" "lane $lane $direction pointer" $launch_clock \
    $capture_clock $spread $late_spread $delay $delay_bit $capture_spread]
  if {$spread > $limit(gray_spread_ps)} {
    miss [format "lane %d %s pointer: spread %.1f ps over %s ps" $lane $direction $spread $limit(gray_spread_ps)]
  }
  if {$delay >= $limit(gray_delay_ps)} {
    miss [format "lane %d %s pointer: delay %.1f ps not under %s ps" $lane $direction $delay $limit(gray_delay_ps)]
  }
  set worst_spread [expr {max($worst_spread, $spread)}]
  set worst_delay [expr {max($worst_delay, $delay)}]
}
line [format "worst spread %.1f ps, worst delay %.1f ps" $worst_spread $worst_delay]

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
