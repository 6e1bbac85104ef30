# dsp_core_asap7_fast: margins of the tree and global-route stages and the clock tree,
# as the release's (flow/asap7/clock.tcl), in ps. The hold margin before routing is the
# release's 15 ps (routing took the fast corner's hold from 12.1 to 9.5 ps there, run
# record "Setup and hold margin"); the setup margin is the release's 10 ps
set hold_margin 15
set setup_margin 10

# hold margin of paths from input ports, as in the release
set port_hold_margin 22

# hold pads for the ends that the repair leaves: the smallest buffer, on ends whose
# setup slack is at least the reserve, in ps
set hold_pad_cell BUFx2_ASAP7_75t_L
set hold_pad_reserve 60

# clock wires on M5 and above, and estimates from the extraction rules, as in the release
set_wire_rc -clock -layer M5
set_extraction_rules_file -flow $kit(rcx_rules)

# tree of low-Vt buffers, with skew bounded so that it is not spent on timing
proc build_clock_trees {} {
  clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -max_skew 30
}
