# dsp_core_asap7_r13: margins of the round on extracted wires of the ECO stage, the
# release's (flow/asap7/eco.tcl)
source $flow_root/asap7/eco.tcl
