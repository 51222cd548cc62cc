# Pahrump-DEMOD back end: clock tree, routing and hand-off

# Clock tree
# flow/clock_tree.tcl builds the core_clk trunk and sets CTS_ARGS; the repair
# after the tree runs in flow/post_cts.tcl, once the SDC is read again with
# propagated clocks.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl

# Detailed routing
# flow/post_detail_route.tcl reports the extracted timing of the first
# detailed route. The repair on the routed layout is make eco's.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_detail_route.tcl

# Fill
# Plain fill here and in each ECO round. The decaps go in once, after the
# last ECO round, where flow/decap.tcl keeps them clear of routed Metal1.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
