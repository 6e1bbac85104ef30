source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

load_stage [flow_setting PREVIOUS] [flow_setting SDC]
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)

# first placement only finds where the flops lie, for the chains
global_placement -skip_initial_place -timing_driven -density 0.65
stitch_scan_chains 16 $reports/scan_chains.txt

# timing-driven placement of the stitched design
global_placement -skip_initial_place -timing_driven -density 0.65
estimate_parasitics -placement
file mkdir $reports/global
report_stage_timing $reports/global $loops

# slew, capacitance and fanout, which also gives scan_en its first buffer tree,
# then setup on the estimated wires
repair_design
repair_tie_fanout -separation 1 [lindex $kit(tie_cells) 0]
repair_tie_fanout -separation 1 [lindex $kit(tie_cells) 1]
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $reports $loops
report_design_area > $reports/area.txt
report_unit_bands $reports/bands.txt
save_stage $results
