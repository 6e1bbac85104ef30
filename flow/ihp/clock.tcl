# the Liberty fanout limit of 8 binds the tree too: leaves of at most 8 sinks
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -distance_between_buffers 100 \
  -max_skew 150
