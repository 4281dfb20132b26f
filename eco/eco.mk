# release 1.1: the error power monitor as a functional ECO on release 1.0's routed top
# the sources are a patched copy, and every stage writes its own database under $(ECO_BUILD)

ECO_BUILD ?= $(BUILD)/eco1
ECO_PATCH ?= eco/error_power_monitor.patch
ECO_SRC := $(ECO_BUILD)/src
ECO_SOURCE_DIRS = $(sort rtl model tb tests $(shell sed -n 's|^+++ b/\([^/[:space:]]*\)/.*|\1|p' $(ECO_PATCH) 2>/dev/null))
ECO_START ?= $(TOP_RESULTS)/5_2_route.odb
ECO_START_STAMP ?= $(TOP_BUILD)/final.stamp
ECO_RESULTS := $(ECO_BUILD)/results/asap7/$(TOP)/base
ECO_REPORTS := $(ECO_BUILD)/reports/asap7/$(TOP)/base

# the top's file list in the copy, with the modules that the patch adds behind it
ECO_PATCH_RTL = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(ECO_PATCH) 2>/dev/null)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL) $(filter-out $(TOP_RTL) $(PARTITION_RTL) rtl/models/%,$(ECO_PATCH_RTL)))

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_BUILD)/sources.stamp
eco-synth: $(ECO_BUILD)/synth/cones.txt

$(ECO_BUILD)/sources.sum: FORCE
	$(call checksum,$@,$(ECO_PATCH) $(shell find $(ECO_SOURCE_DIRS) -type f | sort),$(ECO_SOURCE_DIRS))

$(ECO_BUILD)/sources.stamp: $(ECO_BUILD)/sources.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < $(ECO_PATCH)
	touch $@

# the patched top, synthesized with release 1.0's settings and the partition's views
$(ECO_BUILD)/synth/inputs.sum: $(ECO_BUILD)/sources.stamp $(MACRO_LIBS) $(TOP_VIEW_LIBS) FORCE
	$(call checksum,$@,$(ECO_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS) $(TOP_VIEWS)/$(PARTITION)_slow.lib,$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLOW_LIBS))

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth/inputs.sum
	$(call synthesize,$(TOP),$(ECO_RTL),$(SLOW_LIBS) $(MACRO_LIBS) $(TOP_VIEWS)/$(PARTITION)_slow.lib,$(TOP_SDC),$@.new,$(@D),$(SYNTH_DONT_USE))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	$(call synth_summary,$(@D))

# the layout tool runs through the top's flow, with this folder as its work area
ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(CURDIR)/$(ECO_BUILD)
ECO_LAYOUT_NETLIST ?= $(TOP_RESULTS)/6_final.v
ECO_LIBERTY = $(foreach kind,AO OA SIMPLE INVBUF SEQ,$(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_*))) \
  $(MACRO_LIBS) $(TOP_VIEWS)/$(PARTITION)_slow.lib

# settings by stage
ECO_PREFIX := eco1_
ECO_TAP_PORTS := time_error_valid time_error_data
ECO_IMPORT_SETTINGS := ECO_PREFIX=$(ECO_PREFIX) ECO_TAP_CELL=BUFx2_ASAP7_75t_L ECO_TAP_INVERTER=INVx1_ASAP7_75t_L
ECO_PLACE_SETTINGS := ECO_FENCE=filter_region ECO_REGION=east_region ECO_DENSITY=0.4 ECO_COLUMN_WIDTH=6 \
  ECO_CLOCK_TAP=clock_tap_filter_out ECO_CLOCK_BRANCHES=1 ECO_CLOCK_BRANCH_PLACE=leaves ECO_CLOCK_BRANCH_CELL=BUFx24_ASAP7_75t_L ECO_CLOCK_LEAF_CELL=BUFx12f_ASAP7_75t_L \
  ECO_CLOCK_LEAF_SINKS=40 ECO_SCAN_ENABLE_CELL=BUFx4_ASAP7_75t_L ECO_MAX_DISPLACEMENT='100 50'
ECO_REPAIR_SETTINGS := ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=20 ECO_MAX_DISPLACEMENT='100 50'
ECO_ROUTE_SETTINGS := ECO_ROUTE_ITERATIONS=64
ECO_STAGE_ARGS = ECO_PREFIX=$(ECO_PREFIX) ECO_START_CELLS=$(CURDIR)/$(ECO_RESULTS)/eco_start_cells.txt \
  ECO_REMOVED=$(CURDIR)/$(ECO_RESULTS)/eco_removed.txt ECO_TOUCHED_NETS=$(CURDIR)/$(ECO_RESULTS)/eco_touched_nets.txt \
  ECO_TAPS=$(CURDIR)/$(ECO_RESULTS)/eco_taps.txt

# $(call eco_stage,SCRIPT,INPUT,OUTPUT,SETTINGS): one stage in a session of its own
define eco_stage
@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
rm -f $(ECO_RESULTS)/$(3)
$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/$(1) RUN_LOG_NAME_STEM=$(basename $(3)) $(ECO_STAGE_ARGS) $(4) \
  ECO_DB_IN=$(if $(2),$(CURDIR)/$(ECO_RESULTS)/$(2)) ECO_DB=$(CURDIR)/$(ECO_RESULTS)/$(3) \
  ECO_REPORT=$(CURDIR)/$(ECO_REPORTS)/$(basename $(3)).txt
@test -f $(ECO_RESULTS)/$(3) || { echo "eco: $(1) wrote no $(3)"; exit 1; }
endef

.PHONY: eco-import eco-place eco-grt eco-route eco-final
eco-import: $(ECO_BUILD)/import.stamp
eco-place: $(ECO_BUILD)/place.stamp
eco-grt: $(ECO_BUILD)/grt.stamp
eco-route: $(ECO_BUILD)/route.stamp
eco-final: $(ECO_BUILD)/final.stamp

# cones of the changed registers, from both syntheses and the start's netlist
$(ECO_BUILD)/synth/cones.sum: $(ECO_BUILD)/synth/synth.v $(ECO_START_STAMP) FORCE
	$(call checksum,$@,$< $(TOP_BUILD)/synth/synth.v $(ECO_LAYOUT_NETLIST) eco/cones.py,$(ECO_PREFIX) $(ECO_TAP_PORTS) $(ECO_LIBERTY))

$(ECO_BUILD)/synth/cones.txt: $(ECO_BUILD)/synth/cones.sum
	$(PYTHON) eco/cones.py --old $(TOP_BUILD)/synth/synth.v --new $(ECO_BUILD)/synth/synth.v --layout $(ECO_LAYOUT_NETLIST) \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --tap-ports $(ECO_TAP_PORTS) --prefix $(ECO_PREFIX) --threads $(THREADS) \
	  --tcl $(ECO_BUILD)/synth/cones.tcl --report $@.new
	mv $@.new $@

$(ECO_BUILD)/import.sum: $(ECO_BUILD)/synth/cones.txt FORCE
	$(call checksum,$@,$(ECO_BUILD)/synth/cones.tcl $(ECO_START) eco/import.tcl flow/scan_swap.tcl,$(ECO_IMPORT_SETTINGS))

$(ECO_BUILD)/import.stamp: $(ECO_BUILD)/import.sum
	$(call eco_stage,import.tcl,,eco_1_import.odb,$(ECO_IMPORT_SETTINGS) ECO_START=$(abspath $(ECO_START)) \
	  ECO_CONES=$(CURDIR)/$(ECO_BUILD)/synth/cones.tcl ECO_START_DEF=$(CURDIR)/$(ECO_RESULTS)/eco_0_start.def)
	touch $@

$(ECO_BUILD)/place.sum: $(ECO_BUILD)/import.stamp FORCE
	$(call checksum,$@,$(ECO_RESULTS)/eco_1_import.odb eco/place.tcl flow/$(TOP)/region_cells.tcl $(TOP_REPORTS)/scan_chains.txt,$(ECO_PLACE_SETTINGS))

$(ECO_BUILD)/place.stamp: $(ECO_BUILD)/place.sum
	$(call eco_stage,place.tcl,eco_1_import.odb,eco_2_place.odb,$(ECO_PLACE_SETTINGS) \
	  ECO_START_STITCH=$(CURDIR)/$(TOP_REPORTS)/scan_chains.txt)
	touch $@

$(ECO_BUILD)/grt.sum: $(ECO_BUILD)/place.stamp FORCE
	$(call checksum,$@,$(ECO_RESULTS)/eco_2_place.odb eco/repair.tcl $(TOP_SDC) flow/$(TOP)/region_cells.tcl,$(ECO_REPAIR_SETTINGS))

$(ECO_BUILD)/grt.stamp: $(ECO_BUILD)/grt.sum
	$(call eco_stage,repair.tcl,eco_2_place.odb,eco_3_grt.odb,$(ECO_REPAIR_SETTINGS))
	touch $@

$(ECO_BUILD)/route.sum: $(ECO_BUILD)/grt.stamp FORCE
	$(call checksum,$@,$(ECO_RESULTS)/eco_3_grt.odb eco/route.tcl,$(ECO_ROUTE_SETTINGS))

$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/route.sum
	$(call eco_stage,route.tcl,eco_3_grt.odb,eco_4_route.odb,$(ECO_ROUTE_SETTINGS))
	touch $@

# filler cells, then the top's own final steps: database, DEF, netlist, parasitics and the GDS merged
# with the partition's, every pin drawn in metal
$(ECO_BUILD)/final.sum: $(ECO_BUILD)/route.stamp FORCE
	$(call checksum,$@,$(ECO_RESULTS)/eco_4_route.odb eco/fill.tcl $(TOP_RESULTS)/5_route.sdc $(TOP_PARTITION_GDS) flow/gds_pins.py,$(call top_stage_settings,finish))

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/final.sum
	$(call eco_stage,fill.tcl,eco_4_route.odb,5_route.odb,)
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	$(PYTHON) flow/gds_pins.py $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	touch $@

# figures of the run record: slacks in func at both corners with the flow's extraction, release 1.0's final
# layout against the ECO's, and the clock arrivals of every register, one corner a session
ECO_FIGURES := $(ECO_REPORTS)/figures.txt

.PHONY: eco-reports
eco-reports: $(ECO_FIGURES)

$(ECO_REPORTS)/timing_eco_%.tsv: $(ECO_BUILD)/final.stamp eco/report.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=report_eco_$* CORNERS=$* \
	  REPORT_DB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb REPORT_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef REPORT_OUT=$(CURDIR)/$@

$(ECO_REPORTS)/timing_start_%.tsv: $(TOP_BUILD)/final.stamp eco/report.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=report_start_$* CORNERS=$* \
	  REPORT_DB=$(CURDIR)/$(TOP_RESULTS)/6_final.odb REPORT_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef REPORT_OUT=$(CURDIR)/$@

$(ECO_REPORTS)/clock_slew_typ.tsv: $(ECO_BUILD)/final.stamp eco/report.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=report_clock_slew CORNERS=typ \
	  REPORT_DB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb REPORT_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef REPORT_OUT=$(CURDIR)/$@ \
	  REPORT_CLOCK_SLEW=60 REPORT_NEW='u_error_power.*'

$(ECO_REPORTS)/scan_hold_fast.tsv: $(ECO_BUILD)/final.stamp eco/report.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=report_scan_hold CORNERS=fast \
	  REPORT_DB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb REPORT_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef REPORT_OUT=$(CURDIR)/$@ \
	  REPORT_MODE=shift REPORT_NEW='u_error_power.*'

$(ECO_FIGURES): $(ECO_REPORTS)/clock_slew_typ.tsv $(ECO_REPORTS)/scan_hold_fast.tsv $(addprefix $(ECO_REPORTS)/timing_,start_slow.tsv start_fast.tsv eco_slow.tsv eco_fast.tsv) eco/figures.py \
  $(ECO_BUILD)/synth/cones.txt $(ECO_BUILD)/final.stamp
	{ cat $(ECO_BUILD)/synth/cones.txt | grep -v "^changed: \|^undecided: "; \
	  for stage in eco_1_import eco_2_place eco_3_grt eco_4_route; do cat $(ECO_REPORTS)/$$stage.txt; done; \
	  echo "removed start cells: $$(wc -l < $(ECO_RESULTS)/eco_removed.txt)"; \
	  tail -1 $(ECO_REPORTS)/clock_slew_typ.tsv; \
	  sed 's/^/shift, fast: /' $(ECO_REPORTS)/scan_hold_fast.tsv; \
	  cat $(ECO_REPORTS)/scan_chains.txt; \
	  $(PYTHON) eco/figures.py --start $(filter %start_slow.tsv %start_fast.tsv,$^) --eco $(filter %eco_slow.tsv %eco_fast.tsv,$^) \
	    --start-def $(ECO_RESULTS)/eco_0_start.def --eco-def $(ECO_RESULTS)/6_final.def; } > $@.new
	mv $@.new $@
	cat $@

# the east region before and after
ECO_PICTURE_ARGS = OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/eco/picture.tcl PICTURE_RESOLUTION=0.1 \
  PICTURE_REGIONS='east_region filter_region access_region symbols_region'

.PHONY: eco-pictures
eco-pictures: $(ECO_BUILD)/east_before.png $(ECO_BUILD)/east_after.png

$(ECO_BUILD)/east_before.png: $(ECO_BUILD)/import.stamp eco/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_ORFS) run $(ECO_PICTURE_ARGS) RUN_LOG_NAME_STEM=picture_before \
	  PICTURE_DEF=$(CURDIR)/$(ECO_RESULTS)/eco_0_start.def PICTURE_PNG=$(CURDIR)/$@

$(ECO_BUILD)/east_after.png: $(ECO_BUILD)/final.stamp eco/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_ORFS) run $(ECO_PICTURE_ARGS) RUN_LOG_NAME_STEM=picture_after \
	  PICTURE_DEF=$(CURDIR)/$(ECO_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/$@

# the project's scan shift on the ECO's top, whose stitch report the placement stage writes
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_BUILD)/final.stamp
	$(MAKE) --no-print-directory scan-shift SCAN_BUILD=$(ECO_BUILD)/scan SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	  SCAN_TOP_STITCH='$(SCAN_PARTITION_STITCH) $(TOP)=$(ECO_REPORTS)/scan_chains.txt'
