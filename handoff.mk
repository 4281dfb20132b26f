# hand-off views for the chip from the final databases of both levels: GDS, abstracts, timing views,
# netlists, parasitics and the top's constraints, in one folder with a manifest

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_THREADS ?= 2
# the final databases of both levels and the top's sign-off configuration, release 1.0's unless a derivative's
# are named
HANDOFF_TOP_SOURCE ?= $(TOP_RESULTS)
HANDOFF_TOP_CONFIG ?= signoff/$(TOP).toml
HANDOFF_PARTITION_SOURCE ?= $(PARTITION_RESULTS)
# lists of spare cells by level, as LEVEL=FILE, for a release that carries them
HANDOFF_SPARE_LISTS ?=
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func capture shift
HANDOFF_INPUTS := 6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.gds

# the commit, marked where the files that make the views differ from it
HANDOFF_SOURCES = handoff.mk scripts/handoff_*.* scripts/check_handoff.py flow/abstract.tcl $(TOP_SDC) constraints/$(TOP)_*.sdc \
  $(HANDOFF_TOP_CONFIG)
HANDOFF_COMMIT = $$(git rev-parse --short HEAD)$$(git status --porcelain -- $(HANDOFF_SOURCES) | grep -q . && echo ' with changes')

HANDOFF_PARTITION_RESULTS = $(HANDOFF_WORK)/$(PARTITION)/results/asap7/$(PARTITION)/base
HANDOFF_TOP_RESULTS = $(HANDOFF_WORK)/$(TOP)/results/asap7/$(TOP)/base

# sessions on copies of the final databases, so that a new run of the flow can't change them midway
# the top reads the partition's hand-off views, which are the same as the flow's for an unchanged partition
HANDOFF_PARTITION_ORFS = $(PARTITION_ORFS) WORK_HOME=$(abspath $(HANDOFF_WORK)/$(PARTITION)) NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_TOP_ORFS = $(TOP_ORFS) WORK_HOME=$(abspath $(HANDOFF_WORK)/$(TOP)) NUM_CORES=$(HANDOFF_THREADS) \
  PARTITION_VIEWS=$(abspath $(HANDOFF_PARTITION_RESULTS))

# $(call handoff_session,ORFS,LOG_STEM,SETTINGS) runs one session, with the end of its log on failure
define handoff_session
$(1) run RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null 2>&1 \
  || { grep -h "FAIL\|ERROR" $$(find $(HANDOFF_WORK) -name "$(2).log") | head -20; echo "handoff: FAIL session $(2)"; exit 1; }
endef

HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --top $(TOP) --partition $(PARTITION) \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --power-layer M9$(if $(HANDOFF_SPARE_LISTS), --spare-lists)

.PHONY: handoff handoff-check handoff-check-fault handoff-compare

handoff: $(MACRO_LIBS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_PARTITION_RESULTS) $(HANDOFF_TOP_RESULTS) $(HANDOFF_WORK)/constraints $(HANDOFF_WORK)/sdc \
	  $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/sdc

	@# final databases, with their dates
	@for level in $(PARTITION):$(HANDOFF_PARTITION_SOURCE):$(HANDOFF_PARTITION_RESULTS) $(TOP):$(HANDOFF_TOP_SOURCE):$(HANDOFF_TOP_RESULTS); do \
	  name=$${level%%:*}; rest=$${level#*:}; results=$${rest%%:*}; copy=$${rest#*:}; \
	  for file in $(HANDOFF_INPUTS); do \
	    cp $$results/$$file $$copy/$$file || exit 1; \
	    cmp -s $$results/$$file $$copy/$$file || { echo "handoff: FAIL $$results/$$file changed while it was copied"; exit 1; }; \
	    printf '%s\t%s\t%s\t%s\n' $$name $$file "$$(date -u -r $$results/$$file '+%F %T UTC')" $$results/$$file; \
	  done; \
	done > $(HANDOFF_WORK)/sources.txt
	@cat $(HANDOFF_WORK)/sources.txt

	@# every view is made from sign-off's extraction where its run is of the same netlist, so that they agree
	$(PYTHON) scripts/handoff_extraction.py --level $(PARTITION) --results $(HANDOFF_PARTITION_RESULTS) \
	  --signoff $(HANDOFF_SIGNOFF) --corners $(HANDOFF_CORNERS)
	$(PYTHON) scripts/handoff_extraction.py --level $(TOP) --results $(HANDOFF_TOP_RESULTS) \
	  --signoff $(HANDOFF_SIGNOFF) --corners $(HANDOFF_CORNERS)

	@# abstracts and timing views, one corner a session, partition first
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(HANDOFF_PARTITION_ORFS),abstract_$$corner,RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl ABSTRACT_STAGE=6_final CORNERS=$$corner); \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(HANDOFF_TOP_ORFS),abstract_$$corner,RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl ABSTRACT_STAGE=6_final CORNERS=$$corner); \
	done
	$(PYTHON) scripts/handoff_lef.py --lef $(HANDOFF_TOP_RESULTS)/$(TOP).lef --config $(HANDOFF_TOP_CONFIG) \
	  --output $(HANDOFF_DIR)/lef/$(TOP).lef

	@# the top's constraints of each mode with the driving cell taken off the clock ports, as in the timing views
	cp $(TOP_SDC) $(patsubst %,constraints/$(TOP)_%.sdc,$(HANDOFF_MODES)) $(HANDOFF_WORK)/constraints/
	sed -i 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $(HANDOFF_WORK)/constraints/$(notdir $(TOP_SDC))
	@grep -q "^set_driving_cell .*\[all_inputs -no_clocks\]$$" $(HANDOFF_WORK)/constraints/$(notdir $(TOP_SDC)) \
	  || { echo "handoff: FAIL no set_driving_cell on all inputs in $(TOP_SDC)"; exit 1; }

	@# plain constraints by mode and corner, each timed again against the project's in a session of its own
	@source="the final database of $$(date -u -r $(HANDOFF_TOP_SOURCE)/6_final.odb '+%F %T UTC'), commit $(HANDOFF_COMMIT)"; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  out=$(abspath $(HANDOFF_WORK))/sdc/$${mode}_$$corner; \
	  $(call handoff_session,$(HANDOFF_TOP_ORFS),sdc_$${mode}_$$corner,RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl CORNERS=$$corner \
	    HANDOFF_MODE=$$mode HANDOFF_ROLE=reference HANDOFF_OUT=$$out \
	    HANDOFF_CONSTRAINTS=$(abspath $(HANDOFF_WORK))/constraints/$(TOP)_$$mode.sdc); \
	  $(PYTHON) scripts/handoff_sdc.py write --raw $$out.raw.sdc --reference $$out.reference.tsv --slack $$out.slack.tsv \
	    --design $(TOP) --mode $$mode --corner $$corner --source "$$source" \
	    --output $(HANDOFF_DIR)/sdc/$(TOP)_$${mode}_$$corner.sdc || exit 1; \
	  $(call handoff_session,$(HANDOFF_TOP_ORFS),sdc_$${mode}_$${corner}_plain,RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl CORNERS=$$corner \
	    HANDOFF_MODE=$$mode HANDOFF_ROLE=plain HANDOFF_OUT=$${out}_plain \
	    HANDOFF_CONSTRAINTS=$(abspath $(HANDOFF_DIR))/sdc/$(TOP)_$${mode}_$$corner.sdc); \
	  $(PYTHON) scripts/handoff_sdc.py compare --reference $$out.slack.tsv --plain $${out}_plain.slack.tsv \
	    --label "$$mode $$corner" --output $$out.compare.tsv || exit 1; \
	done; done

	@# remaining views and the manifest
	$(PYTHON) scripts/handoff_collect.py --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK) --top $(TOP) --partition $(PARTITION) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --commit "$(HANDOFF_COMMIT)"$(foreach list,$(HANDOFF_SPARE_LISTS), --spare-list $(list))
	$(HANDOFF_CHECK) $(HANDOFF_DIR)

handoff-check:
	$(HANDOFF_CHECK) $(HANDOFF_DIR)

# bad copies of the folder, each with one view spoiled, which the check must fail with its own finding
HANDOFF_FAULT ?= $(HANDOFF_WORK)/fault
handoff_comma := ,

# $(call handoff_fault,NAME,CHANGE,EXPECTED): CHANGE spoils the copy in $(HANDOFF_FAULT)/NAME
define handoff_fault
@rm -rf $(HANDOFF_FAULT)/$(1)
@mkdir -p $(HANDOFF_FAULT)/$(1)
@cp -rs $(abspath $(HANDOFF_DIR))/gds $(abspath $(HANDOFF_DIR))/lef $(abspath $(HANDOFF_DIR))/lib $(abspath $(HANDOFF_DIR))/netlist \
  $(abspath $(HANDOFF_DIR))/spef $(abspath $(HANDOFF_DIR))/sdc $(abspath $(HANDOFF_DIR))/manifest.tsv $(HANDOFF_FAULT)/$(1)/
@$(2)
@if $(HANDOFF_CHECK) $(HANDOFF_FAULT)/$(1) > $(HANDOFF_FAULT)/$(1).log 2>&1; then \
  echo "handoff-check-fault: $(1) passed, which it must not"; exit 1; \
elif found=$$(grep -m 1 "FAIL .*$(3)" $(HANDOFF_FAULT)/$(1).log); then \
  echo "handoff-check-fault: $(1) failed as required: $$found"; \
else \
  echo "handoff-check-fault: $(1) failed without '$(3)'"; tail -5 $(HANDOFF_FAULT)/$(1).log; exit 1; \
fi
endef

handoff-check-fault:
	$(HANDOFF_CHECK) $(HANDOFF_DIR) > /dev/null
	$(call handoff_fault,missing,rm $(HANDOFF_FAULT)/missing/lib/$(TOP)_typ.lib,missing view lib/$(TOP)_typ.lib)
	$(call handoff_fault,liberty,sed -i 's/pin("bins_valid")/pin("bins_valid_spare")/' $(HANDOFF_FAULT)/liberty/lib/$(PARTITION)_fast.lib,pins of lib/$(PARTITION)_fast.lib differ)
	$(call handoff_fault,lef,sed -i '/^  PIN symbols_valid$$/$(handoff_comma)/^  END symbols_valid$$/d' $(HANDOFF_FAULT)/lef/lef/$(TOP).lef,pins of lef/$(TOP).lef differ)
	$(call handoff_fault,netlist,sed -i 's/^ *output symbols_valid;/ output symbols_ready;/' $(HANDOFF_FAULT)/netlist/netlist/$(TOP).v,differ from netlist/$(TOP).v)
	$(call handoff_fault,power,sed -i '/^  PIN VDD$$/$(handoff_comma)/^  END VDD$$/s/LAYER M9 ;/LAYER M8 ;/' $(HANDOFF_FAULT)/power/lef/$(TOP).lef,VDD has shapes on)
	$(call handoff_fault,source,sed -i '1i source /opt/signoff/sdc.tcl' $(HANDOFF_FAULT)/source/sdc/$(TOP)_func_slow.sdc,not plain SDC)
	$(call handoff_fault,case,sed -i 's/^set_case_analysis 0 \[get_ports {test_mode}\]/set_case_analysis 1 [get_ports {test_mode}]/' $(HANDOFF_FAULT)/case/sdc/$(TOP)_func_typ.sdc,case analysis)
	$(call handoff_fault,edge,sed -i '/^  PIN bins_valid$$/$(handoff_comma)/^  END bins_valid$$/s/RECT  0 \([0-9.]*\) 0.084 /RECT  5 \1 5.084 /' $(HANDOFF_FAULT)/edge/lef/$(TOP).lef,off the block's edges)
	$(call handoff_fault,spef,sed -i 's/^\*DESIGN "$(PARTITION)"/*DESIGN "$(PARTITION)_old"/' $(HANDOFF_FAULT)/spef/spef/$(PARTITION)_typ.spef,design $(PARTITION)_old)
	$(call handoff_fault,gds,cp --remove-destination $(HANDOFF_DIR)/gds/$(PARTITION).gds $(HANDOFF_FAULT)/gds/gds/$(TOP).gds,top cells)
	$(call handoff_fault,manifest,sed -i '/^sdc\/$(TOP)_shift_fast.sdc/d' $(HANDOFF_FAULT)/manifest/manifest.tsv,listed 0 times)
	@mkdir -p $(HANDOFF_FAULT)/timing
	@awk '/^set_input_delay .* -max .*bins_data/ { $$2 -= 10 } { print }' $(HANDOFF_DIR)/sdc/$(TOP)_func_slow.sdc \
	  > $(HANDOFF_FAULT)/timing/$(TOP)_func_slow.sdc
	@$(call handoff_session,$(HANDOFF_TOP_ORFS),sdc_func_slow_fault,RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl CORNERS=slow \
	  HANDOFF_MODE=func HANDOFF_ROLE=plain HANDOFF_OUT=$(abspath $(HANDOFF_FAULT))/timing/func_slow \
	  HANDOFF_CONSTRAINTS=$(abspath $(HANDOFF_FAULT))/timing/$(TOP)_func_slow.sdc)
	@if $(PYTHON) scripts/handoff_sdc.py compare --reference $(HANDOFF_WORK)/sdc/func_slow.slack.tsv \
	    --plain $(HANDOFF_FAULT)/timing/func_slow.slack.tsv --label "func slow" --output $(HANDOFF_FAULT)/timing/compare.tsv \
	    > $(HANDOFF_FAULT)/timing.log 2>&1; then \
	  echo "handoff-check-fault: timing passed, which it must not"; exit 1; \
	elif found=$$(grep -m 1 "FAIL .*bins_data" $(HANDOFF_FAULT)/timing.log); then \
	  echo "handoff-check-fault: timing failed as required: $$found"; \
	else \
	  echo "handoff-check-fault: timing failed without a bins_data port"; tail -5 $(HANDOFF_FAULT)/timing.log; exit 1; \
	fi
	@echo "handoff-check-fault: PASS"

# the top's timing view against flat timing of both netlists on every port path, in func mode with the plain
# constraints of each corner; both read the extraction from which the timing view was written
HANDOFF_COMPARE = $(HANDOFF_WORK)/compare
HANDOFF_COMPARE_TOP_SPEF = $(HANDOFF_TOP_RESULTS)/6_final.spef
HANDOFF_COMPARE_PARTITION_SPEF = $(HANDOFF_PARTITION_RESULTS)/6_final.spef
HANDOFF_PARTITIONS := $(shell sed -n 's/^ *localparam int PARTITIONS = \([0-9]*\);.*/\1/p' rtl/dogwood_pkg.sv)
HANDOFF_MACRO_LEFS = $(patsubst %.lib,$(PLATFORM_DIR)/lef/%.lef,$(notdir $(MACRO_LIBS)))

handoff-compare: $(MACRO_LIBS)
	@mkdir -p $(HANDOFF_COMPARE)
	@for corner in $(HANDOFF_CORNERS); do \
	  for role in flat model; do \
	    $(call handoff_session,$(HANDOFF_TOP_ORFS),compare_$${role}_$$corner,RUN_SCRIPT=$(CURDIR)/scripts/handoff_compare.tcl \
	      CORNERS=$$corner HANDOFF_ROLE=$$role HANDOFF_PARTITION=$(PARTITION) HANDOFF_PARTITIONS=$(HANDOFF_PARTITIONS) \
	      HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_MACRO_LEFS='$(HANDOFF_MACRO_LEFS)' \
	      HANDOFF_TOP_SPEF=$(abspath $(HANDOFF_COMPARE_TOP_SPEF)) HANDOFF_PARTITION_SPEF=$(abspath $(HANDOFF_COMPARE_PARTITION_SPEF)) \
	      HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/sdc/$(TOP)_func_$$corner.sdc \
	      HANDOFF_OUT=$(abspath $(HANDOFF_COMPARE))/$${role}_$$corner.tsv); \
	  done; \
	  $(PYTHON) scripts/handoff_sdc.py compare --report --names flat model --reference $(HANDOFF_COMPARE)/flat_$$corner.tsv \
	    --plain $(HANDOFF_COMPARE)/model_$$corner.tsv --label "func $$corner" --output $(HANDOFF_COMPARE)/func_$$corner.tsv || exit 1; \
	done
