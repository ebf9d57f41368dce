# Detailed route of an ECO's changed nets alone, with every other net held as
# it is. Run by eco/apply.tcl in a session of its own, which reads the
# patched database as DEF (the router stops on pins of untouched nets when it
# runs on the whole routed database). Every net that keeps its wires becomes a
# special net whose shapes are special wiring, so that the router sees them
# as fixed metal and routes only the nets listed in changed.txt, along their
# global route guides. Their wiring is written as wire-encoder steps for
# eco/apply.tcl to copy into the patched database.
#
# In SCC_SCRATCH_DIR: patched.def, changed.txt (one net a line),
# changed.guide and keepouts.txt (obstructions that eco/apply.tcl asks for).
# Writes wires.txt and drc.rpt there. LEFs as the flow reads
# them (TECH_LEF, SC_LEF, ADDITIONAL_LEFS).

source [file join [file dirname [info script]] wires.tcl]
set dir $::env(SCC_SCRATCH_DIR)
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $dir/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# keep-outs: obstructions on a layer, one a line (LAYER X0 Y0 X1 Y1)
set file [open $dir/keepouts.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line layer x0 y0 x1 y1
  if {[$tech findLayer $layer] eq "NULL"} {
    error "scratch: keep-out on unknown layer $layer"
  }
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  puts "scratch: keep-out on $layer at $x0 $y0 $x1 $y1"
}
close $file

set file [open $dir/changed.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "scratch: no net $name in patched.def"
  }
  if {[$net getWire] ne "NULL"} {
    error "scratch: changed net $name still has wires"
  }
  dict set changed $name $net
}
close $file

# Held nets: each shape of a routed net becomes a special box, the wire goes
set held 0
set shapes 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "scratch: $held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

read_guides $dir/changed.guide
# the flow's own detailed route settings, and its routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $dir/drc.rpt -verbose 1]
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
if {[info exists ::env(DISABLE_VIA_GEN)] && $::env(DISABLE_VIA_GEN) ne ""} {
  lappend route_args -disable_via_gen
}
# A violation against held metal cannot be repaired here, so the route stops
# after SCC_SCRATCH_END_ITER passes and eco/apply.tcl routes the held nets
# that the report names as well.
if {[info exists ::env(SCC_SCRATCH_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(SCC_SCRATCH_END_ITER)
}
file delete $dir/drc.rpt
detailed_route {*}$route_args
if {[file exists $dir/drc.rpt] && [file size $dir/drc.rpt] > 0} {
  error "scratch: the route leaves violations, see $dir/drc.rpt"
}

# wire-encoder steps of each routed net, and of the block vias that they use
set out [open $dir/wires.txt w]
set used_vias {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    error "scratch: $name has no wires after the route"
  }
  set used_vias [dict merge $used_vias [write_wire_steps $out $net]]
}
write_via_boxes $out $used_vias
close $out
puts "scratch: [dict size $changed] nets routed and written to $dir/wires.txt"
