# release 1.5's partition: the change list applied to release 1.3's final partition on its spare cells, in metal
# and vias alone, with the stages and scripts of release 1.4; then the partition's views, and release 1.4's top
# database with the new partition's layout merged into its GDS

ECO3_START ?= $(SPARE_PARTITION_RESULTS)/6_final.odb
ECO3_START_DEF ?= $(SPARE_PARTITION_RESULTS)/6_final.def
ECO3_START_STAMP ?= $(SPARE_PARTITION_BUILD)/final.stamp
ECO3_RESULTS := $(ECO3_BUILD)/results/asap7/$(SPARE_PARTITION)/base
ECO3_REPORTS := $(ECO3_BUILD)/reports/asap7/$(SPARE_PARTITION)/base
ECO3_THREADS ?= 6

# the layout tool runs through the spare partition's flow, with this folder as its work area
ECO3_ORFS = $(SPARE_PARTITION_ORFS) WORK_HOME=$(CURDIR)/$(ECO3_BUILD) NUM_CORES=$(ECO3_THREADS)
ECO3_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO3_PRUNE_LEFS = $(ECO3_TECH_LEF) $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# settings by stage: the changed nets stay below the grid's M6 straps
ECO3_TOP_LAYER := M5
ECO3_ROUTE_SETTINGS := HOLD_TOP_LAYER=$(ECO3_TOP_LAYER) HOLD_BOTTOM_LAYER=M2 HOLD_ROUTE_ITERATIONS=64
ECO3_FROZEN_LAYERS := M6 V5
ECO3_ROUTED_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5

ECO3_LISTS = HOLD_TOUCHED=$(CURDIR)/$(ECO3_RESULTS)/hold_touched.txt HOLD_USED=$(CURDIR)/$(ECO3_RESULTS)/hold_used.txt \
  HOLD_DONT_TOUCH=$(CURDIR)/$(ECO3_RESULTS)/hold_dont_touch.txt HOLD_ROUTED=$(CURDIR)/$(ECO3_RESULTS)/hold_routed.txt \
  HOLD_PRUNED=$(CURDIR)/$(ECO3_RESULTS)/hold_pruned.txt HOLD_NEW_PREFIX=eco3_

# $(call eco3_stage,SCRIPT,OUTPUT,SETTINGS): one stage in a session of its own, which must write OUTPUT
define eco3_stage
@mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS)
rm -f $(ECO3_RESULTS)/$(2)
$(ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/$(1) RUN_LOG_NAME_STEM=$(basename $(2)) $(ECO3_LISTS) $(3) \
  HOLD_THREADS=$(ECO3_THREADS) HOLD_REPORT=$(CURDIR)/$(ECO3_REPORTS)/$(basename $(2)).txt
@test -f $(ECO3_RESULTS)/$(2) || { echo "eco3: $(1) wrote no $(2)"; exit 1; }
endef

.PHONY: eco3-patch eco3-route eco3-final eco3-views eco3-compare eco3-compare-fault eco3-reports eco3-top
eco3-patch: $(ECO3_BUILD)/patch.stamp
eco3-route: $(ECO3_BUILD)/route.stamp
eco3-final: $(ECO3_BUILD)/final.stamp
eco3-compare: $(ECO3_REPORTS)/hold_compare.txt

# reconnection of the listed pins on the start's database, with the list's checks; no touched net may have
# wiring above M5, so nothing is pruned
$(ECO3_BUILD)/patch.sum: $(ECO3_START_STAMP) FORCE
	$(call checksum,$@,$(ECO3_START) $(ECO3_START_DEF) $(ECO3_CHANGES) eco/hold_patch.tcl,$(ECO3_TOP_LAYER))

$(ECO3_BUILD)/patch.stamp: $(ECO3_BUILD)/patch.sum
	$(call eco3_stage,hold_patch.tcl,hold_1_patch.def,HOLD_TOP_LAYER=$(ECO3_TOP_LAYER) HOLD_START=$(abspath $(ECO3_START)) \
	  HOLD_CHANGES=$(abspath $(ECO3_CHANGES)) \
	  HOLD_PATCHED_DB=$(CURDIR)/$(ECO3_RESULTS)/hold_1_patch.odb HOLD_PATCHED_DEF=$(CURDIR)/$(ECO3_RESULTS)/hold_1_patch.def)
	cat $(ECO3_REPORTS)/hold_1_patch.txt
	@test ! -s $(ECO3_RESULTS)/hold_pruned.txt || { echo "eco3: nets to prune, which this change does not expect:"; \
	  cat $(ECO3_RESULTS)/hold_pruned.txt; exit 1; }
	touch $@

# the touched nets routed in a scratch session read from the patched DEF, and their wiring spliced into it
$(ECO3_BUILD)/route.sum: $(ECO3_BUILD)/patch.stamp FORCE
	$(call checksum,$@,$(ECO3_RESULTS)/hold_1_patch.def $(ECO3_RESULTS)/hold_routed.txt eco/hold_route.tcl eco/hold_splice.py,$(ECO3_ROUTE_SETTINGS))

$(ECO3_BUILD)/route.stamp: $(ECO3_BUILD)/route.sum
	$(call eco3_stage,hold_route.tcl,hold_2_scratch.def,$(ECO3_ROUTE_SETTINGS) HOLD_PATCHED_DEF=$(CURDIR)/$(ECO3_RESULTS)/hold_1_patch.def \
	  HOLD_ROUTED_DEF=$(CURDIR)/$(ECO3_RESULTS)/hold_2_scratch.def HOLD_DRC=$(CURDIR)/$(ECO3_REPORTS)/hold_2_scratch_drc.rpt)
	$(PYTHON) eco/hold_splice.py --patched $(ECO3_RESULTS)/hold_1_patch.def --routed $(ECO3_RESULTS)/hold_2_scratch.def \
	  --touched $(ECO3_RESULTS)/hold_routed.txt --out $(ECO3_RESULTS)/hold_2_route.def.new
	mv $(ECO3_RESULTS)/hold_2_route.def.new $(ECO3_RESULTS)/hold_2_route.def
	cat $(ECO3_REPORTS)/hold_2_scratch.txt
	touch $@

# the spliced DEF as the variant's database, then the flow's final steps: database, DEF, netlist, parasitics and
# the GDS, every pin drawn in metal
$(ECO3_BUILD)/final.sum: $(ECO3_BUILD)/route.stamp FORCE
	$(call checksum,$@,$(ECO3_RESULTS)/hold_2_route.def $(ECO3_RESULTS)/hold_dont_touch.txt $(SPARE_PARTITION_RESULTS)/5_route.sdc \
	  eco/hold_database.tcl flow/gds_pins.py,$(call spare_partition_stage_settings,finish))

$(ECO3_BUILD)/final.stamp: $(ECO3_BUILD)/final.sum
	$(call eco3_stage,hold_database.tcl,6_1_fill.odb,HOLD_ROUTED_DEF=$(CURDIR)/$(ECO3_RESULTS)/hold_2_route.def \
	  HOLD_DB=$(CURDIR)/$(ECO3_RESULTS)/6_1_fill.odb)
	cp $(SPARE_PARTITION_RESULTS)/5_route.sdc $(ECO3_RESULTS)/5_route.sdc
	cp $(SPARE_PARTITION_RESULTS)/5_route.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	$(ECO3_ORFS) do-6_final.sdc do-6_report
	$(ECO3_ORFS) do-gds
	$(PYTHON) flow/gds_pins.py $(ECO3_RESULTS)/6_1_merged.gds $(ECO3_RESULTS)/6_final.gds
	touch $@

# views for the top, one corner a session
ECO3_VIEWS := $(addprefix $(ECO3_RESULTS)/$(PARTITION)_,slow.lib fast.lib typ.lib)
ECO3_PARTITION_GDS := $(ECO3_RESULTS)/6_final.gds

$(ECO3_RESULTS)/$(PARTITION)_%.lib: $(ECO3_BUILD)/final.stamp flow/abstract.tcl
	$(ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* ABSTRACT_STAGE=6_final CORNERS=$*

eco3-views: $(ECO3_VIEWS)

# the start's final DEF against the variant's: components, pins, special nets and every untouched net must match,
# and no touched net may change its wiring on the frozen layers
ECO3_COMPARE = $(PYTHON) eco/hold_compare.py --start $(ECO3_START_DEF) --touched $(ECO3_RESULTS)/hold_touched.txt \
  --tech-lef $(ECO3_TECH_LEF) --frozen-layers $(ECO3_FROZEN_LAYERS) --routed $(ECO3_RESULTS)/hold_routed.txt \
  --pruned $(ECO3_RESULTS)/hold_pruned.txt --routed-layers $(ECO3_ROUTED_LAYERS)

$(ECO3_BUILD)/compare.sum: $(ECO3_BUILD)/final.stamp FORCE
	$(call checksum,$@,$(ECO3_START_DEF) $(ECO3_RESULTS)/6_final.def $(ECO3_RESULTS)/hold_touched.txt $(ECO3_RESULTS)/hold_routed.txt \
	  $(ECO3_RESULTS)/hold_pruned.txt eco/hold_compare.py,$(ECO3_FROZEN_LAYERS) $(ECO3_ROUTED_LAYERS))

$(ECO3_REPORTS)/hold_compare.txt: $(ECO3_BUILD)/compare.sum
	$(ECO3_COMPARE) --variant $(ECO3_RESULTS)/6_final.def > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# the compare must fail on spoiled copies of the variant: one untouched net's segment moved, one shape added on
# a frozen layer to a touched net, and one component moved
ECO3_FAULT_DIR := $(ECO3_BUILD)/compare_fault
ECO3_FAULTS := segment frozen component

eco3-compare-fault: $(ECO3_BUILD)/final.stamp
	@mkdir -p $(ECO3_FAULT_DIR)
	@for fault in $(ECO3_FAULTS); do \
	  $(PYTHON) eco/hold_spoil.py --def $(ECO3_RESULTS)/6_final.def --touched $(ECO3_RESULTS)/hold_touched.txt \
	    --fault $$fault --out $(ECO3_FAULT_DIR)/$$fault.def || exit 1; \
	  if $(ECO3_COMPARE) --variant $(ECO3_FAULT_DIR)/$$fault.def > $(ECO3_FAULT_DIR)/$$fault.txt; then \
	    echo "eco3: the compare passed the spoiled DEF ($$fault)"; exit 1; \
	  fi; \
	  echo "eco3: the compare failed the spoiled DEF ($$fault) as it must:"; grep "^FAIL" $(ECO3_FAULT_DIR)/$$fault.txt || exit 1; \
	done

# the top: release 1.4's final database, DEF, netlist and parasitics as they are, and its GDS merged again with
# the changed partition's
ECO3_TOP_BUILD := $(ECO3_BUILD)/top
ECO3_TOP_RESULTS := $(ECO3_TOP_BUILD)/results/asap7/$(SPARE_TOP)/base
ECO3_TOP_FILES := 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc
ECO3_TOP_ORFS = $(SPARE_TOP_ORFS) WORK_HOME=$(CURDIR)/$(ECO3_TOP_BUILD) PARTITION_VIEWS=$(abspath $(ECO3_RESULTS)) \
  PARTITION_GDS=$(abspath $(ECO3_PARTITION_GDS))

eco3-top: $(ECO3_TOP_BUILD)/final.stamp

$(ECO3_TOP_BUILD)/final.sum: $(ECO2_BUILD)/final.stamp $(ECO3_BUILD)/final.stamp FORCE
	$(call checksum,$@,$(addprefix $(ECO2_RESULTS)/,$(ECO3_TOP_FILES)) $(ECO3_PARTITION_GDS) flow/gds_pins.py,)

$(ECO3_TOP_BUILD)/final.stamp: $(ECO3_TOP_BUILD)/final.sum
	rm -rf $(ECO3_TOP_RESULTS) && mkdir -p $(ECO3_TOP_RESULTS) $(ECO3_TOP_BUILD)/logs/asap7/$(SPARE_TOP)/base
	cp $(addprefix $(ECO2_RESULTS)/,$(ECO3_TOP_FILES)) $(ECO3_TOP_RESULTS)/
	$(ECO3_TOP_ORFS) do-gds
	$(PYTHON) flow/gds_pins.py $(ECO3_TOP_RESULTS)/6_1_merged.gds $(ECO3_TOP_RESULTS)/6_final.gds
	touch $@

ECO3_DRC_MARGIN := 5

# slacks in func at both corners with each layout's own parasitics, start and variant, one corner a session; the
# variant's report adds the paths through each used spare
$(ECO3_BUILD)/timing_variant.sum: $(ECO3_BUILD)/final.stamp FORCE
	$(call checksum,$@,$(ECO3_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_final.spef $(ECO3_RESULTS)/hold_used.txt \
	  $(ECO3_RESULTS)/hold_touched.txt eco/hold_report.tcl eco/hold_drc.tcl $(PARTITION_SDC),$(ECO3_DRC_MARGIN))

$(ECO3_BUILD)/timing_start.sum: $(ECO3_START_STAMP) FORCE
	$(call checksum,$@,$(SPARE_PARTITION_RESULTS)/6_final.odb $(SPARE_PARTITION_RESULTS)/6_final.spef eco/hold_report.tcl eco/hold_drc.tcl $(PARTITION_SDC),)

$(ECO3_REPORTS)/timing_variant_%.tsv: $(ECO3_BUILD)/timing_variant.sum
	@mkdir -p $(@D)
	$(ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/hold_report.tcl RUN_LOG_NAME_STEM=hold_report_variant_$* CORNERS=$* \
	  HOLD_SPARE_PATHS=1 HOLD_USED=$(CURDIR)/$(ECO3_RESULTS)/hold_used.txt \
	  REPORT_DB=$(CURDIR)/$(ECO3_RESULTS)/6_final.odb REPORT_SPEF=$(CURDIR)/$(ECO3_RESULTS)/6_final.spef REPORT_OUT=$(CURDIR)/$@.new
	mv $@.new $@

$(ECO3_REPORTS)/timing_start_%.tsv: $(ECO3_BUILD)/timing_start.sum
	@mkdir -p $(@D)
	$(ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/hold_report.tcl RUN_LOG_NAME_STEM=hold_report_start_$* CORNERS=$* \
	  REPORT_DB=$(abspath $(SPARE_PARTITION_RESULTS))/6_final.odb REPORT_SPEF=$(abspath $(SPARE_PARTITION_RESULTS))/6_final.spef \
	  REPORT_OUT=$(CURDIR)/$@.new
	mv $@.new $@

# the router's design rule check over the area of the change, with a margin, in the variant and in the start
$(ECO3_REPORTS)/drc_variant.tsv: $(ECO3_BUILD)/timing_variant.sum
	$(ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/hold_drc.tcl RUN_LOG_NAME_STEM=hold_drc_variant \
	  REPORT_DB=$(CURDIR)/$(ECO3_RESULTS)/6_final.odb HOLD_TOUCHED=$(CURDIR)/$(ECO3_RESULTS)/hold_touched.txt \
	  HOLD_DRC_MARGIN=$(ECO3_DRC_MARGIN) HOLD_DRC_BOX_OUT=$(CURDIR)/$(ECO3_REPORTS)/drc_area.txt \
	  HOLD_DRC=$(CURDIR)/$(ECO3_REPORTS)/drc_variant.rpt REPORT_OUT=$(CURDIR)/$@.new
	mv $@.new $@

$(ECO3_REPORTS)/drc_start.tsv: $(ECO3_REPORTS)/drc_variant.tsv $(ECO3_BUILD)/timing_start.sum
	$(ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/hold_drc.tcl RUN_LOG_NAME_STEM=hold_drc_start \
	  REPORT_DB=$(abspath $(SPARE_PARTITION_RESULTS))/6_final.odb HOLD_DRC_BOX=$(CURDIR)/$(ECO3_REPORTS)/drc_area.txt \
	  HOLD_DRC=$(CURDIR)/$(ECO3_REPORTS)/drc_start.rpt REPORT_OUT=$(CURDIR)/$@.new
	mv $@.new $@

ECO3_TIMING := $(addprefix $(ECO3_REPORTS)/timing_,start_slow.tsv start_fast.tsv variant_slow.tsv variant_fast.tsv)

eco3-reports: $(ECO3_BUILD)/change.png $(ECO3_TIMING) $(ECO3_REPORTS)/drc_start.tsv $(ECO3_REPORTS)/drc_variant.tsv $(ECO3_REPORTS)/hold_compare.txt
	@cat $(ECO3_REPORTS)/hold_1_patch.txt $(ECO3_REPORTS)/hold_2_scratch.txt
	@$(PYTHON) eco/hold_timing.py --start $(filter %start_slow.tsv %start_fast.tsv,$^) --variant $(filter %variant_slow.tsv %variant_fast.tsv,$^) \
	  --drc $(ECO3_REPORTS)/hold_2_scratch_drc.rpt --area-drc $(ECO3_REPORTS)/drc_start.tsv $(ECO3_REPORTS)/drc_variant.tsv

# the change on the final GDS: used spares in yellow, the wiring routed again in blue
$(ECO3_BUILD)/change.png: $(ECO3_BUILD)/final.stamp eco/hold_picture.py
	$(PYTHON) eco/hold_picture.py --gds $(ECO3_RESULTS)/6_final.gds --def $(ECO3_RESULTS)/6_final.def \
	  --start-def $(ECO3_START_DEF) --used $(ECO3_RESULTS)/hold_used.txt --routed $(ECO3_RESULTS)/hold_routed.txt \
	  --pruned $(ECO3_RESULTS)/hold_pruned.txt --out $@ --width 600
