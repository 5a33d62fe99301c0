# Settings of the top after placement

# The core trunk, the ctl tree and the taps are placed by our own script
# before the tree builder runs, and the script adds the list of tap nets to
# CTS_ARGS. The flags are the partition's, because CTS_ARGS replaces every
# clock setting of the flow.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 300 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60

# The taps are padded to the partitions' mean latency once their trees
# exist. The shared post-tree hook sources this before timing repair.
export CLOCK_PAD_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl

# GDS
# The partition's own GDS is merged into the top's stream beside the SRAMs.
export ADDITIONAL_GDS += $(GROUP_VIEWS)/dsmac_group.gds
