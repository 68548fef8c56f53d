# the layout tool's tree builder spends skew on the data paths unless its own -max_skew bounds it; left free, it
# delayed the branches behind the partition's clock gates some 20 ps after the rest, and so the pin registers
# ahead of the mean arrival. At 30 ps, with most registers behind gates from release 2.1, the gated branches
# still came 18 to 32 ps after the free ones and the pin registers 16 ps before the mean (in_valid missed setup
# by 8 ps); at 20 ps they come within 15 ps. These arguments replace the flow's own, so they repeat its buffer list.
QUAD_FLOW_TOOLS = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list $$(CTS_BUF_LIST) -max_skew 20'

# the top's tree, left free, put its gated registers 16 to 40 ps after its free ones, while the partitions' branch
# is balanced against the free ones and the ingress budget counts from the mean of all; the same bound as the
# partition's brings them together
TOP_FLOW_TOOLS = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list $$(CTS_BUF_LIST) -max_skew 20' \
	ROUTE_HOOKS=$(CURDIR)/$(ROUTE_HOOKS)

# the top's routing layers for its long nets and its repair on extracted parasitics
ROUTE_HOOKS = tools/routed.tcl
