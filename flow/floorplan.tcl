set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
source flow/timing.tcl
source flow/checks.tcl

read_verilog $::env(NETLIST)
link_design prattle_mc
read_constraints

set block [ord::get_db_block]

# cache banks
set bank_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match *ref_cache* [$inst getName]]} {
    lappend bank_names [$inst getName]
  }
}
if {[llength $bank_names] != 6} {
  error "expected six banks in the reference cache, found [llength $bank_names]"
}

# Bank 2c+p holds component c, parity p. A natural sort of the names gives
# that order, whether they carry one bank index or a component and a parity.
set bank_names [lsort -dictionary $bank_names]
set bank_master [[$block findInst [lindex $bank_names 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# outline
# Heights are multiples of 2.16 um, the least common multiple of the 0.27 um
# row and the 0.048 um M4 pitch, so that banks flush with the north edge of
# the core have their pins on M4 tracks. The core sits one such step inside
# the die, which keeps the edge pins on M4 to M7 clear of the straps.
# Placed cell area of run r07, the frozen RTL, with scan, taps and repair.
# This fixes the outline at 226.80 x 151.20 um.
set cell_area_estimate 7461
set macro_area [expr {6 * $bank_width * $bank_height}]
set utilization 0.54
set keepout_width_share 0.20
set keepout_height_share 0.25
set grid 2.16
set margin 2.16

set die_height [expr {40 * $grid}]
while {1} {
  set die_width [expr {1.5 * $die_height}]
  set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
  set keepout_area [expr {($keepout_width_share * $die_width - $margin) * ($keepout_height_share * $die_height - $margin)}]
  if {($cell_area_estimate + $macro_area) / ($core_area - $keepout_area) <= $utilization} {
    break
  }
  set die_height [expr {$die_height + $grid}]
}
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
lassign $core core_left core_bottom core_right core_top

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# keep-out for the process and thermal monitor
set keepout [list [expr {$die_width * (1 - $keepout_width_share)}] [expr {$die_height * (1 - $keepout_height_share)}] \
  $die_width $die_height]
lassign $keepout keepout_left keepout_bottom
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  create_obstruction -region $keepout -layer $layer
}

# Cut the rows short of the keep-out, so that no tap or rail lands in it.
# A row whose top edge meets the keep-out is cut too, as its rail would. The
# comparison allows for rounding, since the edge is a product of the outline.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMax]] < $keepout_bottom - 0.001} {
    continue
  }
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set orient [$row getOrient]
  set name [$row getName]
  set sites [expr {int(($keepout_left - [ord::dbu_to_microns $x]) / $site_width)}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# bank block
# Two rows of three banks, flush with the north edge, one component to a
# column. Columns 0 and 1 face each other across the shared channel where the
# component select sits; column 2 faces east to the aligner. The west column
# holds the AXI read data register.
proc snap_up {value pitch} {
  return [format %.3f [expr {ceil($value / $pitch - 1e-9) * $pitch}]]
}

# 0.432 um is the least common multiple of the site width and the M3 and M5 pitches
set macro_pitch 0.432
set west_column 18.0
set channel 14.0
set column_x [list [snap_up [expr {$core_left + $west_column}] $macro_pitch]]
lappend column_x [snap_up [expr {[lindex $column_x 0] + $bank_width + $channel}] $macro_pitch]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $bank_width}] $macro_pitch]
set column_orient {MY R0 MY}
# The two rows stand one grid step apart. Abutting, the lowest pin of each
# upper bank lies 0.048 um above the lower bank's M4 obstruction, and its
# wire breaks M4 spacing there (three markers in run r05).
set row_gap $grid
set row_y [list [format %.3f [expr {$core_top - $bank_height}]] [format %.3f [expr {$core_top - 2 * $bank_height - $row_gap}]]]

for {set component 0} {$component < 3} {incr component} {
  for {set parity 0} {$parity < 2} {incr parity} {
    set name [lindex $bank_names [expr {2 * $component + $parity}]]
    set location [list [lindex $column_x $component] [lindex $row_y $parity]]
    place_macro -macro_name $name -location $location -orientation [lindex $column_orient $component] -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "bank component $component parity $parity: $name at $location [lindex $column_orient $component]"
  }
}
set bank_block_bottom [lindex $row_y 1]

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread the ports evenly along one stretch of an edge, alternating between
# the layers given, each pin centred on a track of its layer.
proc place_edge_pins {ports edge from to layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tracks [$block findTrackGrid [$tech findLayer $layer]]
    set along [ord::microns_to_dbu [expr {$from + ($index + 0.5) * $step}]]
    if {$edge eq "south"} {
      set positions [$tracks getGridX]
    } else {
      set positions [$tracks getGridY]
    }
    set nearest [lindex $positions [lsearch -sorted -integer -bisect $positions $along]]
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    switch $edge {
      west  { set location [list 0 [ord::dbu_to_microns $nearest]]; set size [list 0.4 $width] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $nearest]]; set size [list 0.4 $width] }
      south { set location [list [ord::dbu_to_microns $nearest] 0]; set size [list $width 0.4] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set edge_gap 4.32

# west: read data beside the bank block, address and command below it
set read_ports [concat [ports_matching {m_axi_rdata*}] [ports_matching {m_axi_rvalid m_axi_rresp* m_axi_rlast m_axi_rready}]]
place_edge_pins $read_ports west $bank_block_bottom [expr {$core_top - $edge_gap}] {M4 M6}
set command_ports [concat [ports_matching {m_axi_ar*}] [ports_matching {cmd_*}]]
place_edge_pins [lreverse $command_ports] west $edge_gap [expr {$bank_block_bottom - 1}] {M4 M6}

# east: prediction output below the keep-out
place_edge_pins [ports_matching {pred_*}] east $edge_gap [expr {$keepout_bottom - $edge_gap}] {M4 M6}

# south: APB to the west, clocks in the middle, scan to the east
# Chain 0 covers the westmost strip of core_clk flops, so its ports go with
# APB. The pclk chain (15) takes its ports with the other chains.
set middle [expr {$die_width / 2}]
set apb_ports [concat {scan_in[0] scan_out[0]} [ports_matching {apb_*}] presetn]
place_edge_pins $apb_ports south $edge_gap [expr {$middle - 3}] {M5 M7}
place_edge_pins {pclk core_clk} south [expr {$middle - 3}] [expr {$middle + 3}] {M5 M7}
set scan_ports {core_rst_n scan_en}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $scan_ports south [expr {$middle + 3}] [expr {$keepout_left - $edge_gap}] {M5 M7}

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

check_macros

write_db $::env(FLOW_DIR)/floorplan.odb
