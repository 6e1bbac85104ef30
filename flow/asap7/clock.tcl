# margins of the repairs, in ps: sign-off times the extracted layout flat, one corner a
# session, and its hold has read 4 to 6 ps worse than the flow's own timing. With the M8
# straps routing took the fast corner's hold from 12.1 to 9.5 ps, and the ECO stage
# found no room in the rows for more hold cells, so the margin before routing is 15 ps
set hold_margin 15
set setup_margin 10

# hold margin of paths from input ports, in ps: sign-off read 15 ps less hold on them
# than the global routes gave, where its register nearest the mean arrival differed
set port_hold_margin 22

# hold pads for the ends that the repair leaves: the smallest buffer, on ends whose
# setup slack is at least the reserve, in ps
set hold_pad_cell BUFx2_ASAP7_75t_L
set hold_pad_reserve 60

# clock wires on M5 and above: the platform's clock wire value is for M1 to M3. A
# wire value given here ends the estimates from the extraction rules, which are then
# read again, so that other wires keep foretelling the extraction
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
