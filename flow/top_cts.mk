# Settings of the top after placement

# The core trunk, the ctl tree and the taps are placed by our own script
# before the tree builder runs, and the script adds the list of tap nets to
# the partition's CTS_ARGS.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_trunk.tcl

# The taps are padded to the partitions' mean latency once their trees
# exist. The shared post-tree hook sources this before timing repair.
export CLOCK_PAD_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
