set platform_dir $::env(PLATFORM_DIR)

suppress_message STA 1212

# The kit's FF RVT library of simple gates is a later release whose XOR arcs
# differ in type from the SS one, and every such arc is reported.
suppress_message STA 1111

proc read_corner_liberty {corner process} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # the banks have one view only, read into both corners
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

define_corners slow fast
read_corner_liberty slow SS
read_corner_liberty fast FF

# A pattern that matches nothing is only a warning in OpenSTA. Read the
# constraints into a string as well and stop the stage on any such warning.
proc read_constraints {} {
  foreach sdc $::env(SDC) {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING STA-\d+\].*not found.*$} $messages unmatched]} {
      error "$sdc: a constraint matches nothing: $unmatched"
    }
  }
}

# hold buffers by class
# A buffer that repair added is counted by where its string of new buffers
# ends: a scan input (shift paths), a port at either end (ports), or any
# other pin (functional paths).
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc hold_buffer_classes {before} {
  set block [ord::get_db_block]
  set added [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  set classes [dict create shift 0 functional 0 ports 0]
  dict for {name inst} $added {
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      continue
    }
    set class functional
    set net [[$inst findITerm A] getNet]
    while {1} {
      if {[llength [$net getBTerms]] > 0} {
        set class ports
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![dict exists $added [[$driver getInst] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$class eq "functional"} {
      set frontier [list [[$inst findITerm Y] getNet]]
      while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[llength [$net getBTerms]] > 0} {
          set class ports
          break
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[dict exists $added [$load getName]]} {
            lappend frontier [[$load findITerm Y] getNet]
          } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            set class shift
          }
        }
      }
    }
    dict incr classes $class
  }
  return $classes
}

# registers on port paths
# Flops reached from an input port, or reaching an output port, through
# logic alone. Clock, reset and scan ports are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(core_clk|pclk|core_rst_n|presetn|m_axi_aresetn|scan_)} $name]} {
      continue
    }
    set seen [dict create]
    set frontier [list $net]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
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

# tree at the registers
# Insertion is the registers' mean latency and skew the spread of their
# latencies, clock gates and banks left out. The registers on port paths
# are given against that mean, since port budgets count from it.
proc clock_tree_lines {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set ports [dict create]
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set lines {}
  foreach clock {core_clk pclk} {
    foreach corner {slow fast} {
      set times {}
      set port_times {}
      foreach {pin corners} [dict get $latencies $clock] {
        set time [expr {[dict get $corners $corner] * 1e12}]
        lappend times $time
        if {[dict exists $ports [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
          lappend port_times $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%-8s %-4s registers %5d, insertion %6.1f ps (%6.1f to %6.1f), skew %5.1f ps" \
        $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      if {[llength $port_times] > 0} {
        append line [format ", %d port registers %+.1f to %+.1f ps from the mean" [llength $port_times] \
          [expr {[tcl::mathfunc::min {*}$port_times] - $mean}] [expr {[tcl::mathfunc::max {*}$port_times] - $mean}]]
      }
      lappend lines $line
    }
  }
  return $lines
}

# clock-pin slews
# The worst slew, in ps and over the corners read, at every register and
# bank clock pin on a clock net; clock gates and tree buffers are left out.
# Keyed by the odb pin.
proc clock_pin_slews {} {
  worst_slack -max
  set slews [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
      dict set slews $iterm [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
    }
  }
  return $slews
}

proc clock_pin_slew_line {limit} {
  set slews [clock_pin_slews]
  set worst_pin ""
  set worst 0
  set over 0
  dict for {iterm slew} $slews {
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [$iterm getName]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  return [format "clock pins %d, worst slew %.1f ps at %s, %d over %.0f ps" \
    [dict size $slews] $worst $worst_pin $over $limit]
}
