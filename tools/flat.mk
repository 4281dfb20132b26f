# flat timing of the whole block by the layout tool, one session a mode and corner, because a session that holds both
# corners mixes their clock latencies

FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS ?= 2
FLAT_MODES := func capture shift
FLAT_CORNERS := slow fast
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
FLAT_PARTITION_SPEF ?= $(PARTITION_RESULTS)/6_final.spef
FLAT_SDC_DIR ?= constraints
FLAT_MACRO_LEFS = $(patsubst %.lib,$(PLATFORM_DIR)/lef/%.lef,$(notdir $(MACRO_LIBS)))
# laypnr's warnings that the constraints of every mode give: a generated clock with no path from its master, since
# cfg_clk's divider is outside the block, and nets without parasitics at the first timing update, which the script judges
FLAT_EXPECTED_WARNINGS := STA-1062 STA-3366
FLAT_PARTITIONS := $(shell sed -n 's/^ *localparam int PARTITIONS = \([0-9]*\);.*/\1/p' rtl/dogwood_pkg.sv)

# one session: $(call flat_session,MODE,CORNER,REPORTS,LOG) runs laypnr in the top's flow environment
define flat_session
$(TOP_ORFS) run NUM_CORES=$(FLAT_THREADS) RUN_SCRIPT=$(CURDIR)/scripts/flat_timing.tcl \
  LOG_DIR=$(abspath $(dir $(4))) RUN_LOG_NAME_STEM=$(basename $(notdir $(4))) \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(abspath $(3)) FLAT_PARTITION=$(PARTITION) \
  FLAT_PARTITIONS=$(FLAT_PARTITIONS) FLAT_EXPECTED_WARNINGS='$(FLAT_EXPECTED_WARNINGS)' \
  FLAT_MACRO_LEFS='$(FLAT_MACRO_LEFS)' FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
  FLAT_PARTITION_NETLIST=$(abspath $(FLAT_PARTITION_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
  FLAT_PARTITION_SPEF=$(abspath $(FLAT_PARTITION_SPEF)) FLAT_SDC=$(abspath $(FLAT_SDC_DIR))/$(TOP)_$(1).sdc > /dev/null
endef

# this file is read ahead of the Makefile's first target, which must stay the default goal
flat_default_goal := $(.DEFAULT_GOAL)

.PHONY: flat-timing flat-timing-fault

# every session runs, and the target fails after the summary if any one failed or an input changed meanwhile
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF)

flat-timing:
	$(MAKE) --no-print-directory $(MACRO_LIBS)
	rm -rf $(FLAT_DIR)/reports $(FLAT_DIR)/logs
	mkdir -p $(FLAT_DIR)/reports $(FLAT_DIR)/logs
	@status=0; \
	inputs=$$(ls -l --time-style=+'%F %T' $(FLAT_INPUTS)) || exit 1; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,$$mode,$$corner,$(FLAT_DIR)/reports,$(FLAT_DIR)/logs/$${mode}_$${corner}.log) \
	    || { status=1; grep -h "flat-timing: FAIL\|ERROR" $(FLAT_DIR)/logs/$${mode}_$${corner}.log | head -20; }; \
	done; done; \
	if [ "$$inputs" != "$$(ls -l --time-style=+'%F %T' $(FLAT_INPUTS))" ]; then \
	  echo "flat-timing: FAIL, an input was written during the sessions"; status=1; fi; \
	{ echo "commit $$(git rev-parse --short HEAD), inputs:"; echo "$$inputs" | awk '{ print $$6, $$7, $$8 }'; } \
	  > $(FLAT_DIR)/inputs.txt; \
	{ printf 'mode\tcorner\tsetup_wns\tsetup_tns\thold_wns\thold_tns\ttop_setup\ttop_hold\tboundary_setup\tboundary_hold\tdata_setup\tdata_hold\tunannotated\tresult\n'; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    cat $(FLAT_DIR)/reports/$${mode}_$${corner}.tsv 2> /dev/null || printf "$$mode\t$$corner\tno result\n"; \
	  done; done; } > $(FLAT_DIR)/summary.tsv; \
	cat $(FLAT_DIR)/inputs.txt; column -t -s "$$(printf '\t')" $(FLAT_DIR)/summary.tsv; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

# bad inputs: each must fail the func session at the slow corner with a message that the unchanged inputs do not give
FLAT_FAULT = $(FLAT_DIR)/fault

flat-timing-fault:
	$(MAKE) --no-print-directory $(MACRO_LIBS)
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)/constraints $(FLAT_FAULT)/tight $(FLAT_FAULT)/logs
	awk '/^\*D_NET/ && !cut { cut = 1; skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(FLAT_PARTITION_SPEF) > $(FLAT_FAULT)/one_net_less.spef
	sed 's/^module $(PARTITION) /module $(PARTITION)_old /' $(FLAT_PARTITION_NETLIST) > $(FLAT_FAULT)/renamed.v
	cp $(FLAT_SDC_DIR)/$(TOP).sdc $(FLAT_SDC_DIR)/$(TOP)_func.sdc $(FLAT_FAULT)/constraints/
	echo 'set_false_path -to [get_pins u_partition_0/u_missing/D]' >> $(FLAT_FAULT)/constraints/$(TOP)_func.sdc
	cp $(FLAT_SDC_DIR)/$(TOP).sdc $(FLAT_SDC_DIR)/$(TOP)_func.sdc $(FLAT_FAULT)/tight/
	sed -i 's/? 10000 : 1176}/? 10000 : 900}/' $(FLAT_FAULT)/tight/$(TOP).sdc
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-fault-session \
	  FLAT_FAULT_LOG=$(FLAT_FAULT)/logs/unchanged.log 2> /dev/null || true
	@grep -h "flat-timing: FAIL" $(FLAT_FAULT)/logs/unchanged.log > $(FLAT_FAULT)/unchanged.fail || true
	@echo "flat-timing-fault: the unchanged inputs give $$(wc -l < $(FLAT_FAULT)/unchanged.fail) failures"
	@status=0; \
	for case in \
	  "spef|nets without parasitics|FLAT_PARTITION_SPEF=$(abspath $(FLAT_FAULT))/one_net_less.spef" \
	  "link|does not link|FLAT_PARTITION_NETLIST=$(abspath $(FLAT_FAULT))/renamed.v" \
	  "file|missing file|FLAT_TOP_SPEF=$(abspath $(FLAT_FAULT))/none.spef" \
	  "constraint|constraints: .*not found|FLAT_SDC_DIR=$(FLAT_FAULT)/constraints" \
	  "clock|setup slack|FLAT_SDC_DIR=$(FLAT_FAULT)/tight"; do \
	  name=$${case%%|*}; rest=$${case#*|}; expected=$${rest%%|*}; setting=$${rest#*|}; \
	  log=$(FLAT_FAULT)/logs/$$name.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-fault-session $$setting FLAT_FAULT_LOG=$$log 2> /dev/null; then \
	    echo "flat-timing-fault: $$name passed, which it must not"; status=1; \
	  elif found=$$(grep -h "flat-timing: FAIL .*$$expected" $$log | grep -v -x -F -f $(FLAT_FAULT)/unchanged.fail); then \
	    echo "flat-timing-fault: $$name failed as required: $$(echo "$$found" | head -1)"; \
	  else \
	    echo "flat-timing-fault: $$name failed without a new '$$expected'"; tail -5 $$log; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing-fault: FAIL"; exit 1; fi; \
	echo "flat-timing-fault: PASS"

# one session of the fault target, with the changed input given on the command line
.PHONY: flat-fault-session
flat-fault-session:
	@$(call flat_session,func,slow,$(FLAT_FAULT)/reports,$(FLAT_FAULT_LOG))

.DEFAULT_GOAL := $(flat_default_goal)
