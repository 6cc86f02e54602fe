# wcp on IHP SG13G2, for OpenROAD-flow-scripts

export DESIGN_NAME = wcp
export DESIGN_NICKNAME = wcp
export PLATFORM = ihp-sg13g2

WCP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export WCP_FLOW = $(WCP_ROOT)/flow
export WCP_WORK ?= $(WCP_ROOT)/build/pnr

# Run-time copy of the platform with the manufacturing rules applied
export PLATFORM_DIR = $(WCP_ROOT)/build/kit/ihp-sg13g2
export WCP_MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist \
                    RM_IHPSG13_2P_256x32_c2_bm_bist \
                    RM_IHPSG13_1P_1024x32_c2_bm_bist

# Netlist and constraints, at the speed grade of flow/grade.mk
include $(WCP_ROOT)/flow/grade.mk
export WCP_NETLIST ?= $(WCP_ROOT)/build/synth/wcp.v
export SYNTH_NETLIST_FILES = $(WCP_NETLIST)
export SDC_FILE ?= $(WCP_ROOT)/constraints/wcp_func.sdc
export WCP_SDC = $(SDC_FILE)

# Views, two corners
export ADDITIONAL_LEFS = $(foreach m,$(WCP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(WCP_MACROS),$(PLATFORM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(WCP_MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(WCP_MACROS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1

# Floorplan
# The outline is fixed at RTL freeze: 52% of the frozen netlist's cells and
# macros over the core, 1.4 tall to 1 wide (make outline writes it).
include $(WCP_ROOT)/flow/outline.mk
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(WCP_FLOW)/hooks/fastroute.tcl

# Macros, then pins, rules and the scan swap ahead of the grid
export MACRO_PLACEMENT_TCL = $(WCP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export POST_MACRO_PLACE_TCL = $(WCP_FLOW)/hooks/post_macro_place.tcl
export TAPCELL_TCL =

# Power grid
export PDN_TCL = $(WCP_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(WCP_FLOW)/hooks/post_global_place.tcl
export POST_RESIZE_TCL = $(WCP_FLOW)/hooks/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(WCP_FLOW)/hooks/pre_legalize.tcl
# Spare modules for metal-only ECOs, one to each grid cell and four to a cell
# that holds SPARE_DENSE_CELLS or more cells of the control units. The grid
# takes the whole number of columns and lines nearest to SPARE_PITCH um
# over the core (7 by 10 cells of 201.6 by 197.7 um on the fixed outline).
export SPARE_PITCH = 200
export SPARE_DENSE_UNITS = u_ingress u_regs u_packer u_reader
export SPARE_DENSE_CELLS = 60

# Clock tree
# The kit's fanout limit of 8 binds the tree too. Timing is repaired in our
# own hook, after the constraints are read again against the built tree.
export PRE_CTS_TCL = $(WCP_FLOW)/hooks/pre_legalize.tcl
export CTS_CLUSTER_SIZE = 8
# Long hops and a tight bound keep the builder's latest arrival under
# 1.72 ns and its skew well under 0.20 ns, the shares of the 125 MHz limits
# that it may spend
export CTS_BUF_DISTANCE = 500
export WCP_CLOCK_SKEW_BOUND = 0.08
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WCP_FLOW)/hooks/post_cts.tcl
# The tile SRAMs are clocked ahead of the mean register arrival for their
# reads: aim and window of the advance in ns at the slow corner
export WCP_TILE_CLOCK_ADVANCE = 0.55
export WCP_TILE_CLOCK_WINDOW = 0.40 0.70
# The hold margin of the ECO, over twice the largest gap between the router's
# timer and sign-off (13 ps in run H1, 23 ps in run G2); the ECO repairs what
# is left
export HOLD_SLACK_MARGIN = 0.05

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(WCP_FLOW)/hooks/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(WCP_FLOW)/hooks/pre_detail_route.tcl

# Settings that only the installed router takes
-include $(WCP_ROOT)/tools/pnr_flow.mk

# Finishing: padding sites may hold only the two smallest fill cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
