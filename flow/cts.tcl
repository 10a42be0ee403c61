read_db $::env(FLOW_DIR)/place.odb
source flow/timing.tcl
source flow/checks.tcl
read_constraints
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The platform's clock wire is estimated at 51 ohm/um. The tree runs on M5,
# which has 19, so it is estimated from that layer.
set_wire_rc -clock -layer M5

# bank clock pins
# The tree builder would give the banks a macro tree of their own, balanced
# against the flops. Their pins are taken off the clock here and hung on an
# earlier point of the register tree once it is built, so that the banks are
# clocked ahead of the flops by their 50 ps of hold.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend bank_pins $iterm
    $iterm disconnect
  }
}

# clock gate sizes
# The gate wrapper maps to the smallest RVT gate. Its subtree then took 95 to
# 220 ps at SS (r10 tree probes), and the tree builder delays every other
# branch to match the deepest. Each gate is sized to the LVT gate for its
# load instead, which cut insertion by 25 ps and skew by 25 ps.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$loads <= 8} {
    set size x2
  } elseif {$loads <= 24} {
    set size x3
  } elseif {$loads <= 64} {
    set size x4
  } else {
    set size x5
  }
  replace_cell [$inst getName] ICG${size}_ASAP7_75t_L
}
detailed_placement

# clock trees
# The root drives the trunk across the core, so it is the largest buffer.
# The trunk and branches pick from three sizes, so that a short branch does
# not take a BUFx12. This cut skew by a further 15 ps (r10 tree probes).
# Leaf clusters span at most 30 um, and long branches get a buffer every
# 40 um: unbuffered, a 123 um branch to the east port registers took 98 ps
# in r10 and clocked 14 of them 57 ps after the mean at SS. In run r11 the
# port registers came within -22 to +36 ps of the mean at SS, and skew fell
# from 104 to 86 ps.
set clock_buffer_leaf [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clock_buffer_small [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set instances_before_tree [llength [$block getInsts]]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -distance_between_buffers 40 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set tree_buffers [expr {[llength [$block getInsts]] - $instances_before_tree}]

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# leaf spans
# The clock-pin limit is 60 ps at TT. The placement estimate lumps a clock
# net's wire, so it does not see the slew that a long leaf net loses: in run
# r11 a 113 um leaf net of u_aligner.lower_clk, driven by a BUFx24, gave
# 13.6 ps in the estimate and 68.3 ps at TT once routed. Of the routed leaf
# nets that span 60 um or less (sinks and driver, half perimeter), none
# gave more than 35.1 ps at TT (r11, 1,506 clock nets). A net that feeds
# clock pins and spans more is cut in two along its longer side, and each
# half is driven from its own centre. Behind a tree buffer, the buffer moves
# to the centre of one half and a twin on the same input net drives the
# other, so the sinks keep their level. Behind a clock gate, a BUFx8 (up to
# eight sinks) or a BUFx12 at each half's centre hangs on the gate's
# output. Cutting by distance from the driver instead left nets whose far
# half lay on both sides of the driver, and they stayed long (tree trials
# on r10's placement).
set leaf_span_limit 60
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc feeds_clock_pins {net} {
  foreach iterm [clock_sinks $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc long_leaf_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL" && [llength [clock_sinks $net]] > 0
        && [feeds_clock_pins $net] && [net_span $net] > $limit} {
      lappend nets $net
    }
  }
  return $nets
}
# sinks as {x y iterm}, and their centre
proc sink_points {iterms} {
  return [lmap iterm $iterms {
    set box [[$iterm getInst] getBBox]
    list [$box xMin] [$box yMin] $iterm
  }]
}
proc centre_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
}
proc place_at {inst centre} {
  $inst setLocation {*}$centre
  $inst setPlacementStatus PLACED
}
set leaf_splits 0
set leaf_nets_split {}
proc new_leaf_buffer {master input_net points} {
  global block leaf_splits
  set net [odb::dbNet_create $block clkleaf_net_$leaf_splits]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master clkleaf_$leaf_splits]
  incr leaf_splits
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  place_at $buffer [centre_of $points]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set long_nets [long_leaf_nets $leaf_span_limit]
  if {[llength $long_nets] == 0} {
    break
  }
  foreach net $long_nets {
    lappend leaf_nets_split [format "%s (%.0f um)" [$net getName] [net_span $net]]
    set driver_inst [[$net getFirstOutput] getInst]
    set points [sink_points [clock_sinks $net]]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set first [lrange $points 0 [expr {$half - 1}]]
    set second [lrange $points $half end]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      # one sink: the buffer moves to it
      if {[llength $first] > 0} {
        new_leaf_buffer [$driver_inst getMaster] [[$driver_inst findITerm A] getNet] $first
      }
      place_at $driver_inst [centre_of $second]
    } else {
      foreach part [list $first $second] {
        if {[llength $part] > 0} {
          new_leaf_buffer [expr {[llength $part] <= 8 ? $clock_buffer_small : $clock_buffer_leaf}] $net $part
        }
      }
    }
  }
  detailed_placement
}
set long_after [llength [long_leaf_nets $leaf_span_limit]]
puts "leaf splits $leaf_splits, leaf nets over $leaf_span_limit um after them $long_after"
estimate_parasitics -placement

# bank branch
# Each bank clock pin loads 25 fF, so every bank gets a buffer at its pin,
# and one more near their middle feeds the six from the tree.
# Arrivals are read from the timing graph, which is brought up to date
# first.
proc pin_arrival {iterm clock corner} {
  worst_slack -max
  set pin [sta::find_pin [$iterm getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

proc register_latencies {} {
  return [::clock_arrival::latencies [::clock_arrival::macros]]
}

proc mean_latency {latencies clock corner} {
  set times [lmap {pin corners} [dict get $latencies $clock] {dict get $corners $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set bank_x 0
set bank_y 0
foreach iterm $bank_pins {
  set box [$iterm getBBox]
  set bank_x [expr {$bank_x + ([$box xMin] + [$box xMax]) / 2 / [llength $bank_pins]}]
  set bank_y [expr {$bank_y + ([$box yMin] + [$box yMax]) / 2 / [llength $bank_pins]}]
}
set bank_pin [lindex [lsort -real -index 0 [lmap iterm $bank_pins {
  set box [$iterm getBBox]
  list [expr {abs([$box xMin] - $bank_x) + abs([$box yMin] - $bank_y)}] [$box xMin]
}]] 0]

set bank_net [odb::dbNet_create $block bank_clk]
$bank_net setSigType CLOCK
set tap_buffer [odb::dbInst_create $block $clock_buffer bank_clkbuf]
[$tap_buffer findITerm Y] connect $bank_net
$tap_buffer setLocation [lindex $bank_pin 1] [expr {int($bank_y)}]
$tap_buffer setPlacementStatus PLACED
set index 0
foreach iterm $bank_pins {
  set net [odb::dbNet_create $block bank_clk_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $clock_buffer bank_clkbuf_$index]
  [$buffer findITerm A] connect $bank_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect

# bank tap
# The branch takes the tree net whose fast-corner arrival lies closest to,
# and not after, the flops' mean less the lead and the branch's own delay,
# counting 1 ps for each 10 um of distance. The branch delay is guessed
# first and then measured on the chosen tap, so the choice is made twice.
set bank_lead 60
set branch_delay 40
set flop_mean [mean_latency [register_latencies] core_clk fast]
for {set pass 0} {$pass < 2} {incr pass} {
  set tap_target [expr {$flop_mean - $bank_lead - $branch_delay}]
  set tap_net ""
  set tap_rank {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match bank_clk* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[catch {pin_arrival $driver core_clk fast} arrival] || $arrival > $tap_target} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [ord::dbu_to_microns [expr {abs([$box xMin] - $bank_x) + abs([$box yMin] - $bank_y)}]]
    set rank [expr {$tap_target - $arrival + $distance / 10.0}]
    if {$tap_net eq "" || $rank < $tap_rank} {
      set tap_net $net
      set tap_arrival $arrival
      set tap_rank $rank
    }
  }
  if {$tap_net eq ""} {
    error "no net of the tree reaches the banks $bank_lead ps ahead of the flops"
  }
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tap_net
  estimate_parasitics -placement
  set bank_latest [tcl::mathfunc::max {*}[lmap iterm $bank_pins {pin_arrival $iterm core_clk fast}]]
  set branch_delay [expr {$bank_latest - $tap_arrival}]
  puts [format "bank tap %s at %.1f ps, banks by %.1f ps, %.1f ps ahead of the flops' mean" \
    [$tap_net getName] $tap_arrival $bank_latest [expr {$flop_mean - $bank_latest}]]
}

detailed_placement

# Port budgets follow the tree, so the constraints are read again once it
# is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Timing is repaired at both corners with propagated clocks. Hold keeps a
# 10 ps margin, as hold inside the block reads 4 to 6 ps worse in flat timing.
repair_timing -setup
set before_hold [instance_names]
repair_timing -hold -hold_margin 10
set hold_classes [hold_buffer_classes $before_hold]
set hold_buffers [tcl::mathop::+ {*}[dict values $hold_classes]]

detailed_placement

# no mirroring pass, as in the placement stage
global_connect

check_placement -verbose
check_macros
check_supplies
check_constrained

write_db $::env(FLOW_DIR)/cts.odb

# timing
estimate_parasitics -placement
set summary [open $reports/cts.rpt w]
foreach {corner side} {slow max slow min fast max fast min} {
  puts $summary [format "%-4s %-3s worst slack %8.1f ps, total negative slack %10.1f ps" $corner $side \
    [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt

# tree at the registers
set latencies [register_latencies]
foreach line [clock_tree_lines] {
  puts $summary $line
}
utl::teeStringBegin
report_clock_skew -setup
report_clock_skew -hold
puts $summary [string trimright [utl::teeStringEnd]]

# banks against the flops
foreach corner {slow fast} {
  set flop_mean [mean_latency $latencies core_clk $corner]
  set times [lmap iterm $bank_pins {pin_arrival $iterm core_clk $corner}]
  puts $summary [format "banks    %-4s clock %6.1f to %6.1f ps, ahead of the flops' mean by %5.1f to %5.1f ps" \
    $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {$flop_mean - [tcl::mathfunc::max {*}$times]}] [expr {$flop_mean - [tcl::mathfunc::min {*}$times]}]]
}
puts $summary "bank tap [$tap_net getName]"
puts $summary "leaf splits $leaf_splits, leaf nets over $leaf_span_limit um after them $long_after; split: [join $leaf_nets_split {, }]"
puts $summary "clock buffers $tree_buffers and [expr {[llength $bank_pins] + 1}] for the banks, hold buffers $hold_buffers ($hold_classes)"

# utilization over the core outside the keep-out
proc area_um2 {box} {
  return [expr {[ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}]
}
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set overlap_width [expr {min([$core xMax], [$keepout xMax]) - max([$core xMin], [$keepout xMin])}]
set overlap_height [expr {min([$core yMax], [$keepout yMax]) - max([$core yMin], [$keepout yMin])}]
set free_area [expr {[area_um2 $core] - [ord::dbu_to_microns $overlap_width] * [ord::dbu_to_microns $overlap_height]}]
set cell_area 0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
  if {[$master getType] eq "CORE"} {
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts $summary [format "utilization %.1f%% (%.0f um2 of cells and banks over %.0f um2 of core outside the keep-out)" \
  [expr {100 * $cell_area / $free_area}] $cell_area $free_area]
puts $summary [format "cells %d, SLVT %d (%.1f%%)" $logic_cells $slvt_cells [expr {100.0 * $slvt_cells / $logic_cells}]]
close $summary

# Cells are drawn only at a fair size, so the small picture is scaled down
# from the large one.
source flow/picture.tcl
unit_picture $::env(FLOW_DIR)/cts.odb $reports/cts.png 1600
exec convert $reports/cts.png -resize 480x $reports/cts_small.png
