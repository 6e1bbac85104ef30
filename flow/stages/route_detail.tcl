source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

load_stage [flow_setting PREVIOUS] [flow_setting SDC] 1
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)

lassign [split $kit(signal_layers) -] bottom top
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc $reports/route_drc.rpt \
  -verbose 0

check_wiring
save_stage $results
