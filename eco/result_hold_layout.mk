# release 1.4's layout: the change list applied to release 1.3's final top on its spare cells, in metal and vias
# alone; the touched nets are routed in a scratch session in which every other net is special, so that the
# router leaves their wiring and the upper layers as they are

ECO2_BUILD ?= $(BUILD)/eco2
ECO2_CHANGES ?= eco/result_hold_changes.tsv
ECO2_START ?= $(SPARE_TOP_RESULTS)/6_final.odb
ECO2_START_DEF ?= $(SPARE_TOP_RESULTS)/6_final.def
ECO2_START_STAMP ?= $(SPARE_TOP_BUILD)/final.stamp
ECO2_RESULTS := $(ECO2_BUILD)/results/asap7/$(SPARE_TOP)/base
ECO2_REPORTS := $(ECO2_BUILD)/reports/asap7/$(SPARE_TOP)/base
ECO2_THREADS ?= 8

# the layout tool runs through the spare top's flow, with this folder as its work area
ECO2_ORFS = $(SPARE_TOP_ORFS) WORK_HOME=$(CURDIR)/$(ECO2_BUILD) NUM_CORES=$(ECO2_THREADS)
ECO2_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO2_PRUNE_LEFS = $(ECO2_TECH_LEF) $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SPARE_VIEWS)/$(PARTITION).lef

# settings by stage
ECO2_TOP_LAYER := M5
ECO2_ROUTE_SETTINGS := HOLD_TOP_LAYER=$(ECO2_TOP_LAYER) HOLD_BOTTOM_LAYER=M2 HOLD_ROUTE_ITERATIONS=64
# the count's branch of net51731 leaves its M7 trunk on M6, so taking that branch off changes M6 and V5
ECO2_FROZEN_LAYERS := M7 M8 M9 V6 V7 V8 V9
ECO2_ROUTED_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5

ECO2_LISTS = HOLD_TOUCHED=$(CURDIR)/$(ECO2_RESULTS)/hold_touched.txt HOLD_USED=$(CURDIR)/$(ECO2_RESULTS)/hold_used.txt \
  HOLD_DONT_TOUCH=$(CURDIR)/$(ECO2_RESULTS)/hold_dont_touch.txt HOLD_ROUTED=$(CURDIR)/$(ECO2_RESULTS)/hold_routed.txt \
  HOLD_PRUNED=$(CURDIR)/$(ECO2_RESULTS)/hold_pruned.txt

# $(call eco2_stage,SCRIPT,OUTPUT,SETTINGS): one stage in a session of its own, which must write OUTPUT
define eco2_stage
@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
rm -f $(ECO2_RESULTS)/$(2)
$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/$(1) RUN_LOG_NAME_STEM=$(basename $(2)) $(ECO2_LISTS) $(3) \
  HOLD_THREADS=$(ECO2_THREADS) HOLD_REPORT=$(CURDIR)/$(ECO2_REPORTS)/$(basename $(2)).txt
@test -f $(ECO2_RESULTS)/$(2) || { echo "eco2: $(1) wrote no $(2)"; exit 1; }
endef

.PHONY: eco2-patch eco2-route eco2-final eco2-compare eco2-compare-fault eco2-reports eco2-prune-fault
eco2-patch: $(ECO2_BUILD)/patch.stamp
eco2-route: $(ECO2_BUILD)/route.stamp
eco2-final: $(ECO2_BUILD)/final.stamp
eco2-compare: $(ECO2_REPORTS)/hold_compare.txt

# reconnection of the listed pins on the start's database, with the list's checks
$(ECO2_BUILD)/patch.sum: $(ECO2_START_STAMP) FORCE
	$(call checksum,$@,$(ECO2_START) $(ECO2_START_DEF) $(ECO2_CHANGES) eco/hold_patch.tcl eco/prune_wiring.py $(ECO2_PRUNE_LEFS),$(ECO2_TOP_LAYER))

$(ECO2_BUILD)/patch.stamp: $(ECO2_BUILD)/patch.sum
	$(call eco2_stage,hold_patch.tcl,hold_1_patch.def,HOLD_TOP_LAYER=$(ECO2_TOP_LAYER) HOLD_START=$(abspath $(ECO2_START)) \
	  HOLD_CHANGES=$(abspath $(ECO2_CHANGES)) \
	  HOLD_PATCHED_DB=$(CURDIR)/$(ECO2_RESULTS)/hold_1_patch.odb HOLD_PATCHED_DEF=$(CURDIR)/$(ECO2_RESULTS)/hold_1_patch.def)
	cat $(ECO2_REPORTS)/hold_1_patch.txt
	$(PYTHON) eco/prune_wiring.py --def $(ECO2_RESULTS)/hold_1_patch.def --start $(ECO2_START_DEF) \
	  --nets $(ECO2_RESULTS)/hold_pruned.txt $(addprefix --lef ,$(ECO2_PRUNE_LEFS)) \
	  --out $(ECO2_RESULTS)/hold_1_pruned.def.new --report $(ECO2_REPORTS)/hold_1_pruned.txt
	mv $(ECO2_RESULTS)/hold_1_pruned.def.new $(ECO2_RESULTS)/hold_1_pruned.def
	touch $@

# the touched nets routed in a scratch session read from the patched DEF, and their wiring spliced into it
$(ECO2_BUILD)/route.sum: $(ECO2_BUILD)/patch.stamp FORCE
	$(call checksum,$@,$(ECO2_RESULTS)/hold_1_pruned.def $(ECO2_RESULTS)/hold_routed.txt eco/hold_route.tcl eco/hold_splice.py,$(ECO2_ROUTE_SETTINGS))

$(ECO2_BUILD)/route.stamp: $(ECO2_BUILD)/route.sum
	$(call eco2_stage,hold_route.tcl,hold_2_scratch.def,$(ECO2_ROUTE_SETTINGS) HOLD_PATCHED_DEF=$(CURDIR)/$(ECO2_RESULTS)/hold_1_pruned.def \
	  HOLD_ROUTED_DEF=$(CURDIR)/$(ECO2_RESULTS)/hold_2_scratch.def HOLD_DRC=$(CURDIR)/$(ECO2_REPORTS)/hold_2_scratch_drc.rpt)
	$(PYTHON) eco/hold_splice.py --patched $(ECO2_RESULTS)/hold_1_pruned.def --routed $(ECO2_RESULTS)/hold_2_scratch.def \
	  --touched $(ECO2_RESULTS)/hold_routed.txt --out $(ECO2_RESULTS)/hold_2_route.def.new
	mv $(ECO2_RESULTS)/hold_2_route.def.new $(ECO2_RESULTS)/hold_2_route.def
	cat $(ECO2_REPORTS)/hold_2_scratch.txt
	touch $@

# the spliced DEF as the variant's database, then the flow's final steps: database, DEF, netlist, parasitics and
# the GDS merged with the partition's, every pin drawn in metal
$(ECO2_BUILD)/final.sum: $(ECO2_BUILD)/route.stamp FORCE
	$(call checksum,$@,$(ECO2_RESULTS)/hold_2_route.def $(ECO2_RESULTS)/hold_dont_touch.txt $(SPARE_TOP_RESULTS)/5_route.sdc \
	  eco/hold_database.tcl $(SPARE_PARTITION_GDS) flow/gds_pins.py,$(call spare_top_stage_settings,finish))

$(ECO2_BUILD)/final.stamp: $(ECO2_BUILD)/final.sum
	$(call eco2_stage,hold_database.tcl,6_1_fill.odb,HOLD_ROUTED_DEF=$(CURDIR)/$(ECO2_RESULTS)/hold_2_route.def \
	  HOLD_DB=$(CURDIR)/$(ECO2_RESULTS)/6_1_fill.odb)
	cp $(SPARE_TOP_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(SPARE_TOP_RESULTS)/5_route.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ECO2_ORFS) do-6_final.sdc do-6_report
	$(ECO2_ORFS) do-gds
	$(PYTHON) flow/gds_pins.py $(ECO2_RESULTS)/6_1_merged.gds $(ECO2_RESULTS)/6_final.gds
	touch $@

# the start's final DEF against the variant's: components, pins, special nets and every untouched net must match,
# and no touched net may change its wiring on the frozen layers
ECO2_COMPARE = $(PYTHON) eco/hold_compare.py --start $(ECO2_START_DEF) --touched $(ECO2_RESULTS)/hold_touched.txt \
  --tech-lef $(ECO2_TECH_LEF) --frozen-layers $(ECO2_FROZEN_LAYERS) --routed $(ECO2_RESULTS)/hold_routed.txt \
  --pruned $(ECO2_RESULTS)/hold_pruned.txt --routed-layers $(ECO2_ROUTED_LAYERS)

$(ECO2_BUILD)/compare.sum: $(ECO2_BUILD)/final.stamp FORCE
	$(call checksum,$@,$(ECO2_START_DEF) $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/hold_touched.txt $(ECO2_RESULTS)/hold_routed.txt \
	  $(ECO2_RESULTS)/hold_pruned.txt eco/hold_compare.py,$(ECO2_FROZEN_LAYERS) $(ECO2_ROUTED_LAYERS))

$(ECO2_REPORTS)/hold_compare.txt: $(ECO2_BUILD)/compare.sum
	$(ECO2_COMPARE) --variant $(ECO2_RESULTS)/6_final.def > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# the compare must fail on spoiled copies of the variant: one untouched net's segment moved, one shape added on
# M6 to a touched net, and one component moved
ECO2_FAULT_DIR := $(ECO2_BUILD)/compare_fault
ECO2_FAULTS := segment frozen component

eco2-compare-fault: $(ECO2_BUILD)/final.stamp
	@mkdir -p $(ECO2_FAULT_DIR)
	@for fault in $(ECO2_FAULTS); do \
	  $(PYTHON) eco/hold_spoil.py --def $(ECO2_RESULTS)/6_final.def --touched $(ECO2_RESULTS)/hold_touched.txt \
	    --fault $$fault --out $(ECO2_FAULT_DIR)/$$fault.def || exit 1; \
	  if $(ECO2_COMPARE) --variant $(ECO2_FAULT_DIR)/$$fault.def > $(ECO2_FAULT_DIR)/$$fault.txt; then \
	    echo "eco2: the compare passed the spoiled DEF ($$fault)"; exit 1; \
	  fi; \
	  echo "eco2: the compare failed the spoiled DEF ($$fault) as it must:"; grep "^FAIL" $(ECO2_FAULT_DIR)/$$fault.txt || exit 1; \
	done

ECO2_DRC_MARGIN := 5

# slacks in func at both corners with each layout's own parasitics, start and variant, one corner a session; the
# variant's report adds the paths through each used spare
$(ECO2_BUILD)/timing_variant.sum: $(ECO2_BUILD)/final.stamp FORCE
	$(call checksum,$@,$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.spef $(ECO2_RESULTS)/hold_used.txt \
	  $(ECO2_RESULTS)/hold_touched.txt eco/hold_report.tcl eco/hold_drc.tcl $(TOP_SDC),$(ECO2_DRC_MARGIN))

$(ECO2_BUILD)/timing_start.sum: $(ECO2_START_STAMP) FORCE
	$(call checksum,$@,$(SPARE_TOP_RESULTS)/6_final.odb $(SPARE_TOP_RESULTS)/6_final.spef eco/hold_report.tcl eco/hold_drc.tcl $(TOP_SDC),)

$(ECO2_REPORTS)/timing_variant_%.tsv: $(ECO2_BUILD)/timing_variant.sum
	@mkdir -p $(@D)
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/hold_report.tcl RUN_LOG_NAME_STEM=hold_report_variant_$* CORNERS=$* \
	  HOLD_SPARE_PATHS=1 HOLD_USED=$(CURDIR)/$(ECO2_RESULTS)/hold_used.txt \
	  REPORT_DB=$(CURDIR)/$(ECO2_RESULTS)/6_final.odb REPORT_SPEF=$(CURDIR)/$(ECO2_RESULTS)/6_final.spef REPORT_OUT=$(CURDIR)/$@.new
	mv $@.new $@

$(ECO2_REPORTS)/timing_start_%.tsv: $(ECO2_BUILD)/timing_start.sum
	@mkdir -p $(@D)
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/hold_report.tcl RUN_LOG_NAME_STEM=hold_report_start_$* CORNERS=$* \
	  REPORT_DB=$(abspath $(SPARE_TOP_RESULTS))/6_final.odb REPORT_SPEF=$(abspath $(SPARE_TOP_RESULTS))/6_final.spef REPORT_OUT=$(CURDIR)/$@.new
	mv $@.new $@

# the router's design rule check over the area of the change, with a margin, in the variant and in the start
$(ECO2_REPORTS)/drc_variant.tsv: $(ECO2_BUILD)/timing_variant.sum
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/hold_drc.tcl RUN_LOG_NAME_STEM=hold_drc_variant \
	  REPORT_DB=$(CURDIR)/$(ECO2_RESULTS)/6_final.odb HOLD_TOUCHED=$(CURDIR)/$(ECO2_RESULTS)/hold_touched.txt \
	  HOLD_DRC_MARGIN=$(ECO2_DRC_MARGIN) HOLD_DRC_BOX_OUT=$(CURDIR)/$(ECO2_REPORTS)/drc_area.txt \
	  HOLD_DRC=$(CURDIR)/$(ECO2_REPORTS)/drc_variant.rpt REPORT_OUT=$(CURDIR)/$@.new
	mv $@.new $@

$(ECO2_REPORTS)/drc_start.tsv: $(ECO2_REPORTS)/drc_variant.tsv $(ECO2_BUILD)/timing_start.sum
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/hold_drc.tcl RUN_LOG_NAME_STEM=hold_drc_start \
	  REPORT_DB=$(abspath $(SPARE_TOP_RESULTS))/6_final.odb HOLD_DRC_BOX=$(CURDIR)/$(ECO2_REPORTS)/drc_area.txt \
	  HOLD_DRC=$(CURDIR)/$(ECO2_REPORTS)/drc_start.rpt REPORT_OUT=$(CURDIR)/$@.new
	mv $@.new $@

ECO2_TIMING := $(addprefix $(ECO2_REPORTS)/timing_,start_slow.tsv start_fast.tsv variant_slow.tsv variant_fast.tsv)

eco2-reports: $(ECO2_BUILD)/change.png $(ECO2_TIMING) $(ECO2_REPORTS)/drc_start.tsv $(ECO2_REPORTS)/drc_variant.tsv $(ECO2_REPORTS)/hold_compare.txt
	@cat $(ECO2_REPORTS)/hold_1_patch.txt $(ECO2_REPORTS)/hold_2_scratch.txt
	@$(PYTHON) eco/hold_timing.py --start $(filter %start_slow.tsv %start_fast.tsv,$^) --variant $(filter %variant_slow.tsv %variant_fast.tsv,$^) \
	  --drc $(ECO2_REPORTS)/hold_2_scratch_drc.rpt --area-drc $(ECO2_REPORTS)/drc_start.tsv $(ECO2_REPORTS)/drc_variant.tsv

# the pruning must refuse a net that gains a pin, and a net whose wiring no longer joins its kept pins: a copy of
# the patched DEF without one via of net51731's M7 trunk
ECO2_PRUNE_FAULT := $(ECO2_BUILD)/prune_fault
ECO2_PRUNE_FAULT_VIA ?= ( 336848 64400 ) VIA67

eco2-prune-fault: $(ECO2_BUILD)/patch.stamp
	@rm -rf $(ECO2_PRUNE_FAULT) && mkdir -p $(ECO2_PRUNE_FAULT)
	@head -1 $(ECO2_RESULTS)/hold_routed.txt > $(ECO2_PRUNE_FAULT)/gained.txt
	@grep -F -v -x "      NEW M6 $(ECO2_PRUNE_FAULT_VIA)" $(ECO2_RESULTS)/hold_1_patch.def > $(ECO2_PRUNE_FAULT)/pieces.def
	@test $$(($$(wc -l < $(ECO2_RESULTS)/hold_1_patch.def) - $$(wc -l < $(ECO2_PRUNE_FAULT)/pieces.def))) -eq 1 \
	  || { echo "eco2-prune-fault: the via $(ECO2_PRUNE_FAULT_VIA) is not one line of the patched DEF"; exit 1; }
	@for case in "gained|$(ECO2_RESULTS)/hold_1_patch.def|$(ECO2_PRUNE_FAULT)/gained.txt|gained" \
	    "pieces|$(ECO2_PRUNE_FAULT)/pieces.def|$(ECO2_RESULTS)/hold_pruned.txt|no wiring left\|not in one piece"; do \
	  name=$${case%%|*}; rest=$${case#*|}; def=$${rest%%|*}; rest=$${rest#*|}; nets=$${rest%%|*}; expected=$${rest#*|}; \
	  if $(PYTHON) eco/prune_wiring.py --def $$def --start $(ECO2_START_DEF) --nets $$nets $(addprefix --lef ,$(ECO2_PRUNE_LEFS)) \
	      --out $(ECO2_PRUNE_FAULT)/$$name.out.def --report $(ECO2_PRUNE_FAULT)/$$name.txt > $(ECO2_PRUNE_FAULT)/$$name.log 2>&1; then \
	    echo "eco2-prune-fault: $$name passed, which it must not"; exit 1; \
	  elif found=$$(grep -m 1 -e "$$expected" $(ECO2_PRUNE_FAULT)/$$name.log); then \
	    echo "eco2-prune-fault: $$name failed as required: $$found"; \
	  else echo "eco2-prune-fault: $$name failed without '$$expected'"; cat $(ECO2_PRUNE_FAULT)/$$name.log; exit 1; fi; \
	done

# the change on the final GDS: used spares in yellow, the wiring routed again in blue, branches pruned in red
$(ECO2_BUILD)/change.png: $(ECO2_BUILD)/final.stamp eco/hold_picture.py
	$(PYTHON) eco/hold_picture.py --gds $(ECO2_RESULTS)/6_final.gds --def $(ECO2_RESULTS)/6_final.def \
	  --start-def $(ECO2_START_DEF) --used $(ECO2_RESULTS)/hold_used.txt --routed $(ECO2_RESULTS)/hold_routed.txt \
	  --pruned $(ECO2_RESULTS)/hold_pruned.txt --out $@ --width 600
