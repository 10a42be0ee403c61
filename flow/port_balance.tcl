# port registers near the mean arrival
# Port budgets count from the mean clock arrival at the registers, and the
# specification's clocks limit holds every register on a port path within
# 5% of the period (47.15 ps) of that mean at every corner. The tree report's
# set (port_registers in flow/timing.tcl) leaves the scan ports out, but the
# first and last flops of each scan chain are on port paths too, through
# scan_in and scan_out. Sourced after flow/timing.tcl, by the ECO and the
# final report.

# Flops reached from a scan_in port, or reaching a scan_out port, through
# logic alone: the ends of the scan chains.
proc chain_end_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [$bterm getName]]} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set seen [dict create]
    set frontier [list $net]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {($output ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
            lappend frontier [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# {clock {instance {corner ps}}}: each register on a port path, scan chain
# ends included, against its clock's mean arrival at the registers (banks
# left out, as in the tree report).
proc port_register_offsets {} {
  set names [dict create]
  foreach name [concat [port_registers] [chain_end_registers]] {
    dict set names $name 1
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set offsets [dict create]
  dict for {clock pins} $latencies {
    set sums [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      }
    }
    set count [dict size $pins]
    dict for {pin corners} $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![dict exists $names [$inst getName]]} {
        continue
      }
      dict for {corner time} $corners {
        dict set offsets $clock [$inst getName] $corner \
          [expr {($time - [dict get $sums $corner] / $count) * 1e12}]
      }
    }
  }
  return $offsets
}

# One line for each clock and corner: how many port registers, chain ends
# included, and their spread about the mean.
proc port_register_lines {} {
  set lines {}
  dict for {clock registers} [port_register_offsets] {
    foreach corner {slow fast} {
      set values [lmap {name corners} $registers {dict get $corners $corner}]
      lappend lines [format "%-8s %-4s %d port registers with the scan chain ends, %+.1f to %+.1f ps from the mean" \
        $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $lines
}

# Move late port registers up their tree.
# A port register more than limit ps after the mean at SS has its clock pin
# moved from its leaf net to the input net of that net's driver, when the
# driver is a tree buffer: it then gains that buffer's delay, about 25 ps,
# and stays behind the same clock gate. A register whose leaf is driven by
# a clock gate, or one that is early, is listed and left as it is. Returns
# the lines for the report.
proc balance_port_registers {limit} {
  set block [ord::get_db_block]
  set lines {}
  dict for {clock registers} [port_register_offsets] {
    dict for {name corners} $registers {
      set offset [dict get $corners slow]
      if {abs($offset) <= $limit} {
        continue
      }
      set inst [$block findInst $name]
      set clock_pin [$inst findITerm CLK]
      set leaf [$clock_pin getNet]
      set driver [$leaf getFirstOutput]
      set line [format "%s %s %+.1f ps at SS on %s" $clock $name $offset [$leaf getName]]
      if {$offset < 0} {
        lappend lines "$line: early, left as it is"
        continue
      }
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        lappend lines "$line: its leaf is not driven by a tree buffer, left as it is"
        continue
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      disconnect_pin [$leaf getName] [get_pins $name/CLK]
      connect_pin [$upper getName] [get_pins $name/CLK]
      lappend lines "$line: moved ahead of [[$driver getInst] getName], to [$upper getName]"
    }
  }
  return $lines
}
