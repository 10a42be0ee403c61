proc on_track {block layer box} {
  set tracks [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set positions [$tracks getGridY]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set positions [$tracks getGridX]
  }
  return [expr {[lsearch -sorted -integer $positions $centre] >= 0}]
}

# Macros must be fixed, inside the core, on the manufacturing grid, clear of
# each other and with every signal pin centred on a track of its layer.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      if {![on_track $block $layer [$iterm getBBox]]} {
        error "pin [$iterm getName] of macro $name is off the [$layer getName] tracks"
      }
    }
  }
  puts "macros: [llength $placed] placed legally"
}

# Every supply pin must be on its net, and every net must reach its pins.
# Before legalization the standard cells sit off their rails, so the grid is
# then checked with -floorplanning, which leaves those cells out.
proc check_supplies {{legal 1}} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supply pin [$iterm getName] of [$inst getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# No endpoint may be left without a constraint.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    error "check_setup found problems"
  }
}
