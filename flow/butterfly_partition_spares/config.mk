# butterfly_partition laid out again with spare cell groups, on release 1.0's outline, pins and grid

export DESIGN_NAME = butterfly_partition
export DESIGN_NICKNAME = butterfly_partition_spares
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
# the outline follows from the synthesized cells as in release 1.0, since the spares come later, and
# every pin is placed from the table that release 1.0's final DEF gives
export PARTITION_UTILIZATION = 0.52
export PARTITION_ASPECT = 1.5
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW)/butterfly_partition/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scan_swap.tcl
export PIN_TABLE = $(PROJECT_FLOW)/butterfly_partition_spares/pins.txt
export IO_CONSTRAINTS = $(PROJECT_FLOW)/dogwood_dfe_compact/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/butterfly_partition/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_FLOW)/butterfly_partition/pdn.tcl
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
# with every pin fixed the first global placement is skipped, so the spare groups and the stitch by
# location follow the global placement; the groups stand in the logic strip between the macro columns
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/spare_cells.tcl
export SPARE_NEXT_TCL = $(PROJECT_FLOW)/scan_stitch.tcl $(PROJECT_FLOW)/scan_port_buffers.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SPARE_RADIUS = 25
export SPARE_FRACTION = 0.01
export SPARE_GATES = NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L XOR2x1_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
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
