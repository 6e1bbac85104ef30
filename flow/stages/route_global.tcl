source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

load_stage [flow_setting PREVIOUS] [flow_setting SDC] 1
# the sample bus crosses on the upper horizontal layers; the command that holds
# nets to layers is the layout tool's own, and its make include names it
set_routing_resources [flow_setting NET_LAYERS_COMMAND]

global_route -congestion_report_file $reports/congestion.rpt

# setup, then hold, each at both corners, on the global routes with the kit's margins
source $flow_root/$kit_name/clock.tcl
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0
repair_timing -hold -hold_margin $hold_margin

# the repair may take out a port's buffer where the path gains by it; each port that
# switches gets one again
buffer_bare_ports $kit(scan_out_buffer)

# pads where the repair found no room, again after legalisation has moved them
pad_hold_ends $hold_margin $port_hold_margin $hold_pad_cell $hold_pad_reserve 8 -global_routing
detailed_placement
pad_hold_ends $hold_margin $port_hold_margin $hold_pad_cell $hold_pad_reserve 8 -global_routing
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing $reports $loops
report_clock_trees $reports/clock_trees.txt
report_port_tree $kit(scan_enable_port) $reports/clock_trees.txt
report_port_buffers $reports/port_buffers.txt
save_stage $results
