# Probe, not part of the flow: the global-route stage's steps up to its
# hold repair (as in flow/global_route.tcl), on the tree database PROBE_DB,
# then every endpoint under the stage's 10 ps hold margin at FF with its
# start, the start's arrival (for an input port, the reference register's
# clock arrival), the data arrival and the capture clock's arrival, in ps.
# Writes PROBE_OUT, tab-separated. Run from the repository's root with the
# Makefile's PLATFORM_DIR, FLOW_DIR and SDC in the environment:
#   PROBE_DB=build/flow/cts.odb PROBE_OUT=gr_hold.tsv \
#   openroad -no_init -no_splash -threads 3 -exit runs/probes/global_route_hold.tcl
# Its thread count is not the stage's, so its routes need not equal the
# stage's.
read_db $::env(PROBE_DB)
source flow/timing.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 100
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30

set out [open $::env(PROBE_OUT) w]
puts $out "start\tend\tslack\tstart_arrival\tarrival\ttarget_clk_delay"
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 10]
foreach p $paths {
  set path [$p path]
  set pins [$path pins]
  set start [lindex $pins end]
  set sp [$path start_path]
  puts $out [join [list [get_full_name $start] [get_full_name [$p pin]] [expr {[$p slack]*1e12}] [expr {[$sp arrival]*1e12}] [expr {[$p data_arrival_time]*1e12}] [expr {[$p target_clk_delay]*1e12}]] "\t"]
}
close $out
puts "probe paths [llength $paths]"
