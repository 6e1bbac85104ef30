# dsp_core_asap7_lp: margins of the round on extracted wires of the ECO stage, the
# release's (flow/asap7/eco.tcl), as the release 1.3 base takes them
source $flow_root/asap7/eco.tcl
