# dsp_core_ihp_lp: margins of the round on extracted wires of the ECO stage, the
# release's (flow/ihp/eco.tcl), as the release 1.3 base takes them
source $flow_root/ihp/eco.tcl
