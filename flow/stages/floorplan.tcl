source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

read_kit_views
read_verilog [flow_setting NETLIST]
link_design dsp_core
read_timing_setup [flow_setting SDC]

source $flow_root/$kit_name/floorplan.tcl

save_stage $results
