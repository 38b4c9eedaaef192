# The stages from the clock tree on read this file, which adds their settings
# to the placement configuration.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# Clock buffers stay LVT with the flops. Timing repair waits for the
# constraints to be read again on the built tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/snook_tile/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/snook_tile/post_cts.tcl
export FLOW_SDC = $(PROJECT_ROOT)/flow/snook_tile/flow.sdc

# The tree builder clustered the leaves by the buffers' load alone, and on
# the first routed tile the worst leaf, 16 flops of one register-file entry
# over 23 x 19 um of the crowded register file, read 42 ps at SS on the
# placement's estimate and 112.6 ps at TT routed. Leaves are held to 16
# sinks within 15 um.
#
# The tree's upper nets took twice the spacing by default. Over the forward
# store they crossed its 64 gated entry trees, and global routing took the
# rule off some of them to reduce congestion (GRT-0273), where both routed
# tiles lost most of their detailed-routing time. The tile's tree takes no
# wider rule. CTS_ARGS replaces the flow's own flags, so all are given.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} -apply_ndr none

# Leaves whose estimated edge at the slow corner is still slower than this,
# in ps, are split after the tree is built. Sign-off allows 60 ps at TT. At
# 40 ps each pass split more leaves than the one before (84, 164, 323), since
# every copy loads the net that feeds it.
export CLOCK_LEAF_SLEW = 45

# repair margins
# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/snook_tile/pre_global_route.tcl
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS = 1
