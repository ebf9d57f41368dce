# Scan stitching by location: chains per clock domain, at most about 600 flops each

set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The flop, gate or port that a data pin reads, through buffers and inverters.
proc data_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}

proc x_of {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc y_of {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bands of ten rows, north to south or back, each swept the other way from the last.
proc sweep {flops downward} {
  set band_height [expr {10 * 270}]
  set bands [dict create]
  foreach inst $flops {
    dict lappend bands [expr {[y_of $inst] / $band_height}] $inst
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [expr {$downward ? "-decreasing" : "-increasing"}] [dict keys $bands]] {
    set row [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Starts and ends at the north edge, where the scan pins are: down the west
# half of the flops, back up the east half.
proc chain_order {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [sweep [lrange $by_x 0 [expr {$half - 1}]] 1] [sweep [lrange $by_x $half end] 0]]
}

# functional clock domains, as the timer sees them at each scan flop
set domain [dict create]
set domain_clocks {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend domain_clocks rx_clk_$lane lane$lane
}
lappend domain_clocks cfg_clk register core_clk core
foreach {clock name} $domain_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain $inst $name
    }
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    if {![dict exists $domain $inst]} {
      utl::error FLW 940 "scan flop [$inst getName] is in no functional clock domain"
    }
  }
}

# A synchronizer's first stage reads a port or another domain. Its second
# stage follows it directly in the chain, so no chain ends on a first stage
# and the first stage drives nothing but the second.
set readers [dict create]
set first_stages {}
foreach inst $flops {
  set source [data_source [$inst findITerm D]]
  if {$source eq "port"} {
    lappend first_stages $inst
  } elseif {[dict exists $domain $source]} {
    if {[dict get $domain $source] ne [dict get $domain $inst]} {
      lappend first_stages $inst
    } else {
      dict lappend readers $source $inst
    }
  }
}
set follower [dict create]
set followers {}
foreach inst $first_stages {
  if {[dict exists $readers $inst] && [llength [dict get $readers $inst]] == 1} {
    set second [dict get $readers $inst]
    dict set follower $inst $second
    lappend followers $second
  }
}
utl::info FLW 941 "scan: [llength $flops] flops, [llength $first_stages] read a port or another domain, [dict size $follower] synchronizer pairs"

# chains: 0 to 7 the lanes, 8 the register block, 9 to 31 the core in slices from west to east
set members [dict create]
foreach inst $flops {
  if {[lsearch -exact $followers $inst] < 0} {
    dict lappend members [dict get $domain $inst] $inst
  }
}
set chains [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
  dict set chains $lane [dict get $members lane$lane]
}
dict set chains 8 [dict get $members register]
set core [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [dict get $members core]]
set slice [expr {double([llength $core]) / 23}]
for {set index 0} {$index < 23} {incr index} {
  set from [expr {round($index * $slice)}]
  set to [expr {round(($index + 1) * $slice) - 1}]
  dict set chains [expr {9 + $index}] [lrange $core $from $to]
}

# scan_in port buffers
# buffer_ports skips the scan_in ports, which the RTL does not read, and r08
# had four chains that met their gate straight from the pin, which sign-off's
# port_buffers check refuses. So each pin without a buffer gets a BUFx4
# beside it, and every scan_in buffer is kept from later repair.
proc scan_input_net {port} {
  set net [$port getNet]
  set loads {}
  if {$net ne "NULL"} {
    set loads [$net getITerms]
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set name [regsub -all {\W+} [$port getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_port]
    $port connect $net
  }
  set output [odb::dbNet_create $block ${name}buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  utl::info FLW 944 "[$port getName]: buffer ${name}buffer added at the pin"
  return $output
}

proc remove_if_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# The RTL ties scan_out low, so the tie goes and the port, or its buffer, reads the last QN.
proc drive_scan_output {port net} {
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      remove_if_unread $old
      return
    }
  }
  # The last flop also feeds logic and may lie far from the pin, so the
  # port gets a buffer of its own beside it.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set name [regsub -all {\W+} [$port getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}buffered]
  $port disconnect
  remove_if_unread $port_net
  $port connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}

# Scan data enters each chain through an AND gate that scan_en opens, beside
# the chain's first flop. In func scan_in then reaches no register. Its 0.8 ns
# budget against the mean clock arrival, with the derates on both clock paths,
# leaves a window on that path that a delay cell, 2.4 times slower at SS than
# at FF, can't fit.
proc scan_in_gate {chain net first} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_in_gate$chain"]
  $gate setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
  $gate setPlacementStatus PLACED
  set output [odb::dbNet_create $block "scan_in_gated$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $output
  return $output
}

# The path from a chain's last flop to its scan_out pin is timed in func
# against an 0.8 ns output delay, and the sweep ends wherever the last band
# ends: in r09 the last core chain ended 0.5 ps from its setup limit at SS.
# So each chain ends on its flop nearest the scan_out pin, taken from where
# the sweep put it. A synchronizer's first stage and its follower stay
# together and are never moved, and no first stage ends a chain.
proc end_near_port {order port_name} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port_name] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach inst $order {
    if {![dict exists $::scc_stitch_paired $inst]} {
      set distance [expr {abs([x_of $inst] - $px) + abs([y_of $inst] - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    return $order
  }
  set last [lindex $order $best]
  utl::info FLW 945 "$port_name: chain ends on [$last getName], [format %.1f [expr {$best_distance / 1000.0}]] um from the pin"
  return [concat [lreplace $order $best $best] [list $last]]
}
set ::scc_stitch_paired [dict create]
foreach inst $first_stages {
  dict set ::scc_stitch_paired $inst 1
}
foreach inst $followers {
  dict set ::scc_stitch_paired $inst 1
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tflop"
dict for {chain chain_flops} $chains {
  set order {}
  foreach inst [chain_order $chain_flops] {
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
  set order [end_near_port $order "scan_out\[$chain\]"]
  if {[llength $order] > $::env(SCC_SCAN_CHAIN_LIMIT)} {
    utl::warn FLW 942 "chain $chain holds [llength $order] flops, more than $::env(SCC_SCAN_CHAIN_LIMIT)"
  }
  set previous [scan_in_gate $chain [scan_input_net [$block findBTerm "scan_in\[$chain\]"]] [lindex $order 0]]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$chain\t$position\t[$inst getName]"
    incr position
  }
  drive_scan_output [$block findBTerm "scan_out\[$chain\]"] $previous
  utl::info FLW 943 "chain $chain: [llength $order] flops"
}
close $report
