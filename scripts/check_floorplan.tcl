# Floorplan and scan targets, held against the placed design and the flow's settings.
# openroad -exit -no_init scripts/check_floorplan.tcl, with SCC_FLOORPLAN_ODB, SCC_PLACED_ODB
# and optionally SCC_FLOW_CONFIG (default flow/config.mk), SCC_FLOW_MAKEFILE (default flow/flow.mk)
# and SCC_PENDING (default tb/pending).

set failures 0
set passes 0
set opens 0

# open items of the project's own checks: rows whose key has no colon
set pending_path [expr {[info exists ::env(SCC_PENDING)] ? $::env(SCC_PENDING) : "tb/pending"}]
set pending_keys {}
set pending_file [open $pending_path]
foreach line [split [read $pending_file] \n] {
  set key [lindex [split [string trim $line]] 0]
  if {$key ne "" && [string first : $key] < 0 && $key ne "*"} {
    lappend pending_keys $key
  }
}
close $pending_file

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  global passes
  puts "pass: $message"
  incr passes
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

# A miss that stands open under its key is printed and not counted as a
# failure. A listed item that passes fails, so that its row is removed.
proc expect_item {key condition message} {
  global opens pending_keys
  set listed [expr {$key in $pending_keys}]
  if {[uplevel 1 [list expr $condition]]} {
    if {$listed} {
      fail "$message, but '$key' is still listed as open"
    } else {
      pass $message
    }
  } elseif {$listed} {
    puts "OPEN: $message (open item '$key')"
    incr opens
  } else {
    fail $message
  }
}

# settings: plain 'export NAME = value' lines, as config.mk writes them
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc setting {settings name} {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $settings $name]
}

set root [file normalize [file join [file dirname [info script]] ..]]
set config_path [expr {[info exists ::env(SCC_FLOW_CONFIG)] ? $::env(SCC_FLOW_CONFIG) : "$root/flow/config.mk"}]
set makefile_path [expr {[info exists ::env(SCC_FLOW_MAKEFILE)] ? $::env(SCC_FLOW_MAKEFILE) : "$root/flow/flow.mk"}]
foreach name {SCC_FLOORPLAN_ODB SCC_PLACED_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name names no database"
    exit 1
  }
}
set settings [dict merge [read_settings $makefile_path] [read_settings $config_path]]

# flow settings
expect {[setting $settings MAX_ROUTING_LAYER] eq "M7"} "signals route up to M7"
expect {[setting $settings MIN_ROUTING_LAYER] in {M1 M2}} "signals route from M1 or M2"
expect {[setting $settings SCC_SCAN_CHAIN_LIMIT] <= 600} "scan chain limit is at most 600"
lassign [setting $settings MACRO_PLACE_HALO] halo_x halo_y
expect {$halo_x > 0 && $halo_y > 0} "macros have a halo"
expect {[setting $settings MACRO_ROWS_HALO_X] > 0 && [setting $settings MACRO_ROWS_HALO_Y] > 0} "rows keep out of the macro halos"
expect {[lsearch -glob [setting $settings SCC_DONT_USE] DFFHQx4*] >= 0} "DFFHQx4 is not used"

# starting utilization, at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(SCC_FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
expect_item utilization {abs($utilization - 53) <= 0.5} [format "starting utilization %.2f%% is 53%% within 0.5" $utilization]

# the rest is read from the placed design
odb::dbDatabase_destroy $floorplan_db
read_db $::env(SCC_PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
  global unit
  return [expr {double($value) / $unit}]
}

# outline: 5:2 with the long side south
set ratio [expr {double([$core dx]) / [$core dy]}]
expect {abs($ratio - 2.5) <= 0.025} [format "core is %.2f x %.2f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]
expect {[$die dx] > [$die dy]} "long side of the die lies south"
# die area: the specification's limit, read from the limits file
set die_limit ""
set limits_file [open "$root/signoff/scc.limits.toml"]
regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} [read $limits_file] -> die_limit
close $limits_file
if {$die_limit eq ""} {
  fail "signoff/scc.limits.toml gives no die_area_um2 limit"
} else {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  expect {$die_area <= $die_limit} [format "die is %.2f x %.2f um, %.0f um2 against at most %s" \
    [um [$die dx]] [um [$die dy]] $die_area $die_limit]
}

# macros: count, orientation with pins facing west, keep-outs
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set centre [expr {($core_left + $core_right) / 2}]
set strip [expr {($centre - $core_left) / 8.0}]
set regfiles {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend regfiles $inst }
    fakeram_256x128 { lappend banks $inst }
  }
}
expect {[llength $regfiles] == 8} "[llength $regfiles] register files"
expect {[llength $banks] == 2} "[llength $banks] waveform banks"
foreach inst [concat $regfiles $banks] {
  set name [$inst getName]
  expect {[$inst getOrient] eq "R0"} "$name is R0, pins facing west"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed in place"
  set halo [$inst getHalo]
  expect {$halo ne "NULL" && [$halo xMin] >= $halo_x * $unit && [$halo yMin] >= $halo_y * $unit} "$name has a halo"
}
foreach inst $regfiles {
  set box [$inst getBBox]
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    fail "[$inst getName] belongs to no lane"
    continue
  }
  set strip_left [expr {$core_left + $lane * $strip}]
  expect {[$box xMin] >= $strip_left && [$box xMax] <= $strip_left + $strip} "lane $lane register file lies in its strip"
  expect {[$box yMax] <= ($core_bottom + $core_top) / 2} "lane $lane register file lies in the south half"
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
if {[llength $banks] == 2} {
  lassign $banks west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  expect {$core_right - [$east_box xMax] <= $unit} "eastern bank is flush with the east edge"
  # The banks start on the highest whole row that they fit under the north
  # edge, up to a row below it, and step down by whole rows until their pins
  # are on the M4 tracks, at most six rows.
  set rows [expr {7 * 270}]
  expect {$core_top - [$west_box yMax] < $rows && $core_top - [$east_box yMax] < $rows && [$west_box yMax] == [$east_box yMax]} \
    "both banks are at the north edge, within seven rows"
  set channel [expr {[$east_box xMin] - [$west_box xMax]}]
  expect {$channel >= 4 * $unit} [format "channel between the banks is %.2f um" [um $channel]]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [$west_box xMax] && [$box xMax] >= [$east_box xMin]} {
      set blocked 1
    }
  }
  expect {$blocked} "channel between the banks has a soft blockage"
}

# pilot estimator in the north band of the west half
set pilot_region [$block findRegion pilot_estimator]
if {$pilot_region eq "NULL"} {
  fail "pilot estimator has no region"
} else {
  set box [lindex [$pilot_region getBoundaries] 0]
  expect {[$box xMax] <= $centre && [$box yMax] == $core_top} "pilot estimator region lies in the north band of the west half"
  set outside 0
  foreach group [$pilot_region getGroups] {
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  expect {$outside == 0} "$outside pilot estimator cells outside their region"
}

# keep-outs: no standard cell within a macro's halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro [concat $regfiles $banks] {
    set outer [$macro getBBox]
    if {[$box xMax] > [$outer xMin] - $halo_x * $unit && [$box xMin] < [$outer xMax] + $halo_x * $unit
        && [$box yMax] > [$outer yMin] - $halo_y * $unit && [$box yMin] < [$outer yMax] + $halo_y * $unit} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
expect {$intruders == 0} "$intruders standard cells in macro keep-outs"

# pins: edge and order
proc pin_place {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    return ""
  }
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc on_edge {block names edge} {
  set die [$block getDieArea]
  foreach name $names {
    lassign [pin_place $block $name] x y
    if {$x eq ""} {
      return "$name has no pin"
    }
    set wanted [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    if {abs($y - $wanted) > 1000} {
      return "$name is not on the $edge edge"
    }
  }
  return ""
}
proc xs {block names} {
  set found {}
  foreach name $names {
    lappend found [lindex [pin_place $block $name] 0]
  }
  return $found
}
proc increasing {values} {
  foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
    if {$a >= $b} {
      return 0
    }
  }
  return 1
}
set lane_edges {}
for {set lane 0} {$lane < 8} {incr lane} {
  set group [list rx_clk_$lane rx_rst_n_$lane rx_valid_$lane]
  for {set bit 0} {$bit < 66} {incr bit} {
    lappend group "rx_data_$lane\[$bit\]"
  }
  set problem [on_edge $block $group south]
  expect {$problem eq ""} "lane $lane pins on the south edge $problem"
  if {$problem ne ""} {
    continue
  }
  set group_xs [lsort -integer [xs $block $group]]
  expect {[lindex $group_xs end] <= $centre} "lane $lane pins lie in the west half"
  lappend lane_edges [lindex $group_xs 0] [lindex $group_xs end]
  set clock_rank [lsearch -exact $group_xs [lindex [xs $block rx_clk_$lane] 0]]
  expect {abs($clock_rank - ([llength $group_xs] - 1) / 2.0) <= 1} "rx_clk_$lane is in the middle of its group ($clock_rank of [llength $group_xs])"
}
expect {[increasing $lane_edges]} "lane groups lie in lane order, lane 0 westmost"
set ddc {}
for {set bit 127} {$bit >= 0} {incr bit -1} {
  lappend ddc "ddc_data\[$bit\]"
}
set problem [on_edge $block [concat $ddc ddc_valid] south]
expect {$problem eq ""} "DDC pins on the south edge $problem"
if {$problem eq ""} {
  set ddc_xs [xs $block $ddc]
  expect {[tcl::mathfunc::min {*}$ddc_xs] >= $centre} "DDC pins lie in the east half"
  expect {[increasing $ddc_xs]} "DDC bus runs from phase 7 in the west to phase 0"
}
set north {core_clk core_rst_n cfg_clk cfg_rst_n scan_clk scan_mode scan_en}
foreach port [$block getBTerms] {
  if {[regexp {^(s_axi_|scan_in|scan_out)} [$port getName]]} {
    lappend north [$port getName]
  }
}
set problem [on_edge $block $north north]
expect {$problem eq ""} "clock, reset, AXI and scan pins on the north edge $problem"

# routing layers: no signal wire above M7
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
      incr high
      break
    }
  }
}
expect {$high == 0} "$high signal nets with wires on M8 or M9"

# scan: every flop on a chain, chains within one domain and at most the limit
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match AO22* $master]} {
      return [$driver getName]
    }
    set iterm [expr {[string match ICG* $master] ? [$driver findITerm CLK] : [$driver findITerm A]}]
    if {$iterm eq "NULL"} {
      return $master
    }
  }
  return ""
}
# SI pins and ports that a net reaches, through the buffers and inverters that repair added
proc reach {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach port [$current getBTerms] {
      lappend ports [$port getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
                || ([string match scan_in_gate* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}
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
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}
set plain 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr flops
  }
}
expect {$plain == 0} "$plain flip-flops without scan"
set limit [setting $settings SCC_SCAN_CHAIN_LIMIT]
set on_chain 0
set roots {}
for {set chain 0} {$chain < 32} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set visited [dict create]
  set broken ""
  set reaches_out 0
  while 1 {
    lassign [reach $net] next ports
    if {"scan_out\[$chain\]" in $ports} {
      set reaches_out 1
    }
    if {![llength $next]} {
      break
    }
    if {[llength $next] > 1} {
      set broken "a QN reaches [llength $next] SI pins"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $visited $flop]} {
      set broken "the chain loops"
      break
    }
    dict set visited $flop 1
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  expect {$broken eq "" && $reaches_out} "chain $chain runs from scan_in to scan_out $broken"
  set gate [$block findInst scan_in_gate$chain]
  expect {$gate ne "NULL" && [[$gate findITerm B] getNet] ne "NULL"} "chain $chain enters through its scan_en gate"
  expect {[llength $order] > 0 && [llength $order] <= $limit} "chain $chain holds [llength $order] flops, at most $limit"
  incr on_chain [llength $order]
  set chain_roots [lsort -unique [lmap flop $order {clock_root $flop}]]
  expect {[llength $chain_roots] == 1} "chain $chain stays in one clock domain ($chain_roots)"
  lappend roots $chain $chain_roots
  if {[llength $order]} {
    set last [lindex $order end]
    set source [data_source [$last findITerm D]]
    set first_stage [expr {$source eq "port" || ($source ne "" && [string match SDFH* [[$source getMaster] getName]]
      && [clock_root $source] ne [clock_root $last])}]
    expect {!$first_stage} "chain $chain does not end on a synchronizer's first stage"
  }
}
expect {$on_chain == $flops} "$on_chain of $flops scan flops are on a chain"
set lane_roots {}
foreach {chain chain_roots} $roots {
  if {$chain < 8} {
    expect {[string first "g_lane\[$chain\]." [string map {\\ {}} $chain_roots]] >= 0} "chain $chain is lane $chain's ($chain_roots)"
  } elseif {$chain == 8} {
    expect {[string match *cfg* $chain_roots]} "chain 8 is the register block's ($chain_roots)"
  } else {
    expect {[string match *core* $chain_roots]} "chain $chain is the core's ($chain_roots)"
  }
}

puts "$passes passed, $opens open, $failures failed"
exit [expr {$failures > 0}]
