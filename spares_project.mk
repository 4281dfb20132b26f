# project checks of release 1.3; release 1.0's partition has the same module and ports and links into the spare
# top without an error, so each check names the spare partition's build and sign-off folders and first asserts,
# from the files that it reads, that their partition carries spares

SPARE_PARTITION_NETLIST = $(SPARE_PARTITION_RESULTS)/6_final.v
SPARE_PARTITION_STITCH = $(SPARE_PARTITION_REPORTS)/scan_chains.txt
SPARE_PARTITION_SIGNOFF = $(SPARE_SIGNOFF_OUT)/$(PARTITION)
SPARE_TOP_STITCH = $(SPARE_TOP_REPORTS)/scan_chains.txt
SPARE_TOP_SIGNOFF = $(SPARE_SIGNOFF_OUT)/$(TOP)
SPARE_LIST_DIR = $(BUILD)/spare_lists

# the top's sessions with the spare partition's views and layout in the flow settings
SPARE_TOP_SESSION = TOP_VIEWS=$(SPARE_VIEWS) TOP_PARTITION_GDS=$(SPARE_PARTITION_GDS)

# exact spare cell counts, where set; otherwise at least one
SPARE_PARTITION_CELLS ?=
SPARE_TOP_CELLS ?=

# $(call partition_identity,FILES[,OPTIONS]) fails unless the partition in each file carries spares,
# $(call top_identity,...) the same for the top, and $(call release_identity,FILES) unless none does
partition_identity = $(PYTHON) scripts/partition_identity.py $(1) --module $(PARTITION) $(2) --expect-spares $(SPARE_PARTITION_CELLS)
top_identity = $(PYTHON) scripts/partition_identity.py $(1) --module $(TOP) $(2) --expect-spares $(SPARE_TOP_CELLS)
release_identity = $(PYTHON) scripts/partition_identity.py $(1) --module $(PARTITION) --expect-spares 0

SPARES_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: project-checks-spare-partition project-checks-spare-top spares-identity-fault \
  spares-partition-floorplan spares-partition-equiv spares-partition-pins spares-partition-abstract \
  spares-partition-abstract-fault spares-partition-spares spares-partition-spares-fault \
  spares-top-pins spares-top-regions spares-top-regions-fault spares-top-xcheck spares-top-check spares-top-scan-shift \
  spares-top-flat-timing spares-top-clock-spread spares-top-bist-final spares-top-ir-maps spares-top-handoff \
  spares-top-spares spares-top-spares-fault

project-checks-spare-partition:
	$(call signoff_step,spares-partition-floorplan,$(SPARES_MAKE) spares-partition-floorplan)
	$(call signoff_step,spares-partition-equiv,$(SPARES_MAKE) spares-partition-equiv)
	$(call signoff_step,spares-partition-pins,$(SPARES_MAKE) spares-partition-pins)
	$(call signoff_step,spares-partition-abstract,$(SPARES_MAKE) spares-partition-abstract)
	$(call signoff_step,spares-partition-abstract-fault,$(SPARES_MAKE) spares-partition-abstract-fault)
	$(call signoff_step,spares-partition-spares,$(SPARES_MAKE) spares-partition-spares)
	$(call signoff_step,spares-partition-spares-fault,$(SPARES_MAKE) spares-partition-spares-fault)

project-checks-spare-top:
	$(call signoff_step,spares-top-pins,$(SPARES_MAKE) spares-top-pins)
	$(call signoff_step,spares-top-regions,$(SPARES_MAKE) spares-top-regions)
	$(call signoff_step,spares-top-regions-fault,$(SPARES_MAKE) spares-top-regions-fault)
	$(call signoff_step,spares-top-xcheck,$(SPARES_MAKE) spares-top-xcheck)
	$(call signoff_step,spares-top-check,$(SPARES_MAKE) spares-top-check)
	$(call signoff_step,spares-top-scan-shift,$(SPARES_MAKE) spares-top-scan-shift)
	$(call signoff_step,spares-top-flat-timing,$(SPARES_MAKE) spares-top-flat-timing)
	$(call signoff_step,spares-top-clock-spread,$(SPARES_MAKE) spares-top-clock-spread)
	$(call signoff_step,spares-top-bist-final,$(SPARES_MAKE) spares-top-bist-final)
	$(call signoff_step,spares-top-ir-maps,$(SPARES_MAKE) spares-top-ir-maps)
	$(call signoff_step,spares-top-spares,$(SPARES_MAKE) spares-top-spares)
	$(call signoff_step,spares-top-spares-fault,$(SPARES_MAKE) spares-top-spares-fault)
	$(call signoff_step,spares-top-handoff,$(SPARES_MAKE) spares-top-handoff)
	$(call signoff_step,spares-identity-fault,$(SPARES_MAKE) spares-identity-fault)

# partition floorplan and scan targets; the chain target is four balanced chains that hold every scan flop,
# so the spare flops count without a change
SPARE_PARTITION_FLOORPLAN_DEF ?= $(SPARE_PARTITION_RESULTS)/3_place.def

spares-partition-floorplan: $(SPARE_PARTITION_FLOORPLAN_DEF)
	$(call partition_identity,$(SPARE_PARTITION_FLOORPLAN_DEF))
	$(FLOORPLAN_CHECK) --level partition --def $(SPARE_PARTITION_FLOORPLAN_DEF) --config $(SPARE_PARTITION_CONFIG)

# equivalence of the placed and stitched netlist, spare cells included, with the RTL
spares-partition-equiv:
	$(SPARES_MAKE) partition-equiv EQUIV_DIR=$(BUILD)/equiv/$(SPARE_PARTITION) \
	  EQUIV_PLACE_STAMP=$(SPARE_PARTITION_BUILD)/place.stamp EQUIV_ORFS='$$(SPARE_PARTITION_ORFS)'
	$(call partition_identity,$(BUILD)/equiv/$(SPARE_PARTITION)/$(EQUIV_STAGE).v)

# the committed pin table must be the one that release 1.0's final DEF gives, and the spare partition's pins
# where it puts them
SPARE_PARTITION_PINS_DEF ?= $(SPARE_PARTITION_RESULTS)/6_final.def

spares-partition-pins:
	$(call release_identity,$(PARTITION_RESULTS)/6_final.def)
	$(call partition_identity,$(SPARE_PARTITION_PINS_DEF))
	$(SPARES_MAKE) spare-partition-pins-check SPARE_PARTITION_PINS_DEF=$(SPARE_PARTITION_PINS_DEF)

# the spare partition's abstract against release 1.0's: outline, pins and supply pins the same
SPARE_ABSTRACT_FAULT = $(BUILD)/spares_abstract_fault
SPARE_ABSTRACT_FAULT_PIN ?= bins_valid

spares-partition-abstract:
	$(call release_identity,$(PARTITION_RESULTS)/6_final.v)
	$(call partition_identity,$(SPARE_VIEWS)/6_final.v)
	$(PYTHON) scripts/compare_abstracts.py --reference $(PARTITION_RESULTS)/$(PARTITION).lef \
	  --changed $(SPARE_VIEWS)/$(PARTITION).lef --macro $(PARTITION)

# a copy with one pin rectangle moved by a track must fail
spares-partition-abstract-fault:
	@rm -rf $(SPARE_ABSTRACT_FAULT) && mkdir -p $(SPARE_ABSTRACT_FAULT)
	awk '/^  PIN $(SPARE_ABSTRACT_FAULT_PIN)$$/ { inside = 1 } /^  END $(SPARE_ABSTRACT_FAULT_PIN)$$/ { inside = 0 } \
	  inside && !done && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); done = 1 } { print }' \
	  $(SPARE_VIEWS)/$(PARTITION).lef > $(SPARE_ABSTRACT_FAULT)/$(PARTITION).lef
	@! cmp -s $(SPARE_VIEWS)/$(PARTITION).lef $(SPARE_ABSTRACT_FAULT)/$(PARTITION).lef \
	  || { echo "spares-partition-abstract-fault: no rectangle of $(SPARE_ABSTRACT_FAULT_PIN) was moved"; exit 1; }
	@if $(PYTHON) scripts/compare_abstracts.py --reference $(PARTITION_RESULTS)/$(PARTITION).lef \
	    --changed $(SPARE_ABSTRACT_FAULT)/$(PARTITION).lef --macro $(PARTITION) > $(SPARE_ABSTRACT_FAULT)/log 2>&1; then \
	  echo "spares-partition-abstract-fault: the comparison passed a moved pin"; exit 1; \
	else grep "FAIL pin $(SPARE_ABSTRACT_FAULT_PIN): port shapes differ" $(SPARE_ABSTRACT_FAULT)/log; fi

# spare check of the partition's final DEF, with the list for the hand-off
SPARE_PARTITION_CHECK_FILES = SPARE_CHECK_DEF=$(SPARE_PARTITION_RESULTS)/6_final.def SPARE_CHECK_SYNTH=$(PARTITION_BUILD)/synth/synth.v \
  SPARE_CHECK_CONFIG=$(SPARE_PARTITION_CONFIG) SPARE_CHECK_CHAINS=$(SPARE_PARTITION_STITCH)

spares-partition-spares:
	@mkdir -p $(SPARE_LIST_DIR) && rm -f $(SPARE_LIST_DIR)/$(PARTITION).tsv
	$(SPARES_MAKE) spare-check $(SPARE_PARTITION_CHECK_FILES) SPARE_CHECK_LIST=$(SPARE_LIST_DIR)/$(PARTITION).tsv

spares-partition-spares-fault:
	$(SPARES_MAKE) spare-check-fault $(SPARE_PARTITION_CHECK_FILES) SPARE_CHECK_FAULT_DIR=$(BUILD)/spare_check_fault/$(PARTITION)

# top: the pins where release 1.2's table puts them
SPARE_TOP_PINS_DEF ?= $(SPARE_TOP_RESULTS)/6_final.def

spares-top-pins:
	$(PYTHON) scripts/compact_pins.py --verify $(SPARE_TOP_PINS_DEF) --track-pitch 0.096 --out flow/$(COMPACT)/pins.txt

# every cell added after the floorplan, the spare cells and the monitor among them, in its region's group
$(SPARE_TOP_RESULTS)/2_floorplan.def: $(SPARE_TOP_BUILD)/floorplan.stamp flow/write_stage_def.tcl
	$(SPARE_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_stage_def.tcl RUN_LOG_NAME_STEM=2_def DEF_STAGE=2_floorplan

SPARE_REGIONS_FAULT = $(BUILD)/spares_regions_fault

spares-top-regions: $(SPARE_TOP_RESULTS)/2_floorplan.def $(SPARE_TOP_RESULTS)/3_place.def
	$(PYTHON) eco/check_regions.py --start $(SPARE_TOP_RESULTS)/2_floorplan.def --final $(SPARE_TOP_RESULTS)/3_place.def \
	  $(COMPACT_REGION_ARGS)

# a copy of the placed DEF with one spare cell taken out of its group must fail
spares-top-regions-fault: $(SPARE_TOP_RESULTS)/2_floorplan.def $(SPARE_TOP_RESULTS)/3_place.def
	@rm -rf $(SPARE_REGIONS_FAULT) && mkdir -p $(SPARE_REGIONS_FAULT)
	awk '/^GROUPS/ { inside = 1 } /^END GROUPS/ { inside = 0 } \
	  inside && !done && / spare_[0-9]+_/ { sub(/ spare_[0-9]+_[a-z0-9]+/, ""); done = 1 } { print }' \
	  $(SPARE_TOP_RESULTS)/3_place.def > $(SPARE_REGIONS_FAULT)/3_place.def
	@! cmp -s $(SPARE_TOP_RESULTS)/3_place.def $(SPARE_REGIONS_FAULT)/3_place.def \
	  || { echo "spares-top-regions-fault: no spare cell in a group"; exit 1; }
	@if $(PYTHON) eco/check_regions.py --start $(SPARE_TOP_RESULTS)/2_floorplan.def --final $(SPARE_REGIONS_FAULT)/3_place.def \
	    $(COMPACT_REGION_ARGS) > $(SPARE_REGIONS_FAULT)/log 2>&1; then \
	  echo "spares-top-regions-fault: the check passed a spare cell of no group"; exit 1; \
	else grep "FAIL" $(SPARE_REGIONS_FAULT)/log; fi

# four-state check of release 1.1's RTL, which the spare top implements
spares-top-xcheck:
	$(SPARES_MAKE) xcheck XCHECK_BUILD=$(BUILD)/xcheck_spares XCHECK_RTL='$(ECO_XCHECK_RTL)' \
	  XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/dogwood_xcheck_tb.sv

# floorplan and scan targets of the final top on the spare partition's abstract, which the top's sign-off
# configuration must name too, with the partition's layout and sign-off report
spares-top-check:
	$(call partition_identity,$(SPARE_VIEWS)/6_final.v,--config signoff/$(SPARE_TOP).toml \
	  --lef $(SPARE_VIEWS)/$(PARTITION).lef --gds $(SPARE_PARTITION_GDS) --report $(SPARE_PARTITION_SIGNOFF)/report.json)
	$(FLOORPLAN_CHECK) --level top --def $(SPARE_TOP_RESULTS)/6_final.def --lef $(SPARE_VIEWS)/$(PARTITION).lef \
	  --config $(SPARE_TOP_CONFIG)

# scan shift through every chain of both levels, each netlist with its own stitch report
SPARE_SCAN_BUILD ?= $(BUILD)/scan_spares

spares-top-scan-shift:
	$(call partition_identity,$(SPARE_PARTITION_NETLIST),--stitch $(SPARE_PARTITION_STITCH))
	$(call top_identity,$(SPARE_TOP_RESULTS)/6_final.v,--stitch $(SPARE_TOP_STITCH))
	$(SPARES_MAKE) scan-shift SCAN_BUILD=$(SPARE_SCAN_BUILD) SCAN_PARTITION_NETLIST=$(SPARE_PARTITION_NETLIST) \
	  SCAN_PARTITION_STITCH='$(PARTITION)=$(SPARE_PARTITION_STITCH)' SCAN_TOP_NETLIST=$(SPARE_TOP_RESULTS)/6_final.v \
	  SCAN_TOP_STITCH='$(PARTITION)=$(SPARE_PARTITION_STITCH) $(TOP)=$(SPARE_TOP_STITCH)'

# flat timing and the clock spread on the netlists and parasitics of the two sign-off runs
SPARE_FLAT_DIR ?= $(BUILD)/flat_spares
SPARE_CLOCK_SPREAD_DIR ?= $(BUILD)/clock_spread_spares

spares-top-flat-timing:
	$(call partition_identity,$(SPARE_PARTITION_SIGNOFF)/layout/final.v)
	$(call top_identity,$(SPARE_TOP_SIGNOFF)/layout/final.v)
	$(SPARES_MAKE) flat-timing FLAT_SIGNOFF=$(SPARE_SIGNOFF_OUT) FLAT_DIR=$(SPARE_FLAT_DIR) $(SPARE_TOP_SESSION)

spares-top-clock-spread:
	$(call partition_identity,$(SPARE_PARTITION_SIGNOFF)/layout/final.v)
	$(call top_identity,$(SPARE_TOP_SIGNOFF)/layout/final.v)
	$(SPARES_MAKE) clock-spread FLAT_SIGNOFF=$(SPARE_SIGNOFF_OUT) CLOCK_SPREAD_DIR=$(SPARE_CLOCK_SPREAD_DIR) $(SPARE_TOP_SESSION)

# memory test on the final netlists of the two sign-off runs
spares-top-bist-final:
	$(call partition_identity,$(SPARE_PARTITION_SIGNOFF)/layout/final.v)
	$(call top_identity,$(SPARE_TOP_SIGNOFF)/layout/final.v)
	$(SPARES_MAKE) bist-final BIST_BUILD=$(BUILD)/bist_final_spares BIST_TOP_NETLIST=$(SPARE_TOP_SIGNOFF)/layout/final.v \
	  BIST_PARTITION_NETLIST=$(SPARE_PARTITION_SIGNOFF)/layout/final.v

# IR maps at 1.25 times peak power from the two sign-off runs, whose final DEFs the maps read
spares-top-ir-maps:
	$(call partition_identity,$(SPARE_PARTITION_SIGNOFF)/layout/final.def)
	$(call top_identity,$(SPARE_TOP_SIGNOFF)/layout/final.def)
	$(SPARES_MAKE) ir-maps IR_MAPS_PARTITION=$(SPARE_PARTITION_SIGNOFF) IR_MAPS_TOP=$(SPARE_TOP_SIGNOFF) \
	  IR_MAPS_OUT=$(BUILD)/ir_maps_spares

# spare check of the top's final DEF on the spare partition's abstract, with the list for the hand-off
SPARE_TOP_CHECK_FILES = SPARE_CHECK_DEF=$(SPARE_TOP_RESULTS)/6_final.def SPARE_CHECK_SYNTH=$(SPARE_TOP_NETLIST) \
  SPARE_CHECK_CONFIG=$(SPARE_TOP_CONFIG) SPARE_CHECK_CHAINS=$(SPARE_TOP_STITCH) SPARE_CHECK_LEFS='$(SPARE_TOP_CHECK_LEFS)'

spares-top-spares:
	$(call partition_identity,$(SPARE_VIEWS)/6_final.v)
	@mkdir -p $(SPARE_LIST_DIR) && rm -f $(SPARE_LIST_DIR)/$(TOP).tsv
	$(SPARES_MAKE) spare-check $(SPARE_TOP_CHECK_FILES) SPARE_CHECK_LIST=$(SPARE_LIST_DIR)/$(TOP).tsv

spares-top-spares-fault:
	$(call partition_identity,$(SPARE_VIEWS)/6_final.v)
	$(SPARES_MAKE) spare-check-fault $(SPARE_TOP_CHECK_FILES) SPARE_CHECK_FAULT_DIR=$(BUILD)/spare_check_fault/$(TOP)

# hand-off views of both levels in a folder of their own, with the spare lists that the spare checks wrote
spares-top-handoff:
	@for list in $(SPARE_LIST_DIR)/$(PARTITION).tsv $(SPARE_LIST_DIR)/$(TOP).tsv; do \
	  test -s $$list || { echo "spares-top-handoff: no spare list $$list, which the spare check of its level writes"; exit 1; }; done
	$(call partition_identity,$(SPARE_PARTITION_NETLIST) $(SPARE_PARTITION_SIGNOFF)/layout/final.v,--config signoff/$(SPARE_TOP).toml \
	  --lef $(SPARE_VIEWS)/$(PARTITION).lef --gds $(SPARE_PARTITION_GDS) --report $(SPARE_PARTITION_SIGNOFF)/report.json)
	$(call top_identity,$(SPARE_TOP_RESULTS)/6_final.v $(SPARE_TOP_SIGNOFF)/layout/final.v)
	$(SPARES_MAKE) handoff HANDOFF_DIR=$(BUILD)/handoff_spares HANDOFF_SIGNOFF=$(SPARE_SIGNOFF_OUT) \
	  HANDOFF_PARTITION_SOURCE=$(SPARE_PARTITION_RESULTS) HANDOFF_TOP_SOURCE=$(SPARE_TOP_RESULTS) \
	  HANDOFF_TOP_CONFIG=signoff/$(SPARE_TOP).toml $(SPARE_TOP_SESSION) \
	  HANDOFF_SPARE_LISTS='$(PARTITION)=$(SPARE_LIST_DIR)/$(PARTITION).tsv $(TOP)=$(SPARE_LIST_DIR)/$(TOP).tsv'

# release 1.0's partition given to two checks of the spare top must stop them at the identity assertion,
# before they read anything: its netlist and stitch report to the scan shift, and its sign-off run, linked
# beside the spare top's as the earlier releases link theirs, to flat timing
SPARE_IDENTITY_FAULT = $(BUILD)/spares_identity_fault

spares-identity-fault:
	@rm -rf $(SPARE_IDENTITY_FAULT) && mkdir -p $(SPARE_IDENTITY_FAULT)/signoff
	ln -s $(abspath $(SIGNOFF_OUT))/$(PARTITION) $(SPARE_IDENTITY_FAULT)/signoff/$(PARTITION)
	ln -s $(abspath $(SPARE_SIGNOFF_OUT))/$(TOP) $(SPARE_IDENTITY_FAULT)/signoff/$(TOP)
	@if $(SPARES_MAKE) spares-top-scan-shift SPARE_PARTITION_RESULTS=$(PARTITION_RESULTS) \
	    SPARE_PARTITION_REPORTS=$(PARTITION_BUILD)/reports/asap7/$(PARTITION)/base SPARE_SCAN_BUILD=$(SPARE_IDENTITY_FAULT)/scan \
	    > $(SPARE_IDENTITY_FAULT)/scan.log 2>&1; then \
	  echo "spares-identity-fault: the scan shift passed release 1.0's partition"; exit 1; fi
	@grep "^partition-identity: FAIL .*holds no spare cells" $(SPARE_IDENTITY_FAULT)/scan.log && test ! -e $(SPARE_IDENTITY_FAULT)/scan \
	  || { echo "spares-identity-fault: the scan shift did not stop at the identity assertion"; tail -5 $(SPARE_IDENTITY_FAULT)/scan.log; exit 1; }
	@if $(SPARES_MAKE) spares-top-flat-timing SPARE_SIGNOFF_OUT=$(SPARE_IDENTITY_FAULT)/signoff SPARE_FLAT_DIR=$(SPARE_IDENTITY_FAULT)/flat \
	    > $(SPARE_IDENTITY_FAULT)/flat.log 2>&1; then \
	  echo "spares-identity-fault: flat timing passed release 1.0's partition"; exit 1; fi
	@grep "^partition-identity: FAIL .*holds no spare cells" $(SPARE_IDENTITY_FAULT)/flat.log && test ! -e $(SPARE_IDENTITY_FAULT)/flat \
	  || { echo "spares-identity-fault: flat timing did not stop at the identity assertion"; tail -5 $(SPARE_IDENTITY_FAULT)/flat.log; exit 1; }
	@echo "spares-identity-fault: release 1.0's partition stops the scan shift and flat timing"
