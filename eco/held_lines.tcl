set frozen $::env(FROZEN_DIR)/results/asap7/prattle_mc/base
read_db $frozen/6_final.odb
source flow/timing.tcl
source flow/checks.tcl
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# frozen parasitics
set spef $frozen/6_final.spef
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

set summary [open $reports/held_lines.rpt w]
puts $summary [slack_line "frozen:  "]

proc placement_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

proc flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# registers and macros reached from a gate through logic
proc endpoints {start} {
  set seen [dict create [$start getName] 1]
  set ends [dict create]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isOutputSignal]} {
          continue
        }
        set next [$sink getInst]
        set master [$next getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          dict set ends [$next getName] 1
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $ends]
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

global_route -start_incremental

# loads of a flag, split by what they reach
# A load that reaches only the registers in own keeps the flag. An inverter
# or buffer that also reaches others is followed to its own loads. Any other
# load is returned with the polarity of the net that it reads, 1 where that
# net carries the flag inverted.
proc split_loads {net inverted own} {
  set kept {}
  set moved {}
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend kept [$sink getName]
      continue
    }
    set ends [endpoints $inst]
    set outside 0
    foreach end $ends {
      if {$end ni $own} {
        incr outside
      }
    }
    if {$outside == 0} {
      lappend kept "[$sink getName] ([join $ends {, }])"
    } elseif {[regexp {^(INV|BUF)} [$master getName] kind]} {
      set polarity [expr {$kind eq "INV" ? !$inverted : $inverted}]
      lassign [split_loads [output_net $inst] $polarity $own] deeper_kept deeper_moved
      lappend kept {*}$deeper_kept
      lappend moved {*}$deeper_moved
    } else {
      lappend moved [list $sink $inverted]
    }
  }
  return [list $kept $moved]
}

# failed lines in the tag compare
# The gates that hold fill_failed and drop the line reach only those two
# registers, and keep the flag as it is. Every other load of the flag, in
# either polarity, now reads it masked by evictable (no pin set and not
# filling): a NAND3 of the inverted pin and filling flags gives evictable
# inverted, an OR2 with the inverted flag gives the masked flag inverted,
# and a NOR2 gives it true, where a load needs it.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set nand [$db findMaster NAND3x1_ASAP7_75t_L]
set or [$db findMaster OR2x2_ASAP7_75t_L]
set nor [$db findMaster NOR2x1_ASAP7_75t_L]
set added {}

proc add_gate {master name inputs output} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block $master $name]
  foreach pin {A B C} net $inputs {
    if {$net ne ""} {
      [$gate findITerm $pin] connect $net
    }
  }
  [$gate findITerm Y] connect $output
  [$gate findITerm VDD] connect [$block findNet VDD]
  [$gate findITerm VSS] connect [$block findNet VSS]
  return $gate
}

# each new gate starts at the middle of the cells that it connects
proc place_near {gate cells} {
  set x 0
  set y 0
  foreach cell $cells {
    set box [$cell getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $gate setLocation [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
  $gate setPlacementStatus PLACED
}

for {set line 0} {$line < 16} {incr line} {
  set failed [flop "u_ref_cache.fill_failed\\\[$line\\\]_reg"]
  set valid [flop "u_ref_cache.tag_valid\\\[$line\\\]_reg"]
  set failed_n [output_net $failed]
  set flag_flops [list [flop "u_ref_cache.pin\\\[0\\\]\\\[$line\\\]_reg"] \
    [flop "u_ref_cache.pin\\\[1\\\]\\\[$line\\\]_reg"] [flop "u_ref_cache.filling\\\[$line\\\]_reg"]]
  set own [list [$failed getName] [$valid getName]]
  if {[[$failed getMaster] findMTerm QN] eq "NULL"} {
    error "[$failed getName] has no inverted output"
  }

  lassign [split_loads $failed_n 1 $own] kept moved_loads
  if {[llength $moved_loads] == 0} {
    error "line $line: no load of the flag reaches the compare"
  }

  set evictable_n [odb::dbNet_create $block u_ref_cache.eco_evictable_n_$line]
  set gate [add_gate $nand u_ref_cache.eco_evictable_$line [lmap flag $flag_flops {output_net $flag}] $evictable_n]
  place_near $gate $flag_flops
  lappend added $gate

  set masked [dict create]
  set moved_names {}
  foreach load $moved_loads {
    lassign $load sink inverted
    if {![dict exists $masked $inverted]} {
      if {$inverted} {
        set net [odb::dbNet_create $block u_ref_cache.eco_failed_evictable_n_$line]
        set gate [add_gate $or u_ref_cache.eco_mask_n_$line [list $failed_n $evictable_n] $net]
      } else {
        set net [odb::dbNet_create $block u_ref_cache.eco_failed_evictable_$line]
        set gate [add_gate $nor u_ref_cache.eco_mask_$line [list $failed_n $evictable_n] $net]
      }
      dict set masked $inverted $net
      lappend added $gate
      set cells($inverted) [list $failed]
    }
    lappend cells($inverted) [$sink getInst]
    lappend moved_names "[$sink getName] ([expr {$inverted ? "inverted" : "true"}])"
    $sink disconnect
    $sink connect [dict get $masked $inverted]
  }
  foreach inverted [dict keys $masked] {
    place_near [[[dict get $masked $inverted] getFirstOutput] getInst] $cells($inverted)
  }
  array unset cells
  puts $summary "line $line: kept [join $kept {; }]"
  puts $summary "line $line: masked [join $moved_names {; }]"
}

# Only the new cells move; the others are locked while the rows are
# legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# touched nets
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
puts $summary [format "changed cells %d, touched nets %d" $changed_cells $touched]

# fill and route
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $reports/held_lines_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/held_lines_antennas.rpt
check_supplies

write_db $::env(FLOW_DIR)/eco.odb
puts $summary [slack_line "changed: "]
close $summary
