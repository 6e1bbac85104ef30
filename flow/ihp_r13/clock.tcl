# dsp_core_ihp_r13: margins of the tree and global-route stages and the clock tree,
# the release's (flow/ihp/clock.tcl); the spare flops are sinks of the clk tree like
# every other flop
source $flow_root/ihp/clock.tcl
