# Options of the place-and-route tool that stock OpenROAD does not take,
# included by flow/config.mk

# The tree builder trades skew for slack unless it is bounded, and would
# clock the SRAMs far ahead of their capture registers. Sink clusters are
# driven by sg13g2_inv_2, which cut the clock network's power from 9.0 to
# 7.0 mW on the workload with clock-pin slew at 93 ps typical (run PW1).
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -max_skew $(WCP_CLOCK_SKEW_BOUND) \
                  -sink_clustering_buffer sg13g2_inv_2

# Clock trunk layers in detailed routing, sourced by the global route hook
export WCP_ROUTER_HOOK = $(WCP_ROOT)/tools/router_trunk.tcl

# Clock trunk nets first in detailed routing, sourced by the detailed route hook
export WCP_ROUTER_DETAIL_HOOK = $(WCP_ROOT)/tools/router_first_nets.tcl

# Rule check of the patched layout before it is saved
export WCP_ROUTER_CHECK = $(WCP_ROOT)/tools/router_check.tcl
