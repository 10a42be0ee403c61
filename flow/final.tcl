read_db $::env(FLOW_DIR)/eco.odb
source flow/timing.tcl
source flow/checks.tcl
source flow/port_balance.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set results $::env(FLOW_DIR)/results/asap7/prattle_mc/base

# parasitics of the repaired wires, from flow/final_extract.tcl
# The constraints come after them, as in the repair stage, so that the port
# budgets count from the register that sign-off takes.
set spef $::env(FLOW_DIR)/final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef

# last threshold swaps
# The repair stage estimates the nets that it reroutes, and extraction can
# still find a few picoseconds of setup missing. The cells of such paths move
# to the next faster threshold voltage, which keeps their outline and pins,
# so the wires and their parasitics stay as they are. Swaps go on until
# +12 ps at SS, 2 ps above sign-off's goal, since sign-off read 0.7 ps above
# this stage in r15 and the gap is not always in the design's favour.
proc faster_master {master} {
  set name [$master getName]
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $name]} {
      set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$faster ne "NULL" && [$faster getWidth] == [$master getWidth]} {
        return $faster
      }
      return ""
    }
  }
  return ""
}

set swapped {}
for {set pass 0} {$pass < 20 && [worst_slack -corner slow -max] < 12} {incr pass} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 12] {
    foreach point [get_property $path_end points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL"} {
        continue
      }
      set inst [sta::sta_to_db_inst $inst]
      if {$inst ne "NULL"} {
        dict set candidates [$inst getName] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set faster [faster_master [$inst getMaster]]
    if {$faster ne ""} {
      replace_cell $name [$faster getName]
      lappend swapped $name
      incr count
    }
  }
  if {$count == 0} {
    break
  }
}

# The fillers beside a swapped cell carry the old implant, so the rows are
# filled again.
if {[llength $swapped] > 0} {
  remove_fillers
  set fill_cells {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
file copy -force $spef $results/6_final.spef

set summary [open $reports/final.rpt w]
puts $summary "cells moved to a faster threshold: [llength [lsort -unique $swapped]]"
foreach {corner side} {slow max slow min fast max fast min} {
  puts $summary [format "%-4s %-3s worst slack %8.1f ps, total negative slack %10.1f ps" $corner $side \
    [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
}
foreach line [clock_tree_lines] {
  puts $summary $line
}
foreach line [port_register_lines] {
  puts $summary $line
}
# The clock-pin limit is 60 ps at TT; SS reads 6 to 14% above TT, so the
# SS figure here bounds it from above.
puts $summary "SS [clock_pin_slew_line 60]"
close $summary
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_hold_slow.rpt
report_checks -path_delay max -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_setup_fast.rpt

source flow/picture.tcl
unit_picture $results/6_final.odb $reports/final.png 1600
exec convert $reports/final.png -resize 480x $reports/final_small.png

# longest nets
# Each of the longest signal nets is listed with the units at its ends, from
# the same unit rule as the picture, and the worst slew at its loads.
set labels [unit_labels]
set unit_names [lmap {unit prefixes} $picture_units {set unit}]
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} {
    continue
  }
  set box [$net getTermBBox]
  lappend spans [list [expr {[$box dx] + [$box dy]}] $net]
}
set long_nets [open $reports/final_long_nets.rpt w]
puts $long_nets "span um  slew ps  driver unit -> load units  net"
foreach span [lrange [lsort -integer -decreasing -index 0 $spans] 0 19] {
  set net [lindex $span 1]
  set driver_unit -
  set load_units {}
  set worst_slew 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    set unit [expr {[dict exists $labels $name] ? [lindex $unit_names [dict get $labels $name]] : "other"}]
    if {[$iterm isOutputSignal]} {
      set driver_unit $unit
    } else {
      dict set load_units $unit 1
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
      set worst_slew [expr {max($worst_slew, $slew)}]
    }
  }
  puts $long_nets [format "%7.1f  %7.1f  %s -> %s  %s" [ord::dbu_to_microns [lindex $span 0]] $worst_slew \
    $driver_unit [join [dict keys $load_units] ", "] [$net getName]]
}
close $long_nets
