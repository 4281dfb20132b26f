# release 1.2: the compact derivative, release 1.1's netlist in a 370 um outline with its own layout
# flow and build folder; the partition's views and GDS are release 1.0's

COMPACT := $(TOP)_compact
COMPACT_BUILD ?= $(BUILD)/$(COMPACT)
COMPACT_RESULTS := $(COMPACT_BUILD)/results/asap7/$(COMPACT)/base
COMPACT_REPORTS := $(COMPACT_BUILD)/reports/asap7/$(COMPACT)/base
COMPACT_CONFIG := flow/$(COMPACT)/config.mk
COMPACT_NETLIST := $(ECO_BUILD)/synth/synth.v
COMPACT_FLOW := $(wildcard flow/$(COMPACT)/*.tcl) flow/$(COMPACT)/pins.txt $(TOP_FLOW)
compact_stage_settings = $(shell sed -n '/^\# $(1)$$/,/^$$/p' $(COMPACT_CONFIG) | sha256sum)
compact_early_settings = $(shell sed -n '1,/^\# clock tree$$/p' $(COMPACT_CONFIG) | sha256sum)

COMPACT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(COMPACT_CONFIG) WORK_HOME=$(CURDIR)/$(COMPACT_BUILD) \
  PROJECT_BUILD=$(CURDIR)/$(BUILD) PROJECT_FLOW=$(CURDIR)/flow PROJECT_SDC=$(CURDIR)/$(TOP_SDC) \
  PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) PARTITION_GDS=$(abspath $(TOP_PARTITION_GDS)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(PNR_DONT_USE)' $(TOP_ORFS_TOOL_ARGS)

.PHONY: compact compact-floorplan compact-place compact-cts compact-grt compact-route compact-final compact-views \
  compact-reports compact-pins-check
compact-floorplan: $(COMPACT_BUILD)/floorplan.stamp
compact-place: $(COMPACT_BUILD)/place.stamp
compact-cts: $(COMPACT_BUILD)/cts.stamp
compact-grt: $(COMPACT_BUILD)/grt.stamp
compact-route: $(COMPACT_BUILD)/route.stamp
compact-final: $(COMPACT_BUILD)/final.stamp
compact: compact-final compact-views compact-reports

$(COMPACT_BUILD)/floorplan.sum: $(COMPACT_NETLIST) FORCE
	$(call checksum,$@,$< $(TOP_SDC) $(COMPACT_FLOW) $(TOP_VIEW_LIBS) $(TOP_VIEWS)/$(PARTITION).lef,$(PNR_DONT_USE) $(compact_early_settings))

$(COMPACT_BUILD)/floorplan.stamp: $(COMPACT_BUILD)/floorplan.sum
	@mkdir -p $(COMPACT_RESULTS)
	cp $(COMPACT_NETLIST) $(COMPACT_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(COMPACT_RESULTS)/1_2_yosys.sdc
	$(COMPACT_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(COMPACT_BUILD)/place.sum: $(COMPACT_BUILD)/floorplan.stamp FORCE
	$(call checksum,$@,$(COMPACT_RESULTS)/2_floorplan.odb $(COMPACT_FLOW),$(compact_early_settings))

$(COMPACT_BUILD)/place.stamp: $(COMPACT_BUILD)/place.sum
	$(COMPACT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(COMPACT_BUILD)/cts.sum: $(COMPACT_BUILD)/place.stamp FORCE
	$(call checksum,$@,$(COMPACT_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_LATE_FLOW) $(TOP_TRIAL_TCL) flow/$(TOP)/region_cells.tcl,$(call compact_stage_settings,clock tree) $(TOP_CTS_TOOL_ARGS))

$(COMPACT_BUILD)/cts.stamp: $(COMPACT_BUILD)/cts.sum
	$(COMPACT_ORFS) do-4_1_cts do-4_cts
	touch $@

$(COMPACT_BUILD)/grt.sum: $(COMPACT_BUILD)/cts.stamp FORCE
	$(call checksum,$@,$(COMPACT_RESULTS)/4_cts.odb,$(call compact_stage_settings,global route))

$(COMPACT_BUILD)/grt.stamp: $(COMPACT_BUILD)/grt.sum
	$(COMPACT_ORFS) do-5_1_grt
	touch $@

$(COMPACT_BUILD)/route.sum: $(COMPACT_BUILD)/grt.stamp FORCE
	$(call checksum,$@,$(COMPACT_RESULTS)/5_1_grt.odb $(TOP_SDC) $(TOP_ROUTE_FLOW) $(TOP_ROUTED_REPAIR_TCL),$(call compact_stage_settings,detailed route))

$(COMPACT_BUILD)/route.stamp: $(COMPACT_BUILD)/route.sum
	$(COMPACT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(COMPACT_BUILD)/final.sum: $(COMPACT_BUILD)/route.stamp FORCE
	$(call checksum,$@,$(COMPACT_RESULTS)/5_route.odb $(TOP_PARTITION_GDS) flow/gds_pins.py,$(call compact_stage_settings,finish))

$(COMPACT_BUILD)/final.stamp: $(COMPACT_BUILD)/final.sum
	$(COMPACT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(COMPACT_ORFS) do-gds
	$(PYTHON) flow/gds_pins.py $(COMPACT_RESULTS)/6_1_merged.gds $(COMPACT_RESULTS)/6_final.gds
	touch $@

# views for the chip, one corner a session
COMPACT_HANDOFF_VIEWS := $(addprefix $(COMPACT_RESULTS)/$(TOP)_,slow.lib fast.lib typ.lib)

$(COMPACT_RESULTS)/$(TOP)_%.lib: $(COMPACT_BUILD)/final.stamp flow/abstract.tcl
	$(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_STAGE=6_final CORNERS=$*

compact-views: $(COMPACT_HANDOFF_VIEWS)

# figures, pictures and the channel map of the placed and the routed derivative
$(COMPACT_RESULTS)/3_place.def: $(COMPACT_BUILD)/place.stamp flow/report_stage.tcl
	$(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=3_report REPORT_STAGE=3_place

$(COMPACT_RESULTS)/5_1_grt.def: $(COMPACT_BUILD)/grt.stamp flow/report_stage.tcl
	$(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=5_1_grt_report REPORT_STAGE=5_1_grt

$(COMPACT_BUILD)/place.png: $(COMPACT_RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(COMPACT_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=0.8

$(COMPACT_BUILD)/final.png: $(COMPACT_BUILD)/final.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(COMPACT_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture PICTURE_DEF=$(CURDIR)/$(COMPACT_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/$@ \
	  PICTURE_RESOLUTION=0.8

$(COMPACT_REPORTS)/3_place_channels.txt: $(COMPACT_BUILD)/place.stamp flow/$(TOP)/channels.tcl
	$(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/channels.tcl RUN_LOG_NAME_STEM=3_channels REPORT_STAGE=3_place

compact-reports: $(COMPACT_BUILD)/place.png $(COMPACT_BUILD)/final.png $(COMPACT_REPORTS)/3_place_channels.txt
	@cat $(COMPACT_REPORTS)/3_place_summary.txt $(COMPACT_REPORTS)/3_place_channels.txt

# the committed pin table must be the one that release 1.0's final DEF gives, and the derivative's pins where it
# puts them
COMPACT_PIN_ARGS := --width 370 --east-from 310.608 --track-pitch 0.096

compact-pins-check: $(TOP_BUILD)/final.stamp
	@mkdir -p $(COMPACT_BUILD)
	$(PYTHON) scripts/compact_pins.py --def $(TOP_RESULTS)/6_final.def $(COMPACT_PIN_ARGS) --out $(COMPACT_BUILD)/pins.txt
	cmp $(COMPACT_BUILD)/pins.txt flow/$(COMPACT)/pins.txt
	$(PYTHON) scripts/compact_pins.py --verify $(or $(COMPACT_PINS_DEF),$(COMPACT_RESULTS)/6_final.def) --track-pitch 0.096 \
	  --out flow/$(COMPACT)/pins.txt

# the monitor's cells must stand in the east region's group, and every placed cell in a region must belong to it
$(COMPACT_RESULTS)/2_floorplan.def: $(COMPACT_BUILD)/floorplan.stamp flow/write_stage_def.tcl
	$(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_stage_def.tcl RUN_LOG_NAME_STEM=2_def DEF_STAGE=2_floorplan

COMPACT_REGION_ARGS := --expect 'u_error_power.*=east_region'

.PHONY: compact-regions compact-regions-fault compact-floorplan-fault
compact-regions: $(COMPACT_RESULTS)/2_floorplan.def $(COMPACT_RESULTS)/3_place.def
	$(PYTHON) eco/check_regions.py --start $(COMPACT_RESULTS)/2_floorplan.def --final $(COMPACT_RESULTS)/3_place.def \
	  $(COMPACT_REGION_ARGS)

# a copy of the placed DEF with one monitor flop taken out of its group must fail
compact-regions-fault: $(COMPACT_RESULTS)/2_floorplan.def $(COMPACT_RESULTS)/3_place.def
	@mkdir -p $(BUILD)/compact_regions_fault
	awk '/^GROUPS/ { inside = 1 } /^END GROUPS/ { inside = 0 } \
	  inside && !done && / u_error_power/ { sub(/ u_error_power[^ ;]*/, ""); done = 1 } { print }' \
	  $(COMPACT_RESULTS)/3_place.def > $(BUILD)/compact_regions_fault/3_place.def
	@if $(PYTHON) eco/check_regions.py --start $(COMPACT_RESULTS)/2_floorplan.def --final $(BUILD)/compact_regions_fault/3_place.def \
	    $(COMPACT_REGION_ARGS) > $(BUILD)/compact_regions_fault/log 2>&1; then \
	  echo "compact-regions-fault: the check passed a monitor flop of no group"; exit 1; \
	else grep "FAIL" $(BUILD)/compact_regions_fault/log; fi

# release 1.0's pins, 50 um east of the derivative's east edge, must fail the comparison with the table
.PHONY: compact-pins-fault
compact-pins-fault: $(TOP_BUILD)/final.stamp
	@mkdir -p $(BUILD)/compact_pins_fault
	@if $(PYTHON) scripts/compact_pins.py --verify $(TOP_RESULTS)/6_final.def --track-pitch 0.096 --out flow/$(COMPACT)/pins.txt \
	    > $(BUILD)/compact_pins_fault/log 2>&1; then echo "compact-pins-fault: release 1.0's pins passed the table"; exit 1; \
	else tail -1 $(BUILD)/compact_pins_fault/log; fi

# each outline must fail the other's targets: the derivative's die against release 1.0's even pitch count,
# and release 1.0's die against the derivative's width
compact-floorplan-fault: $(COMPACT_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	@mkdir -p $(BUILD)/compact_floorplan_fault
	@if $(FLOORPLAN_CHECK) --level top --def $(COMPACT_RESULTS)/3_place.def --lef $(TOP_VIEWS)/$(PARTITION).lef \
	    --config flow/$(TOP)/config.mk > $(BUILD)/compact_floorplan_fault/compact.log 2>&1; then \
	  echo "compact-floorplan-fault: release 1.0's targets passed the 370 um die"; exit 1; fi
	grep "^FAIL die width" $(BUILD)/compact_floorplan_fault/compact.log
	@if $(FLOORPLAN_CHECK) --level top --def $(TOP_RESULTS)/3_place.def --lef $(TOP_VIEWS)/$(PARTITION).lef \
	    --config $(COMPACT_CONFIG) > $(BUILD)/compact_floorplan_fault/release.log 2>&1; then \
	  echo "compact-floorplan-fault: the derivative's targets passed the 420 um die"; exit 1; fi
	grep "^FAIL die width" $(BUILD)/compact_floorplan_fault/release.log

# sign-off of the derivative after the three earlier configurations, with the partition's run beside it for the
# level check, then every project check on it
COMPACT_SIGNOFF_OUT := $(BUILD)/signoff_compact
COMPACT_PORT_GROUPS_BOUND_PS ?= 10

.PHONY: signoff-compact project-checks-compact compact-port-groups

signoff-compact: signoff-eco
	$(MAKE) --no-print-directory compact
	@mkdir -p $(COMPACT_SIGNOFF_OUT) && ln -sfn $(abspath $(SIGNOFF_OUT))/$(PARTITION) $(COMPACT_SIGNOFF_OUT)/$(PARTITION)
	$(call signoff_step,signoff-$(COMPACT),signoff run signoff/$(COMPACT).toml $(SIGNOFF_ARGS) --out $(COMPACT_SIGNOFF_OUT)/$(TOP))
	$(MAKE) --no-print-directory project-checks-compact

project-checks-compact:
	$(call signoff_step,compact-pins,$(MAKE) --no-print-directory compact-pins-check)
	$(call signoff_step,compact-regions,$(MAKE) --no-print-directory compact-regions)
	$(call signoff_step,compact-xcheck,$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(BUILD)/xcheck_compact \
	  XCHECK_RTL='$(ECO_XCHECK_RTL)' XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/dogwood_xcheck_tb.sv)
	$(call signoff_step,compact-top-check,$(FLOORPLAN_CHECK) --level top --def $(COMPACT_RESULTS)/6_final.def \
	  --lef $(TOP_VIEWS)/$(PARTITION).lef --config $(COMPACT_CONFIG))
	$(call signoff_step,compact-scan-shift,$(MAKE) --no-print-directory scan-shift SCAN_BUILD=$(BUILD)/scan_compact \
	  SCAN_TOP_NETLIST=$(COMPACT_RESULTS)/6_final.v SCAN_TOP_STITCH='$(SCAN_PARTITION_STITCH) $(TOP)=$(COMPACT_REPORTS)/scan_chains.txt')
	$(call signoff_step,compact-flat-timing,$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF=$(COMPACT_SIGNOFF_OUT) \
	  FLAT_DIR=$(BUILD)/flat_compact)
	$(call signoff_step,compact-clock-spread,$(MAKE) --no-print-directory clock-spread FLAT_SIGNOFF=$(COMPACT_SIGNOFF_OUT) \
	  CLOCK_SPREAD_DIR=$(BUILD)/clock_spread_compact)
	$(call signoff_step,compact-bist-final,$(MAKE) --no-print-directory bist-final BIST_BUILD=$(BUILD)/bist_final_compact \
	  BIST_TOP_NETLIST=$(COMPACT_SIGNOFF_OUT)/$(TOP)/layout/final.v BIST_PARTITION_NETLIST=$(SIGNOFF_OUT)/$(PARTITION)/layout/final.v)
	$(call signoff_step,compact-ir-maps,$(MAKE) --no-print-directory ir-maps IR_MAPS_TOP=$(COMPACT_SIGNOFF_OUT)/$(TOP) \
	  IR_MAPS_OUT=$(BUILD)/ir_maps_compact)
	$(call signoff_step,compact-handoff,$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(BUILD)/handoff_compact \
	  HANDOFF_SIGNOFF=$(COMPACT_SIGNOFF_OUT) HANDOFF_TOP_SOURCE=$(COMPACT_RESULTS) HANDOFF_TOP_CONFIG=signoff/$(COMPACT).toml)

# worst slack by port group against release 1.1, for the run record; the plan sets no bound on the derivative
compact-port-groups:
	$(PYTHON) scripts/port_groups.py --reference $(ECO_SIGNOFF_OUT)/$(TOP) --changed $(COMPACT_SIGNOFF_OUT)/$(TOP) \
	  --bound-ps $(COMPACT_PORT_GROUPS_BOUND_PS) --all-groups --out $(BUILD)/port_groups_compact.tsv

# worst slack by port and path group at a stage: make compact-group-timing GROUP_STAGE=5_1_grt
GROUP_STAGE ?= 5_1_grt
.PHONY: compact-group-timing top-group-timing
compact-group-timing:
	$(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/group_timing.tcl RUN_LOG_NAME_STEM=$(GROUP_STAGE)_groups \
	  REPORT_STAGE=$(GROUP_STAGE) GROUP_TIMING_OUT=$(CURDIR)/$(COMPACT_REPORTS)/$(GROUP_STAGE)_groups.tsv

top-group-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/group_timing.tcl RUN_LOG_NAME_STEM=$(GROUP_STAGE)_groups \
	  REPORT_STAGE=$(GROUP_STAGE) GROUP_TIMING_OUT=$(CURDIR)/$(TOP_REPORTS)/$(GROUP_STAGE)_groups.tsv

# CI: the derivative through placement, with its pin table, floorplan targets, regions and early check, and
# each outline against the other's targets; it follows the ECO's synthesis in its lane
$(COMPACT_RESULTS)/3_3_place_gp.def: $(COMPACT_BUILD)/place.stamp flow/write_stage_def.tcl
	$(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_stage_def.tcl RUN_LOG_NAME_STEM=3_3_def DEF_STAGE=3_3_place_gp

ci-compact: $(COMPACT_RESULTS)/3_3_place_gp.def
	$(MAKE) --no-print-directory compact-pins-check COMPACT_PINS_DEF=$<
	$(MAKE) --no-print-directory compact-pins-fault
	$(FLOORPLAN_CHECK) --level top --def $< --lef $(TOP_VIEWS)/$(PARTITION).lef --config $(COMPACT_CONFIG)
	$(MAKE) --no-print-directory compact-floorplan-fault
	$(MAKE) --no-print-directory compact-regions
	$(MAKE) --no-print-directory compact-regions-fault
	signoff run signoff/$(COMPACT).toml --early $< --out $(CI_OUT)/$(COMPACT)_early
