set platform_dir $::env(PLATFORM_DIR)

suppress_message STA 1212

# The kit's FF RVT library of simple gates is a later release whose XOR arcs
# differ in type from the SS one, and every such arc is reported.
suppress_message STA 1111

proc read_corner_liberty {corner process} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # the banks have one view only, read into both corners
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

define_corners slow fast
read_corner_liberty slow SS
read_corner_liberty fast FF

# A pattern that matches nothing is only a warning in OpenSTA. Read the
# constraints into a string as well and stop the stage on any such warning.
proc read_constraints {} {
  foreach sdc $::env(SDC) {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING STA-\d+\].*not found.*$} $messages unmatched]} {
      error "$sdc: a constraint matches nothing: $unmatched"
    }
  }
}
