source flow/checks.tcl
read_db $::env(FLOW_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that
# carries power only. M7 straps join M6 to M8, and the M9 straps are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.88 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays above M6 break cut spacing (V6 and V7 want 0.046 um,
# V8 0.057 um), so the cut pitch is set on each of these connections.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: M5 straps cross the M4 supply pins
define_pdn_grid -name banks -voltage_domains Core -macro -cells fakeram7_64x256 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# The kit gives M8 and M9 no resistance, which stops any drop analysis of
# this grid. Take the extraction rules' values; they are kept in the database.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_supplies

write_db $::env(FLOW_DIR)/pdn.odb
