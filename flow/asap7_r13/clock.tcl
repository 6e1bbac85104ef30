# dsp_core_asap7_r13: margins of the tree and global-route stages and the clock tree,
# the release's (flow/asap7/clock.tcl); the spare flops are sinks of the clk tree like
# every other flop
source $flow_root/asap7/clock.tcl
