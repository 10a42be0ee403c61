# A placed database with pred_valid moved to the south edge, for showing
# that scripts/check_floorplan.py fails on a pin on the wrong side.
read_db $::env(DATABASE)
place_pin -pin_name pred_valid -layer M5 -location {60.012 0} -pin_size {0.024 0.4} -force_to_die_boundary
write_db $::env(OUT)
