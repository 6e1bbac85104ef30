# dsp_core_asap7_r13: the release 1.3 base (Floorplan and clocking, section 11). The
# release's settings of the kit (flow/asap7/setup.tcl), as they are; the base adds its
# spare plan (flow/asap7_r13/spares.plan), which the placement stage reads.
# The kit's file is found from this file's own place, so that a session that sources this
# file alone, such as the hand-off views' timing check, finds it too
source [file join [file dirname [file dirname [file normalize [info script]]]] asap7 setup.tcl]

# the library's extraction settings are keyed by the kit's folder name: the base's wires
# are the kit's, so its key takes the kit's scales as soon as the library sets them
proc add_base_extraction_key {name1 name2 op} {
  upvar #0 extraction_capacitance_scale scales
  if {![dict exists $scales asap7_r13]} {
    dict set scales asap7_r13 [dict get $scales asap7]
  }
}
trace add variable ::extraction_capacitance_scale write add_base_extraction_key
