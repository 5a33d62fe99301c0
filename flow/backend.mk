# Settings shared by both levels after placement, by stage of the flow

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters stay at 8
# sinks, and CTS_ARGS repeats every setting that it replaces. Buffers 300 um
# apart gave the partition's core tree a mean of 1.94 ns where 100 um gave
# 2.48 ns with twice the skew. Timing is repaired in our own hook once the
# constraints are read again with propagated clocks.
#
# Buffers are chosen for power. With no list the builder took sg13g2_buf_16
# for every driver, where a leaf drives about 23 fF of clock pins. The tree
# buffers come from buf_2, buf_4 and buf_8, leaves take the smallest that
# meets the kit's load limit (derate 1.0), and branch and root buffers are
# buf_8. A buf_4 root and branches saved 1.3 mW more in the partition but
# raised its core mean to 2.53 ns and its skew to 0.70 ns, more than the
# top's trunk leaves room for. The dummy loads (264 sg13g2_inv_1) went out:
# without them the partition's core skew fell from 0.57 to 0.46 ns.
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -distance_between_buffers 300 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_buffer_max_cap_derate 1.0 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC = $(DESIGN_SDC)
export HOLD_SLACK_MARGIN = 0.05

# Partition core tree
# The core tree is padded at its root to the 1.7 to 2.2 ns that the top's
# trunk is matched to.
ifeq ($(DESIGN_NAME),dsmac_group)
export CLOCK_PAD_TCL = $(FLOW_SCRIPTS)/clock_pad.tcl
endif

# Top clock trunk
ifeq ($(DESIGN_NAME),dsmac)
-include $(PROJECT_ROOT)/flow/top_cts.mk
endif

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl

# Finishing
# Decap cells break rule M1.b next to some cells, so the rows are filled with
# plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
