# margins of the repairs, in ns: a hold margin of 0.03 ns has left nothing at sign-off,
# which times the extracted layout one corner a session
set hold_margin 0.03
set setup_margin 0.6

# hold margin of paths from input ports, in ns: sign-off read 0.022 ns less hold on the
# scan_in paths than the flow's margin of 0.03 ns
set port_hold_margin 0.06

# hold pads for the ends that the repair leaves: the smallest buffer, on ends whose
# setup slack is at least the reserve, in ns
set hold_pad_cell sg13g2_buf_1
set hold_pad_reserve 0.8

# the Liberty fanout limit of 8 binds the tree too: leaves of at most 8 sinks. A distance
# between buffers is not given, since with one the tree grew to 21 levels
proc build_clock_trees {} {
  clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -max_skew 0.150
}
