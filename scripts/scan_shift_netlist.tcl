# Scan chains of a placed or routed database against the chain file, and its netlist for the shift simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)
set log [open $out/structure.log w]
set misses 0

proc miss {text} {
  global log misses
  puts $log "MISS $text"
  incr misses
}

# chain file
set file [open $::env(SCAN_CHAINS)]
if {[gets $file] ne "chain\tposition\tflop"} {
  error "$::env(SCAN_CHAINS): header is not chain, position, flop"
}
set chains [dict create]
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  lassign $fields chain position name
  if {[llength $fields] != 3 || ![string is digit -strict $chain] || ![string is digit -strict $position] || $name eq ""} {
    error "$::env(SCAN_CHAINS) line $line_number not parsed: $line"
  }
  set chain [scan $chain %d]
  set length [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {[scan $position %d] != $length} {
    error "$::env(SCAN_CHAINS) line $line_number: chain $chain position $position, expected $length"
  }
  dict lappend chains $chain $name
}
close $file

set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
if {$ports == 0 || [dict size $chains] != $ports} {
  error "$ports scan_in ports, [dict size $chains] chains in the file"
}
for {set chain 0} {$chain < $ports} {incr chain} {
  if {![dict exists $chains $chain] || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    error "chain $chain has no flops in the file or no scan_out port"
  }
}

# Every flop named once, and every register of the netlist named
set listed [dict create]
dict for {chain names} $chains {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      error "chain $chain: $name is not a scan flop of the netlist"
    }
    if {[dict exists $listed $name]} {
      error "$name is listed twice"
    }
    dict set listed $name $chain
  }
}
set registers 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    incr registers
    if {![dict exists $listed [$inst getName]]} {
      miss "register [$inst getName] ([[$inst getMaster] getName]) is on no chain"
    }
  }
}
puts $log "registers [dict size $listed] listed of $registers in the netlist"

# on request, one chain skips the flop before its middle one
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  set names [dict get $chains $::env(SCAN_BREAK)]
  set middle [expr {[llength $names] / 2}]
  set bypassed [$block findInst [lindex $names [expr {$middle - 1}]]]
  set scan_input [[$block findInst [lindex $names $middle]] findITerm SI]
  set net [[$bypassed findITerm SI] getNet]
  $scan_input disconnect
  $scan_input connect $net
  puts $log "broken on request: chain $::env(SCAN_BREAK) bypasses [$bypassed getName]"
}

# The driver of a net through buffers and inverters: {port NAME {} inversions},
# {cell INSTANCE PIN inversions} or {open}.
proc trace {net} {
  set inversions 0
  while 1 {
    if {$net eq "NULL"} {
      return {open}
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] {} $inversions]
        }
      }
      return {open}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master] && ![string match scan_in_gate* [$inst getName]]} {
      return [list cell $inst [[$driver getMTerm] getName] $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Functional clock of each flop, found through the tree and the clock gates
# to the clock mux, whose A1 input must be scan_clk.
set clock_of_net [dict create]
set domain [dict create]
foreach name [dict keys $listed] {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {![dict exists $clock_of_net $net]} {
    set source [trace $net]
    while {[lindex $source 0] eq "cell" && [string match ICG* [[[lindex $source 1] getMaster] getName]]} {
      set source [trace [[[lindex $source 1] findITerm CLK] getNet]]
    }
    set clock unknown
    if {[lindex $source 0] eq "cell" && [string match AO22* [[[lindex $source 1] getMaster] getName]]} {
      set mux [lindex $source 1]
      set scan [trace [[$mux findITerm A1] getNet]]
      set functional [trace [[$mux findITerm B1] getNet]]
      if {[lrange $scan 0 1] eq {port scan_clk} && [lindex $functional 0] eq "port"} {
        set clock [lindex $functional 1]
      }
    }
    dict set clock_of_net $net $clock
  }
  dict set domain $name [dict get $clock_of_net $net]
}

# core_clk and cfg_clk are timed together, so a register that crosses
# between them is no synchronizer.
proc related {clock} {
  return [expr {$clock eq "cfg_clk" ? "core_clk" : $clock}]
}

proc port_clock {port} {
  if {[regexp {^rx_(data|valid)_(\d+)} $port -> kind lane]} {
    return rx_clk_$lane
  }
  if {[string match s_axi_* $port]} {
    return core_clk
  }
  return asynchronous
}

# A synchronizer's first stage reads a port or register of another clock
# through buffers only. The RTL names it stage0 in both synchronizers.
set first_stages [dict create]
foreach name [dict keys $listed] {
  set source [trace [[[$block findInst $name] findITerm D] getNet]]
  set from ""
  if {[lindex $source 0] eq "port"} {
    set from [port_clock [lindex $source 1]]
  } elseif {[lindex $source 0] eq "cell" && [dict exists $domain [[lindex $source 1] getName]]} {
    set from [related [dict get $domain [[lindex $source 1] getName]]]
  }
  set crossing [expr {$from ne "" && $from ne [related [dict get $domain $name]]}]
  set named [string match {*.stage0*} $name]
  if {$crossing || $named} {
    dict set first_stages $name [expr {$crossing + 2 * $named}]
  }
}
set kinds [lmap kind [dict values $first_stages] {string map {1 structure 2 name 3 both} $kind}]
puts $log "synchronizer first stages [dict size $first_stages]: found by structure and name\
  [llength [lsearch -all $kinds both]], structure only [llength [lsearch -all $kinds structure]],\
  name only [llength [lsearch -all $kinds name]]"

# Each chain followed pin by pin, with the inverters on its way
set expected [open $out/expected.tsv w]
puts $expected "chain\tlength\tinverters\tinverted\tclock\tfirst\tlast"
dict for {chain names} [lsort -integer -stride 2 $chains] {
  set inversions 0
  set previous "port scan_in\[$chain\]"
  foreach name $names {
    set source [trace [[[$block findInst $name] findITerm SI] getNet]]
    lassign $source kind object pin
    set driver [expr {$kind eq "cell" ? "cell [$object getName]/$pin" : "$kind $object"}]
    if {$driver ne $previous} {
      miss "chain $chain: SI of $name is driven by $driver, not by $previous"
    } else {
      incr inversions [lindex $source 3]
    }
    set previous "cell $name/QN"
  }
  set source [trace [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {[lindex $source 0] ne "cell" || [[lindex $source 1] getName] ne [lindex $names end] || [lindex $source 2] ne "QN"} {
    miss "chain $chain: scan_out is not driven by the QN of [lindex $names end]"
  } else {
    incr inversions [lindex $source 3]
  }

  set clocks [lsort -unique [lmap name $names {dict get $domain $name}]]
  if {[llength $clocks] != 1 || $clocks eq "unknown"} {
    miss "chain $chain: clocks $clocks"
  }

  set last [lindex $names end]
  if {[dict exists $first_stages $last]} {
    miss "chain $chain ends on the synchronizer first stage $last"
  }
  foreach name [lrange $names 0 end-1] next [lrange $names 1 end] {
    if {[dict exists $first_stages $name]} {
      lassign [trace [[[$block findInst $next] findITerm D] getNet]] kind object
      if {$kind ne "cell" || [$object getName] ne $name} {
        miss "chain $chain: synchronizer first stage $name is followed by $next, which does not read it"
      }
    }
  }

  set length [llength $names]
  puts $expected "$chain\t$length\t$inversions\t[expr {($length + $inversions) % 2}]\t[join $clocks ,]\t[lindex $names 0]\t$last"
}
close $expected

puts $log "structural misses $misses"
close $log

# Power pins stay out, so the cell models need no supplies.
write_verilog $out/scc_shift.v
