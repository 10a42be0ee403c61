read_db $::env(FLOW_DIR)/route.odb
source flow/timing.tcl
source flow/checks.tcl
source flow/port_balance.tcl
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# routed parasitics, from flow/extract.tcl
# Port budgets count from the register clocked nearest the mean, which is
# chosen when the constraints are read, so they are read once the routed
# parasitics are in, as sign-off reads them. Chosen without wires, the
# reference register in r14 was clocked 6 ps before sign-off's, and the
# flow read +3.7 ps where sign-off read -1.7 ps (cmd_mv[4] to
# u_address.window_right_split[8]_reg). The parasitics are read again
# after the constraints, since the SDC sets the port loads.
set spef $::env(FLOW_DIR)/route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef

proc slack_line {stage} {
  set line $stage
  foreach {corner side} {slow max fast min slow min} {
    append line [format "  %s %s %.1f ps (total %.1f)" $corner $side \
      [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
  }
  return $line
}

# The fanout count crashes OpenSTA here, so only slew and capacitance are
# counted.
proc electrical_line {stage} {
  return [format "%s  slew %d, capacitance %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set summary [open $reports/eco.rpt w]
puts $summary [slack_line "routed:   "]
puts $summary [electrical_line "routed:   "]

# cells and connections before the changes
proc placement_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

remove_fillers
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [placement_of $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [pins_of $net]
  }
}

# tree buffer sizes
# The tree builder gives its root buffer, BUFx24, to the root and fanout
# buffers of every gated subtree as well as to the trunk: in r12, 1,083 of
# the 1,167 tree buffers were BUFx24 (500 um2), nearly all driving 2 to 16
# pins. On r12's final database and parasitics, BUFx12 in their place read
# insertion 360.0 ps against 363.3 and skew 89.1 ps against 93.0 at SS,
# worst clock-pin slew 38.6 ps at SS, setup +1.8 ps at SS and hold -1.5 ps
# at FF before repair; BUFx16f read skew 96.8 ps. Each swap frees 0.2 um2,
# about 0.7 points of utilization in all. The delay buffers keep their size.
set tree_resized 0
foreach inst [$block getInsts] {
  if {[regexp {^clk(buf|leaf)_} [$inst getName]] && [[$inst getMaster] getName] eq "BUFx24_ASAP7_75t_L"} {
    replace_cell [$inst getName] BUFx12_ASAP7_75t_L
    incr tree_resized
  }
}
puts $summary "tree buffers from BUFx24 to BUFx12: $tree_resized"

# port registers
# A port register more than 40 ps after the mean at SS moves up its tree
# (flow/port_balance.tcl). The specification's limit is 47.15 ps; the 7 ps
# between them allow for the estimated wires of the moved pins. In r12 the
# last flop of scan chain 0, u_axi_read.g_entry[6].stored_row[1]_reg, was
# +48.9 ps after the mean on the final database and +49.0 ps in sign-off;
# the tree report had not counted the scan chain ends.
foreach line [port_register_lines] {
  puts $summary "routed:    $line"
}
foreach line [balance_port_registers 40] {
  puts $summary "moved:     $line"
}

# repairs
# The changes are made on the routed parasitics. Slew and capacitance keep
# a margin, since a new buffer's wires are estimated until extraction.
# Sign-off's goals are +10 ps of setup at SS and +5 ps of hold. In r15, with
# margins of 5 ps, extraction of the rerouted nets took more than 3.5 ps of
# setup at SS and 4.1 ps of hold at FF from this stage's figures, and
# sign-off then read 0.7 ps more setup and 2.1 ps more hold than the final
# stage. The final stage's threshold swaps restore the last of the setup.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15
set before_hold [instance_names]
repair_timing -hold -hold_margin 10
set hold_classes [hold_buffer_classes $before_hold]

# Only new and resized cells move; the others are locked while the rows are
# legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# touched nets
# A net whose pins changed, or whose cells were moved or resized, loses its
# wires and is routed again. The other nets keep theirs.
set changed_cells 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [placement_of $inst]} {
    dict set moved $name 1
    incr changed_cells
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [pins_of $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
puts $summary [format "changed cells %d, touched nets %d, hold buffers %d (%s)" $changed_cells $touched \
  [tcl::mathop::+ {*}[dict values $hold_classes]] $hold_classes]

# fill and route
# Fillers are placed again before the router, as in the route stage.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
check_supplies

write_db $::env(FLOW_DIR)/eco.odb

# The figures after the changes use the routed parasitics for the nets that
# kept their wires and estimates for the rest; final.tcl extracts again.
puts $summary [slack_line "repaired: "]
foreach line [port_register_lines] {
  puts $summary "repaired:  $line"
}
puts $summary [electrical_line "repaired: "]
close $summary
