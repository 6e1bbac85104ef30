# dsp_core_asap7_r13: release 1.0's floorplan of the kit, outline, pins and fences
# (r13/flow/release_floorplan.tcl); the spare islands are placed by the placement stage
source [file join [file dirname $flow_root] r13 flow release_floorplan.tcl]
