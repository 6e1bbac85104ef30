# dsp_core_ihp_r13: margins of the round on extracted wires of the ECO stage, the
# release's (flow/ihp/eco.tcl)
source $flow_root/ihp/eco.tcl
