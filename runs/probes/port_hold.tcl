# Probe, not part of the flow: hold at FF of every endpoint reached from the
# cmd_ and m_axi_rdata ports, on the tree database PROBE_DB with the
# placement's parasitics, in the columns of global_route_hold.tcl. Writes
# PROBE_OUT. Run as global_route_hold.tcl is.
read_db $::env(PROBE_DB)
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set out [open $::env(PROBE_OUT) w]
puts $out "start\tend\tslack\tstart_arrival\tarrival\ttarget_clk_delay"
set paths [find_timing_paths -from [get_ports {cmd_* m_axi_rdata*}] -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1]
foreach p $paths {
  set path [$p path]
  set start [lindex [$path pins] end]
  set sp [$path start_path]
  puts $out [join [list [get_full_name $start] [get_full_name [$p pin]] [expr {[$p slack]*1e12}] [expr {[$sp arrival]*1e12}] [expr {[$p data_arrival_time]*1e12}] [expr {[$p target_clk_delay]*1e12}]] "\t"]
}
close $out
puts "probe paths [llength $paths]"
