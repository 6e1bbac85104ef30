# Vt stage, between placement and the clock tree, for a kit whose setup file gives a Vt
# plan (the ASAP7 speed grade, flow/asap7_fast/vt.tcl): cells on the paths that miss the
# plan's target on the placed wires are swapped to the faster flavour of the same
# footprint, so nothing moves
source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

load_stage [flow_setting PREVIOUS] [flow_setting SDC]
# the sample bus's layers, as placement set them, so that its wires are estimated alike
set_routing_resources [flow_setting NET_LAYERS_COMMAND]
if {![info exists vt_plan]} {
  error "vt: the kit's setup gives no Vt plan"
}
estimate_parasitics -placement
file mkdir $reports/before
report_stage_timing $reports/before $loops

assign_threshold_voltages place $vt_plan(place_target) $vt_plan(place_hold_guard) -placement $reports/vt_swaps.txt

estimate_parasitics -placement
report_stage_timing $reports $loops
save_stage $results
