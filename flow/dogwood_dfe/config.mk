# dogwood_dfe in OpenROAD-flow-scripts, asap7, with eight copies of the hardened partition

export DESIGN_NAME = dogwood_dfe
export DESIGN_NICKNAME = dogwood_dfe
export PLATFORM = asap7

# netlist, constraints and views come from the project's Makefile
export SYNTH_NETLIST_FILES ?= $(PROJECT_BUILD)/dogwood_dfe/synth/synth.v
export SDC_FILE ?= $(PROJECT_SDC)

# cells, corners and the partition's views
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PROJECT_BUILD)/macros/fakeregfile_64x64.lib $(PROJECT_BUILD)/macros/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/butterfly_partition.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/butterfly_partition_typ.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION_VIEWS)/butterfly_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION_VIEWS)/butterfly_partition_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION_VIEWS)/butterfly_partition_typ.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export CHANNEL_WIDTH = 12
export BUMP_PITCH = 50
export REGION_UTILIZATION = 0.3
export FENCE_UTILIZATION = 0.5
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW)/dogwood_dfe/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_FLOW)/dogwood_dfe/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_FLOW)/dogwood_dfe/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/dogwood_dfe/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_FLOW)/dogwood_dfe/pdn.tcl
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW)/dogwood_dfe/scan_chains.tcl
export SCAN_CHAINS = 4
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/dogwood_dfe/region_cells.tcl
export POST_RESIZE_TCL = $(PROJECT_FLOW)/dogwood_dfe/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/dogwood_dfe/region_cells.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0

# clock tree
export CONSTRAINTS_SDC = $(PROJECT_SDC)
export PRE_CTS_TCL = $(PROJECT_FLOW)/dogwood_dfe/clock_tree_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/dogwood_dfe/clock_tree_post.tcl
# repair aims 20 ps past the hold limit, because routing took back up to 13.3 ps of the 12 ps that the
# first routed top was given
export HOLD_SLACK_MARGIN = 20

# global route
# repair_design on the routed wires buffered 10,624 nets into and over the partitions and left 2,753
# congested gcells at the east region's edge, so the repair after the tree is the last one
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/dogwood_dfe/fenced_placement.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export DETAILED_ROUTE_END_ITERATION = 64
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/dogwood_dfe/route_eco.tcl
export ECO_HOLD_MARGIN = 10
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finish
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW)/dogwood_dfe/final_layers.tcl
export ADDITIONAL_GDS = $(PARTITION_GDS)
