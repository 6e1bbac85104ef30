source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

load_stage [flow_setting PREVIOUS] [flow_setting SDC] 1
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)

# the kit's edits on the final database; the frozen design's scripts stay as they are
source $flow_root/$kit_name/eco.tcl

estimate_parasitics -placement
report_stage_timing $reports $loops
save_stage $results
