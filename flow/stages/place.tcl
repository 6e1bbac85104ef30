source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

load_stage [flow_setting PREVIOUS] [flow_setting SDC]
set_routing_resources [flow_setting NET_LAYERS_COMMAND]

# tie cells: each tied pin gets a tie cell of its own before the first placement, whose
# timing repair would otherwise buffer the one tie cell that holds the resets of every flop
repair_tie_fanout -separation 1 [lindex $kit(tie_cells) 0]
repair_tie_fanout -separation 1 [lindex $kit(tie_cells) 1]

# first placement only finds where the flops lie, for the chains
global_placement -skip_initial_place -timing_driven -density 0.65
stitch_scan_chains 16 $reports/scan_chains.txt

# timing-driven placement of the stitched design
global_placement -skip_initial_place -timing_driven -density 0.65

# room for wires where the global routes of that placement are over capacity: the
# cells in and around those gcells get empty sites beside them, and the placer spreads
# them again; the register files' read muxes are where the routes crowd
# in rounds, each judged on the placement that the one before left; the least crowded
# placement stays (flow/lib/design.tcl)
lassign $kit(congestion_padding) halo sites rounds
spread_congested_cells $reports $halo $sites $rounds 0.65
estimate_parasitics -placement
file mkdir $reports/global
report_stage_timing $reports/global $loops

# a buffer at every port that switches; constant ports and clock inputs get none
buffer_bare_ports $kit(scan_out_buffer)

# slew, capacitance and fanout, which also gives scan_en its buffer tree
repair_design
detailed_placement

# setup on the estimated wires, at both corners
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
report_port_buffers $reports/port_buffers.txt
file delete $reports/scan_enable_tree.txt
report_port_tree $kit(scan_enable_port) $reports/scan_enable_tree.txt

estimate_parasitics -placement
report_stage_timing $reports $loops
report_design_area > $reports/area.txt
report_unit_bands $reports/bands.txt
save_stage $results
