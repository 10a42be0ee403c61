read_db $::env(FLOW_DIR)/scan.odb
source flow/timing.tcl
read_constraints
source $platform_dir/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# one tie cell per load, placed with the logic
foreach flavour {R L SL} {
  foreach {cell pin} {TIELOx1 L TIEHIx1 H} {
    repair_tie_fanout -separation 1.08 [lindex [get_lib_pins */${cell}_ASAP7_75t_$flavour/$pin] 0]
  }
}

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# The placer's own congestion estimate settles near 1.2 on this floorplan
# and spreading cells does not lower it, while the global router routes the
# same placement without overflow. The routability loop therefore stops at
# 1.25 instead of reverting to its snapshot again and again.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 1.25 -density 0.60

write_db $::env(FLOW_DIR)/global_place.odb
