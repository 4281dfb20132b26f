export DESIGN_NAME = butterfly_partition
export DESIGN_NICKNAME = butterfly_partition
export PLATFORM = asap7

# inputs from the project's build
export SYNTH_NETLIST_FILES ?= $(PROJECT_BUILD)/butterfly_partition/synth/synth.v
export SDC_FILE ?= $(PROJECT_SDC)

# cells and corners
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PROJECT_BUILD)/macros/fakeregfile_64x64.lib $(PROJECT_BUILD)/macros/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan
export PARTITION_UTILIZATION = 0.52
export PARTITION_ASPECT = 1.5
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW)/butterfly_partition/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_FLOW)/butterfly_partition/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_FLOW)/butterfly_partition/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/butterfly_partition/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_FLOW)/butterfly_partition/pdn.tcl
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 4
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export CONSTRAINTS_SDC = $(PROJECT_SDC)
export PRE_CTS_TCL = $(PROJECT_FLOW)/clock_tree_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/clock_tree_post.tcl
# hold repair aims 2 ps past a 10 ps margin, since detailed routing takes back about 1 ps
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# global route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finish
# the register files have no layout in the kit's GDS
export GDS_ALLOW_EMPTY = fake.*
