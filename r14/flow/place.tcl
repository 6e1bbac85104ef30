# release 1.4: the placement stage of the low-power base dsp_core_ihp_lp, release 1.3's
# base's stage (r13/flow/place.tcl) as it is, with the level's spare procedures
# (r14/flow/spares.tcl), which add each island's clock gate where the plan lists one:
#   1. the revision ties and their nets are held (dont_touch) before tie repair, so that
#      each REV bit keeps its own pair;
#   2. after the first global placement, the spare islands are inserted on the plan's
#      grid, on legal sites, fixed, before the scan stitch, which takes their flops in;
#   3. after the last global placement, before legalisation, the revision ties are placed
#      side by side beside the read-data registers of REV.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib load.tcl]
source [file join [file dirname [file normalize [info script]]] spares.tcl]

load_stage [flow_setting PREVIOUS] [flow_setting SDC]
set_routing_resources [flow_setting NET_LAYERS_COMMAND]

# the revision ties keep their pairs
hold_revision_ties

# tie cells: each tied pin gets a tie cell of its own before the first placement, whose
# timing repair would otherwise buffer the one tie cell that holds the resets of every flop
repair_tie_fanout -separation 1 [lindex $kit(tie_cells) 0]
repair_tie_fanout -separation 1 [lindex $kit(tie_cells) 1]

# first placement only finds where the flops lie, for the chains
global_placement -skip_initial_place -timing_driven -density 0.65

# spare islands, then the chains, which take the spare flops in by location
set spare_plan [read_spare_plan [flow_setting SPARE_PLAN]]
insert_spare_islands $spare_plan $reports/spares.txt
stitch_scan_chains 16 $reports/scan_chains.txt

# timing-driven placement of the stitched design
global_placement -skip_initial_place -timing_driven -density 0.65

# room for wires where the global routes of that placement are over capacity, as in the
# release: rounds of padding, the least crowded placement kept (flow/lib/design.tcl)
lassign $kit(congestion_padding) halo sites rounds
spread_congested_cells $reports $halo $sites $rounds 0.65

# the revision ties beside the read mux, before legalisation
place_revision_ties $reports/revision_ties.txt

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
