# clock tree, as the clock-tree plan of the specification derives it
# CTS_ARGS replaces the stock settings, so the fanout limit of 8 is given again
# as the cluster size. The builder sizes every buffer of a gated branch as its
# root buffer, so the root is an 8x buffer and flow/clock_balance.tcl sizes
# the leaves afterwards.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 300 -distance_between_buffers 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# decap near the tree and the SRAM pin edges, before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl

# Plain fill goes in after routing, so that the antenna repair after routing
# still finds room for its diodes.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
