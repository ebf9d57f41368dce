# A net's wiring as wire-encoder steps in a text file, and back: how the ECO
# carries the changed nets' routes from its scratch session
# (eco/scratch_route.tcl) into the patched database (eco/apply.tcl). Each
# step is a Tcl list. Junctions name the step number of the point or via
# that a branch starts from, as the decoder gives it, and are mapped to the
# encoder's own numbers when copied.

# Writes the steps of one net; returns a dict of the block vias they use.
proc write_wire_steps {out net} {
  set name [$net getName]
  set wire [$net getWire]
  set used {}
  set decoder [odb::new_dbWireDecoder]
  puts $out [list net $name]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_PATH} {
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        error "wires: $name has a non-default rule, which the copy does not carry"
      }
      puts $out [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        error "wires: $name has a non-default rule, which the copy does not carry"
      }
      puts $out [list junction [$decoder getJunctionValue] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_SHORT} {
      puts $out [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_VWIRE} {
      puts $out [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      puts $out [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      puts $out [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      dict set used [$via getName] $via
      puts $out [list via [$decoder getJunctionId] [$via getName]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      puts $out [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder gives a patch's offsets only by reference, so they are
      # read from the wire's own data: the patch step and its three operands.
      set id [$decoder getJunctionId]
      if {([$wire getOpcode $id] & 31) != 14} {
        error "wires: $name: step $id is not a patch"
      }
      set rect {}
      for {set i 0} {$i < 4} {incr i} {
        if {$i && ([$wire getOpcode [expr {$id + $i}]] & 31) != 11} {
          error "wires: $name: patch $id lacks its operands"
        }
        lappend rect [$wire getData [expr {$id + $i}]]
      }
      puts $out [list rect {*}$rect]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      puts $out [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      puts $out [list bterm [[$decoder getBTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } else {
      error "wires: $name has wire step $op, which the copy does not carry"
    }
  }
  odb::delete_dbWireDecoder $decoder
  puts $out [list end $name [$wire length]]
  return $used
}

# Block vias as boxes, so that a database without them can make them.
proc write_via_boxes {out vias} {
  dict for {name via} $vias {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $out [list via_boxes $name $boxes]
  }
}

# Copies the nets of a steps file into the block; returns their names. Each
# net must be without wires. A block via of the same name must have the same
# boxes; a missing one is made.
proc read_wire_steps {block path} {
  set tech [[$block getDataBase] getTech]
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    if {[lindex $line 0] ne "via_boxes"} {
      continue
    }
    lassign $line - name boxes
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
      }
      puts "wires: block via $name made"
    } else {
      set have {}
      foreach box [$via getBoxes] {
        lappend have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {[lsort $have] ne [lsort $boxes]} {
        error "wires: block via $name differs from the one that the route used"
      }
    }
  }
  set encoder [odb::new_dbWireEncoder]
  set names {}
  foreach line $lines {
    set rest [lassign $line step]
    switch -- $step {
      net {
        set name [lindex $rest 0]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "wires: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
          error "wires: $name has wires already"
        }
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        set ids {}
        lappend names $name
      }
      path {
        lassign $rest layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $rest id type
        $encoder newPath [dict get $ids $id] $type
      }
      short {
        lassign $rest id layer type
        $encoder newPathShort [dict get $ids $id] [$tech findLayer $layer] $type
      }
      vwire {
        lassign $rest id layer type
        $encoder newPathVirtualWire [dict get $ids $id] [$tech findLayer $layer] $type
      }
      point {
        lassign $rest id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $rest id x y ext
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $rest id via
        dict set ids $id [$encoder addVia [$block findVia $via]]
      }
      tech_via {
        lassign $rest id via
        dict set ids $id [$encoder addTechVia [$tech findVia $via]]
      }
      rect {
        $encoder addRect {*}$rest
      }
      iterm {
        lassign $rest inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $rest 0]]
      }
      end {
        lassign $rest name length
        $encoder end
        if {[$wire length] != $length} {
          error "wires: $name has [$wire length] wire steps after the copy, $length in the route"
        }
      }
      via_boxes {
      }
      default {
        error "wires: unknown step $step in $path"
      }
    }
  }
  odb::delete_dbWireEncoder $encoder
  return $names
}
