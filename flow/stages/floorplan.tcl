source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

read_kit_views
read_verilog [flow_setting NETLIST]
link_design dsp_core
read_timing_setup [flow_setting SDC]

# the kit's floorplan file, or the one that a level names: release 1.7's bases of both
# kits keep release 1.0's outline, pins and fences (FLOORPLAN_SCRIPT, r17/r17.mk)
source [flow_setting FLOORPLAN_SCRIPT $flow_root/$kit_name/floorplan.tcl]

save_stage $results
