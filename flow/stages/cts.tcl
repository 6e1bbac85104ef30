source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

load_stage [flow_setting PREVIOUS] [flow_setting SDC]
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)
estimate_parasitics -placement

source $flow_root/$kit_name/clock.tcl

# constraints again behind the tree, so that port delays and latencies count from it
read_timing_setup [flow_setting SDC] 1
estimate_parasitics -placement

# setup at the slow corner, hold at both
repair_timing -setup
repair_timing -hold -hold_margin $kit(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $reports $loops
report_clock_skew > $reports/clock_skew.txt
save_stage $results
