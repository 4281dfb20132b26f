# dogwood_dfe_spares in OpenROAD-flow-scripts, asap7: release 1.2's compact top laid out again with spare
# cell groups, on the views of the partition that carries spares

export DESIGN_NAME = dogwood_dfe
export DESIGN_NICKNAME = dogwood_dfe_spares
export PLATFORM = asap7

# netlist, constraints and views come from the project's Makefile
export SYNTH_NETLIST_FILES ?= $(PROJECT_BUILD)/eco1/synth/synth.v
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
# release 1.2's outline, fences, pin table and grid
export DIE_WIDTH = 370
export ARRAY_LEFT = 20.088
export CHANNEL_WIDTH = 12
export BUMP_PITCH = 50
export FENCE_UTILIZATION = 0.5
export PIN_TABLE = $(PROJECT_FLOW)/dogwood_dfe_compact/pins.txt
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW)/dogwood_dfe_compact/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_FLOW)/dogwood_dfe_compact/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/dogwood_dfe_compact/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_FLOW)/dogwood_dfe/pdn.tcl
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
# setup repair at the floorplan and after the tree, with no margin beyond the uncertainty
export SETUP_SLACK_MARGIN = 0

# placement
# with every pin fixed the first global placement is skipped, so the spare groups, the stitch by
# location and the region step follow the global placement; the groups stand in every region and fence
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/spare_cells.tcl
export SPARE_NEXT_TCL = $(PROJECT_FLOW)/dogwood_dfe/scan_chains.tcl $(PROJECT_FLOW)/scan_port_buffers.tcl \
  $(PROJECT_FLOW)/dogwood_dfe/region_cells.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SPARE_RADIUS = 25
export SPARE_FRACTION = 0.01
export SPARE_GATES = NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L XOR2x1_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_CFG_REGIONS = axi_region
export SPARE_CFG_SYNC = u_reset.u_cfg_sync.*
# the AXI and symbols fences hold 90% and 82% of their area in release 1.2, too little for a fixed
# group, so their groups stand beside them
export SPARE_BESIDE_REGIONS = axi_region symbols_region
export SCAN_CHAINS = 4
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export POST_RESIZE_TCL = $(PROJECT_FLOW)/dogwood_dfe/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/dogwood_dfe/region_cells.tcl
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# repair after the tree aims 20 ps past the hold limit, as in the earlier tops
export CONSTRAINTS_SDC = $(PROJECT_SDC)
export PRE_CTS_TCL = $(PROJECT_FLOW)/dogwood_dfe/clock_tree_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/dogwood_dfe/clock_tree_post.tcl
export CLOCK_TAP_FENCE_CENTROID = 1
export HOLD_SLACK_MARGIN = 20

# global route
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
