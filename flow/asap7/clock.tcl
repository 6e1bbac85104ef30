# clock wires on M5 and above: the platform's clock wire value is for M1 to M3
set_wire_rc -clock -layer M5

# tree of low-Vt buffers, with skew bounded so that it is not spent on timing
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -max_skew 30
