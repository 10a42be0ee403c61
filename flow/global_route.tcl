read_db $::env(FLOW_DIR)/cts.odb
source flow/timing.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 and M3 carry the cell pins' access and the rails' vias, so they keep
# more of their tracks back than the upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route -congestion_iterations 100 -congestion_report_file $reports/global_route_congestion.rpt -verbose

# repair with the routes' parasitics
# Routed wires came out up to 12% over the slew that the global routes gave
# (runs so7 and so8c), so slew and capacitance keep a 20% margin.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_design.rpt

# Extracted wires read 30 to 40 ps slower than the global routes on the
# longest nets (run r05), so setup is repaired with that margin here.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30
# Hold is bought here with 5 ps of margin. The routed wires move hold by
# more than that either way, and the repair stage buys the rest on the
# extracted wires with its own 10 ps margin. At 10 ps this stage added 610
# buffers (r17) and the routed database still read -17.9 ps of hold at FF;
# at 5 ps it added 246, the routed database read -17.6 ps, and the repair
# stage added 74 where it had added 31 (r19).
set before_hold [instance_names]
repair_timing -hold -hold_margin 5
set hold_classes [hold_buffer_classes $before_hold]
set hold_buffers [tcl::mathop::+ {*}[dict values $hold_classes]]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_timing.rpt

# ASAP7's technology LEF states no antenna rules, so the repair finds
# nothing to do; it stays in the stage for a kit that has them.
repair_antennas
check_antennas -report_file $reports/global_route_antennas.rpt

# no mirroring pass, as in the placement stage
global_connect
check_placement -verbose
check_supplies
check_constrained

write_db $::env(FLOW_DIR)/global_route.odb

# timing with the routes' parasitics
estimate_parasitics -global_routing
set summary [open $reports/global_route.rpt w]
foreach {corner side} {slow max slow min fast max fast min} {
  puts $summary [format "%-4s %-3s worst slack %8.1f ps, total negative slack %10.1f ps" $corner $side \
    [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
}
puts $summary "hold buffers $hold_buffers ($hold_classes)"
close $summary
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/global_route_hold.rpt

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/global_route.png
