# release 1.3: both levels laid out again with spare cell groups for later metal-only changes, each in its
# own flow configuration and build folder; release 1.2's compact top on the spare partition's views

SPARE_PARTITION := $(PARTITION)_spares
SPARE_PARTITION_BUILD ?= $(BUILD)/$(SPARE_PARTITION)
SPARE_PARTITION_RESULTS := $(SPARE_PARTITION_BUILD)/results/asap7/$(SPARE_PARTITION)/base
SPARE_PARTITION_REPORTS := $(SPARE_PARTITION_BUILD)/reports/asap7/$(SPARE_PARTITION)/base
SPARE_PARTITION_CONFIG := flow/$(SPARE_PARTITION)/config.mk
SPARE_PARTITION_FLOW := $(PARTITION_FLOW) flow/spare_cells.tcl flow/scan_port_buffers.tcl flow/dogwood_dfe_compact/pins.tcl flow/$(SPARE_PARTITION)/pins.txt
spare_partition_stage_settings = $(shell sed -n '/^\# $(1)$$/,/^$$/p' $(SPARE_PARTITION_CONFIG) | sha256sum)
spare_partition_early_settings = $(shell sed -n '1,/^\# clock tree$$/p' $(SPARE_PARTITION_CONFIG) | sha256sum)

SPARE_PARTITION_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SPARE_PARTITION_CONFIG) WORK_HOME=$(CURDIR)/$(SPARE_PARTITION_BUILD) \
  PROJECT_BUILD=$(CURDIR)/$(BUILD) PROJECT_FLOW=$(CURDIR)/flow PROJECT_SDC=$(CURDIR)/$(PARTITION_SDC) \
  NUM_CORES=$(PARTITION_THREADS) DONT_USE_CELLS='$(PNR_DONT_USE)' $(ORFS_TOOL_ARGS)

.PHONY: spare-partition spare-partition-floorplan spare-partition-place spare-partition-cts spare-partition-grt \
  spare-partition-route spare-partition-final spare-partition-views spare-partition-reports
spare-partition-floorplan: $(SPARE_PARTITION_BUILD)/floorplan.stamp
spare-partition-place: $(SPARE_PARTITION_BUILD)/place.stamp
spare-partition-cts: $(SPARE_PARTITION_BUILD)/cts.stamp
spare-partition-grt: $(SPARE_PARTITION_BUILD)/grt.stamp
spare-partition-route: $(SPARE_PARTITION_BUILD)/route.stamp
spare-partition-final: $(SPARE_PARTITION_BUILD)/final.stamp
spare-partition: spare-partition-final spare-partition-views spare-partition-reports

$(SPARE_PARTITION_BUILD)/floorplan.sum: $(PARTITION_BUILD)/synth/synth.v FORCE
	$(call checksum,$@,$< $(PARTITION_SDC) $(SPARE_PARTITION_FLOW) $(MACRO_LIBS),$(PNR_DONT_USE) $(spare_partition_early_settings))

$(SPARE_PARTITION_BUILD)/floorplan.stamp: $(SPARE_PARTITION_BUILD)/floorplan.sum
	@mkdir -p $(SPARE_PARTITION_RESULTS)
	cp $(PARTITION_BUILD)/synth/synth.v $(SPARE_PARTITION_RESULTS)/1_2_yosys.v
	cp $(PARTITION_SDC) $(SPARE_PARTITION_RESULTS)/1_2_yosys.sdc
	$(SPARE_PARTITION_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(SPARE_PARTITION_BUILD)/place.sum: $(SPARE_PARTITION_BUILD)/floorplan.stamp FORCE
	$(call checksum,$@,$(SPARE_PARTITION_RESULTS)/2_floorplan.odb $(SPARE_PARTITION_FLOW),$(spare_partition_early_settings))

$(SPARE_PARTITION_BUILD)/place.stamp: $(SPARE_PARTITION_BUILD)/place.sum
	$(SPARE_PARTITION_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(SPARE_PARTITION_BUILD)/cts.sum: $(SPARE_PARTITION_BUILD)/place.stamp FORCE
	$(call checksum,$@,$(SPARE_PARTITION_RESULTS)/3_place.odb $(PARTITION_SDC) flow/clock_tree_pre.tcl flow/clock_tree_post.tcl,$(call spare_partition_stage_settings,clock tree) $(CTS_TOOL_ARGS))

$(SPARE_PARTITION_BUILD)/cts.stamp: $(SPARE_PARTITION_BUILD)/cts.sum
	$(SPARE_PARTITION_ORFS) do-4_1_cts do-4_cts
	touch $@

$(SPARE_PARTITION_BUILD)/grt.sum: $(SPARE_PARTITION_BUILD)/cts.stamp FORCE
	$(call checksum,$@,$(SPARE_PARTITION_RESULTS)/4_cts.odb,$(call spare_partition_stage_settings,global route))

$(SPARE_PARTITION_BUILD)/grt.stamp: $(SPARE_PARTITION_BUILD)/grt.sum
	$(SPARE_PARTITION_ORFS) do-5_1_grt
	touch $@

$(SPARE_PARTITION_BUILD)/route.sum: $(SPARE_PARTITION_BUILD)/grt.stamp FORCE
	$(call checksum,$@,$(SPARE_PARTITION_RESULTS)/5_1_grt.odb,$(call spare_partition_stage_settings,detailed route))

$(SPARE_PARTITION_BUILD)/route.stamp: $(SPARE_PARTITION_BUILD)/route.sum
	$(SPARE_PARTITION_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(SPARE_PARTITION_BUILD)/final.sum: $(SPARE_PARTITION_BUILD)/route.stamp FORCE
	$(call checksum,$@,$(SPARE_PARTITION_RESULTS)/5_route.odb flow/gds_pins.py,$(call spare_partition_stage_settings,finish))

$(SPARE_PARTITION_BUILD)/final.stamp: $(SPARE_PARTITION_BUILD)/final.sum
	$(SPARE_PARTITION_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SPARE_PARTITION_ORFS) do-gds
	$(PYTHON) flow/gds_pins.py $(SPARE_PARTITION_RESULTS)/6_1_merged.gds $(SPARE_PARTITION_RESULTS)/6_final.gds
	touch $@

# views for the top, one corner a session
SPARE_PARTITION_VIEWS := $(addprefix $(SPARE_PARTITION_RESULTS)/$(PARTITION)_,slow.lib fast.lib typ.lib)

$(SPARE_PARTITION_RESULTS)/$(PARTITION)_%.lib: $(SPARE_PARTITION_BUILD)/final.stamp flow/abstract.tcl
	$(SPARE_PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_STAGE=6_final CORNERS=$*

spare-partition-views: $(SPARE_PARTITION_VIEWS)

# figures, pictures and placed DEFs
$(SPARE_PARTITION_RESULTS)/3_3_place_gp.def: $(SPARE_PARTITION_BUILD)/place.stamp flow/write_stage_def.tcl
	$(SPARE_PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_stage_def.tcl RUN_LOG_NAME_STEM=3_3_def DEF_STAGE=3_3_place_gp

$(SPARE_PARTITION_RESULTS)/3_place.def: $(SPARE_PARTITION_BUILD)/place.stamp flow/report_stage.tcl
	$(SPARE_PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=3_report REPORT_STAGE=3_place

$(SPARE_PARTITION_BUILD)/place.png: $(SPARE_PARTITION_RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(SPARE_PARTITION_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=0.2

$(SPARE_PARTITION_REPORTS)/%_summary.txt: $(SPARE_PARTITION_BUILD)/final.stamp flow/report_stage.tcl
	$(SPARE_PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$*_report REPORT_STAGE=$*

$(SPARE_PARTITION_BUILD)/final.png: $(SPARE_PARTITION_BUILD)/final.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(SPARE_PARTITION_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture PICTURE_DEF=$(CURDIR)/$(SPARE_PARTITION_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/$@ \
	  PICTURE_RESOLUTION=0.2

# the final layout in grey with the spare groups marked
$(SPARE_PARTITION_BUILD)/spares.png: $(SPARE_PARTITION_BUILD)/final.stamp scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --gds $(SPARE_PARTITION_RESULTS)/6_final.gds \
	  --def $(SPARE_PARTITION_RESULTS)/6_final.def --out $@ --width 500

spare-partition-reports: $(SPARE_PARTITION_BUILD)/place.png $(SPARE_PARTITION_BUILD)/final.png $(SPARE_PARTITION_BUILD)/spares.png \
  $(addprefix $(SPARE_PARTITION_REPORTS)/,5_1_grt_summary.txt 6_final_summary.txt)
	@cat $(SPARE_PARTITION_REPORTS)/3_place_summary.txt $(SPARE_PARTITION_REPORTS)/6_final_summary.txt

# worst slack by path group at a stage, against release 1.0's partition: make spare-partition-group-timing GROUP_STAGE=3_place
.PHONY: spare-partition-group-timing partition-group-timing
spare-partition-group-timing:
	$(SPARE_PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/group_timing.tcl RUN_LOG_NAME_STEM=$(GROUP_STAGE)_groups \
	  REPORT_STAGE=$(GROUP_STAGE) GROUP_TIMING_SET=partition GROUP_TIMING_OUT=$(CURDIR)/$(SPARE_PARTITION_REPORTS)/$(GROUP_STAGE)_groups.tsv

partition-group-timing:
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/group_timing.tcl RUN_LOG_NAME_STEM=$(GROUP_STAGE)_groups \
	  REPORT_STAGE=$(GROUP_STAGE) GROUP_TIMING_SET=partition GROUP_TIMING_OUT=$(CURDIR)/$(PARTITION_BUILD)/reports/asap7/$(PARTITION)/base/$(GROUP_STAGE)_groups.tsv

# the top: release 1.2's compact top on the spare partition's views and layout
SPARE_TOP := $(TOP)_spares
SPARE_TOP_BUILD ?= $(BUILD)/$(SPARE_TOP)
SPARE_TOP_RESULTS := $(SPARE_TOP_BUILD)/results/asap7/$(SPARE_TOP)/base
SPARE_TOP_REPORTS := $(SPARE_TOP_BUILD)/reports/asap7/$(SPARE_TOP)/base
SPARE_TOP_CONFIG := flow/$(SPARE_TOP)/config.mk
SPARE_TOP_NETLIST := $(COMPACT_NETLIST)
SPARE_TOP_FLOW := $(COMPACT_FLOW) flow/spare_cells.tcl flow/scan_port_buffers.tcl flow/$(TOP)/region_cells.tcl flow/$(TOP)/scan_chains.tcl
SPARE_VIEWS := $(SPARE_PARTITION_RESULTS)
SPARE_VIEW_LIBS := $(SPARE_PARTITION_VIEWS)
SPARE_PARTITION_GDS := $(SPARE_PARTITION_RESULTS)/6_final.gds
spare_top_stage_settings = $(shell sed -n '/^\# $(1)$$/,/^$$/p' $(SPARE_TOP_CONFIG) | sha256sum)
spare_top_early_settings = $(shell sed -n '1,/^\# clock tree$$/p' $(SPARE_TOP_CONFIG) | sha256sum)

SPARE_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SPARE_TOP_CONFIG) WORK_HOME=$(CURDIR)/$(SPARE_TOP_BUILD) \
  PROJECT_BUILD=$(CURDIR)/$(BUILD) PROJECT_FLOW=$(CURDIR)/flow PROJECT_SDC=$(CURDIR)/$(TOP_SDC) \
  PARTITION_VIEWS=$(abspath $(SPARE_VIEWS)) PARTITION_GDS=$(abspath $(SPARE_PARTITION_GDS)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(PNR_DONT_USE)' $(TOP_ORFS_TOOL_ARGS)

.PHONY: spare-top spare-top-floorplan spare-top-place spare-top-cts spare-top-grt spare-top-route spare-top-final \
  spare-top-views spare-top-reports spare-top-group-timing
spare-top-floorplan: $(SPARE_TOP_BUILD)/floorplan.stamp
spare-top-place: $(SPARE_TOP_BUILD)/place.stamp
spare-top-cts: $(SPARE_TOP_BUILD)/cts.stamp
spare-top-grt: $(SPARE_TOP_BUILD)/grt.stamp
spare-top-route: $(SPARE_TOP_BUILD)/route.stamp
spare-top-final: $(SPARE_TOP_BUILD)/final.stamp
spare-top: spare-top-final spare-top-views spare-top-reports

$(SPARE_TOP_BUILD)/floorplan.sum: $(SPARE_TOP_NETLIST) $(SPARE_VIEW_LIBS) FORCE
	$(call checksum,$@,$< $(TOP_SDC) $(SPARE_TOP_FLOW) $(SPARE_VIEW_LIBS) $(SPARE_VIEWS)/$(PARTITION).lef,$(PNR_DONT_USE) $(spare_top_early_settings))

$(SPARE_TOP_BUILD)/floorplan.stamp: $(SPARE_TOP_BUILD)/floorplan.sum
	@mkdir -p $(SPARE_TOP_RESULTS)
	cp $(SPARE_TOP_NETLIST) $(SPARE_TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(SPARE_TOP_RESULTS)/1_2_yosys.sdc
	$(SPARE_TOP_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(SPARE_TOP_BUILD)/place.sum: $(SPARE_TOP_BUILD)/floorplan.stamp FORCE
	$(call checksum,$@,$(SPARE_TOP_RESULTS)/2_floorplan.odb $(SPARE_TOP_FLOW),$(spare_top_early_settings))

$(SPARE_TOP_BUILD)/place.stamp: $(SPARE_TOP_BUILD)/place.sum
	$(SPARE_TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(SPARE_TOP_BUILD)/cts.sum: $(SPARE_TOP_BUILD)/place.stamp FORCE
	$(call checksum,$@,$(SPARE_TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_LATE_FLOW) $(TOP_TRIAL_TCL) flow/$(TOP)/region_cells.tcl,$(call spare_top_stage_settings,clock tree) $(TOP_CTS_TOOL_ARGS))

$(SPARE_TOP_BUILD)/cts.stamp: $(SPARE_TOP_BUILD)/cts.sum
	$(SPARE_TOP_ORFS) do-4_1_cts do-4_cts
	touch $@

$(SPARE_TOP_BUILD)/grt.sum: $(SPARE_TOP_BUILD)/cts.stamp FORCE
	$(call checksum,$@,$(SPARE_TOP_RESULTS)/4_cts.odb,$(call spare_top_stage_settings,global route))

$(SPARE_TOP_BUILD)/grt.stamp: $(SPARE_TOP_BUILD)/grt.sum
	$(SPARE_TOP_ORFS) do-5_1_grt
	touch $@

$(SPARE_TOP_BUILD)/route.sum: $(SPARE_TOP_BUILD)/grt.stamp FORCE
	$(call checksum,$@,$(SPARE_TOP_RESULTS)/5_1_grt.odb $(TOP_SDC) $(TOP_ROUTE_FLOW) $(TOP_ROUTED_REPAIR_TCL),$(call spare_top_stage_settings,detailed route))

$(SPARE_TOP_BUILD)/route.stamp: $(SPARE_TOP_BUILD)/route.sum
	$(SPARE_TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(SPARE_TOP_BUILD)/final.sum: $(SPARE_TOP_BUILD)/route.stamp FORCE
	$(call checksum,$@,$(SPARE_TOP_RESULTS)/5_route.odb $(SPARE_PARTITION_GDS) flow/gds_pins.py,$(call spare_top_stage_settings,finish))

$(SPARE_TOP_BUILD)/final.stamp: $(SPARE_TOP_BUILD)/final.sum
	$(SPARE_TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SPARE_TOP_ORFS) do-gds
	$(PYTHON) flow/gds_pins.py $(SPARE_TOP_RESULTS)/6_1_merged.gds $(SPARE_TOP_RESULTS)/6_final.gds
	touch $@

# views for the chip, one corner a session
SPARE_TOP_HANDOFF_VIEWS := $(addprefix $(SPARE_TOP_RESULTS)/$(TOP)_,slow.lib fast.lib typ.lib)

$(SPARE_TOP_RESULTS)/$(TOP)_%.lib: $(SPARE_TOP_BUILD)/final.stamp flow/abstract.tcl
	$(SPARE_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_STAGE=6_final CORNERS=$*

spare-top-views: $(SPARE_TOP_HANDOFF_VIEWS)

# figures, pictures and the channel map of the placed and the routed top
$(SPARE_TOP_RESULTS)/3_place.def: $(SPARE_TOP_BUILD)/place.stamp flow/report_stage.tcl
	$(SPARE_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=3_report REPORT_STAGE=3_place

$(SPARE_TOP_RESULTS)/5_1_grt.def: $(SPARE_TOP_BUILD)/grt.stamp flow/report_stage.tcl
	$(SPARE_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=5_1_grt_report REPORT_STAGE=5_1_grt

$(SPARE_TOP_BUILD)/place.png: $(SPARE_TOP_RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(SPARE_TOP_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=0.8

$(SPARE_TOP_BUILD)/final.png: $(SPARE_TOP_BUILD)/final.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(SPARE_TOP_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture PICTURE_DEF=$(CURDIR)/$(SPARE_TOP_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/$@ \
	  PICTURE_RESOLUTION=0.8

$(SPARE_TOP_REPORTS)/3_place_channels.txt: $(SPARE_TOP_BUILD)/place.stamp flow/$(TOP)/channels.tcl
	$(SPARE_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/channels.tcl RUN_LOG_NAME_STEM=3_channels REPORT_STAGE=3_place

$(SPARE_TOP_BUILD)/spares.png: $(SPARE_TOP_BUILD)/final.stamp scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --gds $(SPARE_TOP_RESULTS)/6_final.gds \
	  --def $(SPARE_TOP_RESULTS)/6_final.def --out $@ --width 1200

spare-top-reports: $(SPARE_TOP_BUILD)/place.png $(SPARE_TOP_BUILD)/final.png $(SPARE_TOP_BUILD)/spares.png \
  $(SPARE_TOP_REPORTS)/3_place_channels.txt
	@cat $(SPARE_TOP_REPORTS)/3_place_summary.txt $(SPARE_TOP_REPORTS)/3_place_channels.txt

spare-top-group-timing:
	$(SPARE_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/group_timing.tcl RUN_LOG_NAME_STEM=$(GROUP_STAGE)_groups \
	  REPORT_STAGE=$(GROUP_STAGE) GROUP_TIMING_OUT=$(CURDIR)/$(SPARE_TOP_REPORTS)/$(GROUP_STAGE)_groups.tsv

# sign-off of both levels after the four earlier configurations, each run followed by every project check on it;
# the top's level check reads the spare partition's run through its [[macro]] report
SPARE_SIGNOFF_OUT := $(BUILD)/signoff_spares

.PHONY: signoff-spares signoff-spare-partition signoff-spare-top

signoff-spares: signoff-compact
	$(MAKE) --no-print-directory signoff-spare-partition
	$(MAKE) --no-print-directory signoff-spare-top

signoff-spare-partition:
	$(MAKE) --no-print-directory spare-partition
	$(call signoff_step,signoff-$(SPARE_PARTITION),signoff run signoff/$(SPARE_PARTITION).toml $(SIGNOFF_ARGS) --out $(SPARE_SIGNOFF_OUT)/$(PARTITION))
	$(MAKE) --no-print-directory project-checks-spare-partition

signoff-spare-top:
	$(MAKE) --no-print-directory spare-top
	$(call signoff_step,signoff-$(SPARE_TOP),signoff run signoff/$(SPARE_TOP).toml $(SIGNOFF_ARGS) --out $(SPARE_SIGNOFF_OUT)/$(TOP))
	$(MAKE) --no-print-directory project-checks-spare-top

include spares_check.mk

# CI: the spare partition through placement with its floorplan and scan targets, pin table, spare check and
# early sign-off, then through the rest of its flow to its views, and the spare top through placement with its
# checks and early sign-off
SPARE_PARTITION_PIN_ARGS := --width 63.45 --east-from 63.45 --track-pitch 0.048
SPARE_TOP_CHECK_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SPARE_VIEWS)/$(PARTITION).lef

$(SPARE_TOP_RESULTS)/3_3_place_gp.def: $(SPARE_TOP_BUILD)/place.stamp flow/write_stage_def.tcl
	$(SPARE_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_stage_def.tcl RUN_LOG_NAME_STEM=3_3_def DEF_STAGE=3_3_place_gp

.PHONY: ci-spare-partition ci-spare-top spare-partition-pins-check
spare-partition-pins-check: $(PARTITION_BUILD)/final.stamp
	@mkdir -p $(SPARE_PARTITION_BUILD)
	$(PYTHON) scripts/compact_pins.py --def $(PARTITION_RESULTS)/6_final.def $(SPARE_PARTITION_PIN_ARGS) --out $(SPARE_PARTITION_BUILD)/pins.txt
	cmp $(SPARE_PARTITION_BUILD)/pins.txt flow/$(SPARE_PARTITION)/pins.txt
	$(PYTHON) scripts/compact_pins.py --verify $(or $(SPARE_PARTITION_PINS_DEF),$(SPARE_PARTITION_RESULTS)/6_final.def) \
	  --track-pitch 0.048 --out flow/$(SPARE_PARTITION)/pins.txt

ci-spare-partition: $(SPARE_PARTITION_RESULTS)/3_3_place_gp.def
	$(FLOORPLAN_CHECK) --level partition --def $< --config $(SPARE_PARTITION_CONFIG)
	$(MAKE) --no-print-directory spare-partition-pins-check SPARE_PARTITION_PINS_DEF=$<
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$<
	$(MAKE) --no-print-directory spare-check-fault SPARE_CHECK_DEF=$< SPARE_CHECK_FAULT_DIR=$(CI_OUT)/spare_partition_fault
	signoff run signoff/$(SPARE_PARTITION).toml --early $< --out $(CI_OUT)/$(SPARE_PARTITION)_early

ci-spare-top: $(SPARE_TOP_RESULTS)/3_3_place_gp.def
	$(FLOORPLAN_CHECK) --level top --def $< --lef $(SPARE_VIEWS)/$(PARTITION).lef --config $(SPARE_TOP_CONFIG)
	$(MAKE) --no-print-directory compact-pins-check COMPACT_PINS_DEF=$<
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$< SPARE_CHECK_SYNTH=$(SPARE_TOP_NETLIST) \
	  SPARE_CHECK_CONFIG=$(SPARE_TOP_CONFIG) SPARE_CHECK_CHAINS=$(SPARE_TOP_REPORTS)/scan_chains.txt \
	  SPARE_CHECK_LEFS='$(SPARE_TOP_CHECK_LEFS)'
	signoff run signoff/$(SPARE_TOP).toml --early $< --out $(CI_OUT)/$(SPARE_TOP)_early

# worst slack by port group against release 1.2, from the two sign-off runs, for the run record
.PHONY: spare-port-groups
spare-port-groups:
	$(PYTHON) scripts/port_groups.py --reference $(COMPACT_SIGNOFF_OUT)/$(TOP) --changed $(SPARE_SIGNOFF_OUT)/$(TOP) \
	  --bound-ps $(COMPACT_PORT_GROUPS_BOUND_PS) --all-groups --out $(BUILD)/port_groups_spares.tsv
include spares_project.mk
