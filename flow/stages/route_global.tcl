source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

load_stage [flow_setting PREVIOUS] [flow_setting SDC] 1
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)
foreach {layer share} $kit(route_adjustments) {
  set_global_routing_layer_adjustment $layer $share
}

# the sample bus crosses on the upper horizontal layers; the command that holds
# nets to layers is the layout tool's own, and its make include names it
{*}[flow_setting NET_LAYERS_COMMAND] $kit(bus_layers) [get_nets [passthrough_bus_nets]]

global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $kit(hold_margin)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing $reports $loops
save_stage $results
