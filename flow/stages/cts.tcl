source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

load_stage [flow_setting PREVIOUS] [flow_setting SDC]
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)
source $flow_root/$kit_name/clock.tcl
estimate_parasitics -placement

build_clock_trees

# constraints again behind the tree, so that port delays and latencies count from it
read_timing_setup [flow_setting SDC] 1
estimate_parasitics -placement
report_clock_trees $reports/clock_trees_built.txt

# setup, then hold, each at both corners, with the kit's margins. Hold is mended first
# to zero and then to the margin: asked for the margin at once, the repair crowded the
# rows around the first ends and left others unmended
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0
repair_timing -hold -hold_margin $hold_margin

# the repair may take out a port's buffer where the path gains by it; each port that
# switches gets one again
buffer_bare_ports $kit(scan_out_buffer)

# pads where the repair found no room, again after legalisation has moved them
pad_hold_ends $hold_margin $port_hold_margin $hold_pad_cell $hold_pad_reserve 8 -placement
detailed_placement
pad_hold_ends $hold_margin $port_hold_margin $hold_pad_cell $hold_pad_reserve 8 -placement
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $reports $loops
report_clock_skew > $reports/clock_skew.txt
report_port_buffers $reports/port_buffers.txt
report_clock_trees $reports/clock_trees.txt
report_port_tree $kit(scan_enable_port) $reports/clock_trees.txt
save_stage $results
