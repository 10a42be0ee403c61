read_db $::env(FLOW_DIR)/chains.odb
source flow/timing.tcl
source flow/checks.tcl
read_constraints
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# electrical repair, then legal positions for timing repair
# Routed wires came out up to 12% over the slew that the global routes gave
# (runs so7 and so8c), so slew and capacitance keep a 20% margin.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# Timing is repaired at both corners with ideal clocks. Hold keeps a 10 ps
# margin, as hold inside the block reads 4 to 6 ps worse in flat timing.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10

detailed_placement

# No mirroring pass. OpenROAD's optimize_mirroring visits nets of equal
# length in the order of their addresses in memory, so two runs of one
# database can mirror different cells: in r16 the tree stage of two clean
# builds mirrored 15,444 and 15,445 cells, and every later stage differed.
# The pass gained 1.0 to 1.2% of HPWL in each stage.
global_connect

check_placement -verbose
check_macros
check_supplies
check_constrained

write_db $::env(FLOW_DIR)/place.odb

# timing
estimate_parasitics -placement
set summary [open $reports/place.rpt w]
foreach {corner side} {slow max slow min fast min} {
  puts $summary [format "%-4s %-3s worst slack %8.1f ps, total negative slack %10.1f ps" $corner $side \
    [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $reports/place_hold.rpt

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

# congestion, overall and over the bank block
file delete $reports/place_congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set routing [utl::teeStringEnd]
set table [regexp -inline {Final congestion report:.*?\nTotal[^\n]*\n} $routing]
puts $summary [string trimright [lindex $table 0]]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
set bank_left [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set bank_bottom [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set bank_right [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set bank_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set markers 0
set near_banks 0
set lines {}
if {[file exists $reports/place_congestion.rpt]} {
  set congestion [open $reports/place_congestion.rpt]
  set lines [split [read $congestion] \n]
  close $congestion
}
foreach line $lines {
  if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    continue
  }
  incr markers
  set x1 [ord::microns_to_dbu $x1]
  set y1 [ord::microns_to_dbu $y1]
  set x2 [ord::microns_to_dbu $x2]
  set y2 [ord::microns_to_dbu $y2]
  if {$x2 > $bank_left - 10000 && $x1 < $bank_right + 10000 && $y2 > $bank_bottom - 10000 && $y1 < $bank_top} {
    incr near_banks
  }
}
puts $summary "congested tiles: $markers, of which $near_banks over or within 10 um of the bank block"
close $summary

# Cells are drawn only at a fair size, so the small picture is scaled down
# from the large one.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png
exec convert $reports/place.png -resize 480x $reports/place_small.png
