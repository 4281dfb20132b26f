# Dogwood-DFE implementation
# every target builds under build/, and a stage reruns only when the content of its inputs changes

include tools/tools.mk
include tools/equiv.mk
include tools/flat.mk
include tools/scan.mk
include tools/bist.mk

BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: all partition partition-synth partition-floorplan partition-place partition-cts partition-grt partition-route \
  partition-final partition-reports partition-views clean FORCE
all: partition

# $(call checksum,FILE,INPUTS,SETTINGS) rewrites FILE only when the inputs or the settings change; the
# temporary file is the shell's own, so that two makes in one build folder don't meet
define checksum
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new.$$$$; if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

# register file views with the internal power taken out
MACRO_LIBS := $(BUILD)/macros/fakeregfile_64x64.lib $(BUILD)/macros/fakeregfile_128x64.lib

$(BUILD)/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/macro_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) flow/macro_liberty.py $< $@

# libraries of synthesis, at the slow corner
SLOW_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/, \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)

# synthesis maps to LVT alone, the RVT clock gates being instantiated by the RTL
# flops with Q only have no scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_SL *_R
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_R

# partition
PARTITION := butterfly_partition
PARTITION_BUILD ?= $(BUILD)/$(PARTITION)
PARTITION_RTL ?= rtl/dogwood_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/butterfly_partition.sv \
  rtl/partition_*.sv rtl/tap_*.sv rtl/update_*.sv rtl/sram_*.sv rtl/bist_*.sv))
PARTITION_SDC ?= constraints/butterfly_partition.sdc
PARTITION_RESULTS := $(PARTITION_BUILD)/results/asap7/$(PARTITION)/base
PARTITION_CONFIG := flow/$(PARTITION)/config.mk
PARTITION_FLOW := $(wildcard flow/$(PARTITION)/*.tcl) flow/scan_swap.tcl flow/scan_stitch.tcl
PARTITION_THREADS ?= 6

# a stage's settings are its section of the configuration, from its heading to the next blank line,
# so that a changed setting reruns the flow from its own stage
stage_settings = $(shell sed -n '/^\# $(1)$$/,/^$$/p' $(PARTITION_CONFIG) | sha256sum)
early_settings = $(shell sed -n '1,/^\# clock tree$$/p' $(PARTITION_CONFIG) | sha256sum)

PARTITION_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(PARTITION_CONFIG) WORK_HOME=$(CURDIR)/$(PARTITION_BUILD) \
  PROJECT_BUILD=$(CURDIR)/$(BUILD) PROJECT_FLOW=$(CURDIR)/flow PROJECT_SDC=$(CURDIR)/$(PARTITION_SDC) \
  NUM_CORES=$(PARTITION_THREADS) DONT_USE_CELLS='$(PNR_DONT_USE)' $(ORFS_TOOL_ARGS)

partition-synth: $(PARTITION_BUILD)/synth/synth.v
partition-floorplan: $(PARTITION_BUILD)/floorplan.stamp
partition-place: $(PARTITION_BUILD)/place.stamp
partition-cts: $(PARTITION_BUILD)/cts.stamp
partition-grt: $(PARTITION_BUILD)/grt.stamp
partition-route: $(PARTITION_BUILD)/route.stamp
partition-final: $(PARTITION_BUILD)/final.stamp
partition: partition-final partition-reports partition-views

$(PARTITION_BUILD)/synth/inputs.sum: $(MACRO_LIBS) FORCE
	$(call checksum,$@,$(PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS),$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLOW_LIBS))

$(PARTITION_BUILD)/synth/synth.v: $(PARTITION_BUILD)/synth/inputs.sum $(MACRO_LIBS)
	$(call synthesize,$(PARTITION),$(PARTITION_RTL),$(SLOW_LIBS) $(MACRO_LIBS),$(PARTITION_SDC),$@.new,$(@D),$(SYNTH_DONT_USE))
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi
	$(call synth_summary,$(@D))

$(PARTITION_BUILD)/floorplan.sum: $(PARTITION_BUILD)/synth/synth.v FORCE
	$(call checksum,$@,$< $(PARTITION_SDC) $(PARTITION_FLOW) $(MACRO_LIBS),$(PNR_DONT_USE) $(early_settings))

$(PARTITION_BUILD)/floorplan.stamp: $(PARTITION_BUILD)/floorplan.sum
	@mkdir -p $(PARTITION_RESULTS)
	cp $(PARTITION_BUILD)/synth/synth.v $(PARTITION_RESULTS)/1_2_yosys.v
	cp $(PARTITION_SDC) $(PARTITION_RESULTS)/1_2_yosys.sdc
	$(PARTITION_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(PARTITION_BUILD)/place.sum: $(PARTITION_BUILD)/floorplan.stamp FORCE
	$(call checksum,$@,$(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_FLOW),$(early_settings))

$(PARTITION_BUILD)/place.stamp: $(PARTITION_BUILD)/place.sum
	$(PARTITION_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# clock tree, with the constraints read again and timing repaired behind it
$(PARTITION_BUILD)/cts.sum: $(PARTITION_BUILD)/place.stamp FORCE
	$(call checksum,$@,$(PARTITION_RESULTS)/3_place.odb $(PARTITION_SDC) flow/clock_tree_pre.tcl flow/clock_tree_post.tcl,$(call stage_settings,clock tree) $(CTS_TOOL_ARGS))

$(PARTITION_BUILD)/cts.stamp: $(PARTITION_BUILD)/cts.sum
	$(PARTITION_ORFS) do-4_1_cts do-4_cts
	touch $@

# global route, with repair on its wires and the antenna check
$(PARTITION_BUILD)/grt.sum: $(PARTITION_BUILD)/cts.stamp FORCE
	$(call checksum,$@,$(PARTITION_RESULTS)/4_cts.odb,$(call stage_settings,global route))

$(PARTITION_BUILD)/grt.stamp: $(PARTITION_BUILD)/grt.sum
	$(PARTITION_ORFS) do-5_1_grt
	touch $@

# detailed route and filler cells
$(PARTITION_BUILD)/route.sum: $(PARTITION_BUILD)/grt.stamp FORCE
	$(call checksum,$@,$(PARTITION_RESULTS)/5_1_grt.odb,$(call stage_settings,detailed route))

$(PARTITION_BUILD)/route.stamp: $(PARTITION_BUILD)/route.sum
	$(PARTITION_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final database, DEF, netlist and parasitics, then the GDS with every pin drawn in metal
$(PARTITION_BUILD)/final.sum: $(PARTITION_BUILD)/route.stamp FORCE
	$(call checksum,$@,$(PARTITION_RESULTS)/5_route.odb flow/gds_pins.py,$(call stage_settings,finish))

$(PARTITION_BUILD)/final.stamp: $(PARTITION_BUILD)/final.sum
	$(PARTITION_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(PARTITION_ORFS) do-gds
	$(PYTHON) flow/gds_pins.py $(PARTITION_RESULTS)/6_1_merged.gds $(PARTITION_RESULTS)/6_final.gds
	touch $@

# figures, worst paths, congestion and pictures of the placed and the finished partition
$(PARTITION_RESULTS)/3_place.def: $(PARTITION_BUILD)/place.stamp flow/report_stage.tcl
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=3_report REPORT_STAGE=3_place

$(PARTITION_BUILD)/place.png: $(PARTITION_RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PARTITION_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=0.2

$(PARTITION_BUILD)/reports/asap7/$(PARTITION)/base/%_summary.txt: $(PARTITION_BUILD)/final.stamp flow/report_stage.tcl
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$*_report REPORT_STAGE=$*

$(PARTITION_BUILD)/final.png: $(PARTITION_BUILD)/final.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PARTITION_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture PICTURE_DEF=$(CURDIR)/$(PARTITION_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/$@ \
	  PICTURE_RESOLUTION=0.2

# views for the top from the finished partition, one corner a session
PARTITION_VIEWS := $(addprefix $(PARTITION_RESULTS)/$(PARTITION)_,slow.lib fast.lib typ.lib)
ABSTRACT_STAGE ?= 6_final

$(PARTITION_RESULTS)/$(PARTITION)_%.lib: $(PARTITION_BUILD)/final.stamp flow/abstract.tcl
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=$*

partition-views: $(PARTITION_VIEWS)

partition-reports: $(PARTITION_BUILD)/place.png $(PARTITION_BUILD)/final.png \
  $(addprefix $(PARTITION_BUILD)/reports/asap7/$(PARTITION)/base/,5_1_grt_summary.txt 6_final_summary.txt)
	@cat $(PARTITION_BUILD)/reports/asap7/$(PARTITION)/base/3_place_summary.txt
	@cat $(PARTITION_BUILD)/reports/asap7/$(PARTITION)/base/6_final_summary.txt

# top, with the partition as a hardened block
TOP := dogwood_dfe
TOP_BUILD ?= $(BUILD)/$(TOP)
TOP_RTL ?= rtl/dogwood_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv $(sort $(wildcard rtl/$(TOP).sv rtl/top_*.sv \
  rtl/dfe_*.sv rtl/axi_*.sv rtl/cdc_*.sv rtl/regbus_*.sv))
TOP_SDC ?= constraints/$(TOP).sdc
TOP_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP)/base
TOP_CONFIG := flow/$(TOP)/config.mk
TOP_LATE_FLOW := $(addprefix flow/$(TOP)/,clock_tree_pre.tcl clock_tree_post.tcl clock_port_balance.tcl clock_distribution.tcl clock_groups.tcl partition_latency.tcl \
  fenced_placement.tcl final_layers.tcl)
TOP_ROUTE_FLOW := flow/$(TOP)/route_eco.tcl
TOP_FLOW := $(filter-out $(TOP_LATE_FLOW) $(TOP_ROUTE_FLOW),$(wildcard flow/$(TOP)/*.tcl)) flow/scan_swap.tcl
top_stage_settings = $(shell sed -n '/^\# $(1)$$/,/^$$/p' $(TOP_CONFIG) | sha256sum)
top_early_settings = $(shell sed -n '1,/^\# clock tree$$/p' $(TOP_CONFIG) | sha256sum)

# the partition's views, where the partition flow writes them unless a saved set is named
TOP_VIEWS ?= $(PARTITION_RESULTS)
TOP_VIEW_LIBS := $(addprefix $(TOP_VIEWS)/$(PARTITION)_,slow.lib fast.lib typ.lib)
# the partition's layout for the merge, which must match the views
TOP_PARTITION_GDS ?= $(PARTITION_RESULTS)/6_final.gds

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  PROJECT_BUILD=$(CURDIR)/$(BUILD) PROJECT_FLOW=$(CURDIR)/flow PROJECT_SDC=$(CURDIR)/$(TOP_SDC) \
  PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) PARTITION_GDS=$(abspath $(TOP_PARTITION_GDS)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(PNR_DONT_USE)' $(TOP_ORFS_TOOL_ARGS)

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-final top-views top-reports
top-synth: $(TOP_BUILD)/synth/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.stamp
top-place: $(TOP_BUILD)/place.stamp
top-cts: $(TOP_BUILD)/cts.stamp
top-grt: $(TOP_BUILD)/grt.stamp
top-route: $(TOP_BUILD)/route.stamp
top-final: $(TOP_BUILD)/final.stamp
top: top-final top-views top-reports

$(TOP_BUILD)/synth/inputs.sum: $(MACRO_LIBS) $(TOP_VIEW_LIBS) FORCE
	$(call checksum,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS) $(TOP_VIEWS)/$(PARTITION)_slow.lib,$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLOW_LIBS))

$(TOP_BUILD)/synth/synth.v: $(TOP_BUILD)/synth/inputs.sum
	$(call synthesize,$(TOP),$(TOP_RTL),$(SLOW_LIBS) $(MACRO_LIBS) $(TOP_VIEWS)/$(PARTITION)_slow.lib,$(TOP_SDC),$@.new,$(@D),$(SYNTH_DONT_USE))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	$(call synth_summary,$(@D))

$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth/synth.v FORCE
	$(call checksum,$@,$< $(TOP_SDC) $(TOP_FLOW) $(TOP_VIEW_LIBS) $(TOP_VIEWS)/$(PARTITION).lef,$(PNR_DONT_USE) $(top_early_settings))

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/floorplan.sum
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(TOP_BUILD)/place.sum: $(TOP_BUILD)/floorplan.stamp FORCE
	$(call checksum,$@,$(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW),$(top_early_settings))

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/place.sum
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# clock tree, with the constraints read again and timing repaired behind it
$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place.stamp FORCE
	$(call checksum,$@,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_LATE_FLOW) $(TOP_TRIAL_TCL) flow/$(TOP)/region_cells.tcl,$(call top_stage_settings,clock tree) $(TOP_CTS_TOOL_ARGS))

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/cts.sum
	$(TOP_ORFS) do-4_1_cts do-4_cts
	touch $@

# global route, with repair on its wires and the antenna check
$(TOP_BUILD)/grt.sum: $(TOP_BUILD)/cts.stamp FORCE
	$(call checksum,$@,$(TOP_RESULTS)/4_cts.odb,$(call top_stage_settings,global route))

$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/grt.sum
	$(TOP_ORFS) do-5_1_grt
	touch $@

# detailed route and filler cells
$(TOP_BUILD)/route.sum: $(TOP_BUILD)/grt.stamp FORCE
	$(call checksum,$@,$(TOP_RESULTS)/5_1_grt.odb $(TOP_SDC) $(TOP_ROUTE_FLOW) $(TOP_ROUTED_REPAIR_TCL),$(call top_stage_settings,detailed route))

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/route.sum
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final database and parasitics, then the GDS merged with the partition's and every pin drawn in metal
$(TOP_BUILD)/final.sum: $(TOP_BUILD)/route.stamp FORCE
	$(call checksum,$@,$(TOP_RESULTS)/5_route.odb $(TOP_PARTITION_GDS) flow/gds_pins.py,$(call top_stage_settings,finish))

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/final.sum
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) do-gds
	$(PYTHON) flow/gds_pins.py $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds
	touch $@

# views of the top for the chip, one corner a session
TOP_HANDOFF_VIEWS := $(addprefix $(TOP_RESULTS)/$(TOP)_,slow.lib fast.lib typ.lib)

$(TOP_RESULTS)/$(TOP)_%.lib: $(TOP_BUILD)/final.stamp flow/abstract.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_STAGE=6_final CORNERS=$*

top-views: $(TOP_HANDOFF_VIEWS)

$(TOP_RESULTS)/3_place.def: $(TOP_BUILD)/place.stamp flow/report_stage.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=3_report REPORT_STAGE=3_place

$(TOP_BUILD)/place.png: $(TOP_RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=0.8

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture PICTURE_DEF=$(CURDIR)/$(TOP_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/$@ \
	  PICTURE_RESOLUTION=0.8

# east-west wires in the channels at each column boundary, from a trial global route
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/$(TOP)/base

$(TOP_REPORTS)/3_place_channels.txt: $(TOP_BUILD)/place.stamp flow/$(TOP)/channels.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/channels.tcl RUN_LOG_NAME_STEM=3_channels REPORT_STAGE=3_place

top-reports: $(TOP_BUILD)/place.png $(TOP_BUILD)/final.png $(TOP_REPORTS)/3_place_channels.txt
	@cat $(TOP_REPORTS)/3_place_summary.txt $(TOP_REPORTS)/3_place_channels.txt

# floorplan and scan targets of the placed top
.PHONY: top-check
top-check: $(TOP_RESULTS)/3_place.def
	$(FLOORPLAN_CHECK) --level top --def $< --lef $(TOP_VIEWS)/$(PARTITION).lef --config flow/$(TOP)/config.mk

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP) $(BUILD)/macros

FORCE:

include ci.mk
include ir.mk
include handoff.mk

include eco/eco.mk
include compact.mk
include spares.mk
include eco/result_hold.mk
include eco/result_hold_layout.mk
include eco/result_hold_checks.mk
include eco/monitor_bench.mk
include eco/tap_cut.mk
include eco/tap_cut_layout.mk
include eco/tap_cut_checks.mk
