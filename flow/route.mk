# clock tree; the kit's fanout limit of 8 binds the tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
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
