# Delay cells on port paths that miss hold

# The scan inputs and reset pins reach one register each, through their port
# buffer, and their hold in shift and on scan_in in func is set by a 0 ns
# minimum delay against the mean arrival of a long tree. The flow's hold
# repair gave up on these (RSZ-0064), so delay cells are added here in front
# of each endpoint, one at a time, while the endpoint keeps its setup margin.
# Each cell is named port_hold_* and kept from later repair.
set ::scc_port_hold_cell BUFx2_ASAP7_75t_R
set ::scc_port_hold_ports {scan_in[*] core_rst_n cfg_rst_n rx_rst_n_*}

# register pins read from each port, through its buffers, as {port pin}
proc port_hold_endpoints {} {
  set block [ord::get_db_block]
  set endpoints {}
  foreach port [get_ports $::scc_port_hold_ports] {
    set name [get_name $port]
    set queue [list [[$block findBTerm $name] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        } else {
          lappend endpoints [list $name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
        }
      }
    }
  }
  return $endpoints
}

proc pin_location {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set block [ord::get_db_block]
  return [list [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]]]
}

# hold_margin and setup_margin in ps; estimate is the parasitics command to run
proc fix_port_hold {hold_margin setup_margin estimate} {
  set endpoints [port_hold_endpoints]
  if {![llength $endpoints]} {
    error "port_hold: no register reads $::scc_port_hold_ports"
  }
  set added 0
  set done {}
  for {set pass 0} {$pass < 20} {incr pass} {
    set inserted 0
    foreach entry $endpoints {
      lassign $entry port pin
      set name [get_full_name $pin]
      if {[dict exists $done $name]} {
        continue
      }
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $hold_margin} {
        dict set done $name "hold [format %.1f $hold] ps, setup [format %.1f $setup] ps"
        continue
      }
      if {$setup < $setup_margin + 25} {
        dict set done $name "left at hold [format %.1f $hold] ps, setup [format %.1f $setup] ps"
        continue
      }
      set label [regsub -all {\W+} $port _]
      set index 0
      while {[get_cells -quiet port_hold_${label}_$index] ne ""} {
        incr index
      }
      insert_buffer -buffer_cell $::scc_port_hold_cell -load_pins $pin -location [pin_location $pin] \
        -buffer_name port_hold_${label}_$index -net_name port_hold_${label}_net$index
      set_dont_touch [get_cells port_hold_${label}_$index]
      incr inserted
      incr added
    }
    if {!$inserted} {
      break
    }
    {*}$estimate
  }
  foreach entry $endpoints {
    set name [get_full_name [lindex $entry 1]]
    set result [expr {[dict exists $done $name] ? [dict get $done $name] : "not settled after 20 passes"}]
    puts "port_hold: [lindex $entry 0] -> $name: $result"
  }
  puts "port_hold: $added delay cells"
}
