source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

load_stage [flow_setting PREVIOUS] [flow_setting SDC] 1

filler_placement $kit(fill_cells)
global_connect
check_placement -verbose
save_stage $results
