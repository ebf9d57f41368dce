# Pin plan: lanes south-west, DDC bus south-east, clocks, AXI and scan north

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$block dbuToMicrons [$die xMax]]
set die_height [$block dbuToMicrons [$die yMax]]
set core_left [$block dbuToMicrons [$core xMin]]
set core_right [$block dbuToMicrons [$core xMax]]
set core_width [expr {$core_right - $core_left}]
set centre [expr {$die_width / 2.0}]

# The north edge's plan mixes places that follow the core's width (lane
# strips, chain slices) with fixed offsets from the centre and from each
# other, drawn for the core of releases 1.0 to 1.2 (271.35 um). On a wider
# core every such offset grows by the ratio of the widths, so that each
# wished place is the same affine map of its place on that core and the
# north edge keeps its pin order.
set plan_scale [expr {$core_width / 271.350}]

# M5 tracks, every fourth one at most
set track_offset 0.012
set track_pitch 0.048
set pin_spacing [expr {4 * $track_pitch}]

# Places pins in the given order along one edge, each at or east of its wish.
proc place_edge {edge pins} {
  upvar die_height die_height track_offset offset track_pitch pitch pin_spacing spacing
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set last -1e9
  foreach {name wish} $pins {
    set x [expr {max($wish, $last + $spacing)}]
    set x [expr {$offset + ceil(($x - $offset) / $pitch - 1e-6) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.200} \
      -force_to_die_boundary
    set last $x
  }
}

# Spreads names evenly over [from, to] as a name and wish list.
proc spread {names from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set pins {}
  set index 0
  foreach name $names {
    lappend pins $name [expr {$from + $index * $step}]
    incr index
  }
  return $pins
}

# south-west: one strip a lane, lane 0 westmost, rx_clk_i in the middle of its group
set strip_width [expr {$core_width / 2.0 / 8}]
set south {}
for {set lane 0} {$lane < 8} {incr lane} {
  set group {}
  for {set bit 65} {$bit >= 33} {incr bit -1} {
    lappend group "rx_data_$lane\[$bit\]"
  }
  lappend group rx_valid_$lane rx_clk_$lane rx_rst_n_$lane
  for {set bit 32} {$bit >= 0} {incr bit -1} {
    lappend group "rx_data_$lane\[$bit\]"
  }
  set group_width [expr {([llength $group] - 1) * $pin_spacing}]
  set strip_centre [expr {$core_left + ($lane + 0.5) * $strip_width}]
  lappend south {*}[spread $group [expr {$strip_centre - $group_width / 2}] [expr {$strip_centre + $group_width / 2}]]
}

# south-east: phase 7 westmost, over the corrector west of the waveform banks
set ddc {}
for {set bit 127} {$bit >= 0} {incr bit -1} {
  lappend ddc "ddc_data\[$bit\]"
}
lappend ddc ddc_valid
set bank_width [$block dbuToMicrons [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set banks_east [expr {$core_right - 2 * $bank_width - 12.0}]
lappend south {*}[spread $ddc [expr {$centre + 4.0}] $banks_east]
place_edge south $south

# north: lane chains above their strips, clocks and resets at the centre,
# AXI east of them, core chains spread over the whole edge
set north {}
for {set lane 0} {$lane < 8} {incr lane} {
  set strip_centre [expr {$core_left + ($lane + 0.5) * $strip_width}]
  lappend north "scan_in\[$lane\]" [expr {$strip_centre - 1.0 * $plan_scale}] \
    "scan_out\[$lane\]" [expr {$strip_centre + 1.0 * $plan_scale}]
}
for {set chain 9} {$chain < 32} {incr chain} {
  set slice_centre [expr {$core_left + ($chain - 9 + 0.5) * $core_width / 23}]
  lappend north "scan_in\[$chain\]" [expr {$slice_centre - 0.5 * $plan_scale}] \
    "scan_out\[$chain\]" [expr {$slice_centre + 0.5 * $plan_scale}]
}
set controls {scan_mode scan_en scan_clk core_rst_n core_clk cfg_clk cfg_rst_n}
set control_spacing [expr {4 * $pin_spacing * $plan_scale}]
lappend north {*}[spread $controls [expr {$centre - 3 * $control_spacing}] [expr {$centre + 3 * $control_spacing}]]
set axi {}
foreach port [$block getBTerms] {
  if {[string match s_axi_* [$port getName]]} {
    lappend axi [$port getName]
  }
}
set axi [lsort -dictionary $axi]
set axi_from [expr {$centre + 8.0 * $plan_scale}]
set axi_to [expr {$axi_from + [llength $axi] * $pin_spacing * 2 * $plan_scale}]
lappend north {*}[spread $axi $axi_from $axi_to]
lappend north "scan_in\[8\]" [expr {$axi_to + 2.0 * $plan_scale}] "scan_out\[8\]" [expr {$axi_to + 3.0 * $plan_scale}]
place_edge north [lsort -real -stride 2 -index 1 $north]

# every port has a place
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 910 "port [$port getName] has no place in the pin plan"
  }
}
