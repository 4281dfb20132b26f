# flat timing of the whole block by the layout tool, one session a mode and corner, because a session that holds both
# corners mixes their clock latencies

FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS ?= 2
FLAT_MODES := func capture shift
FLAT_CORNERS := slow fast

# inputs: the flow's final files, or with FLAT_SIGNOFF the files that one sign-off run wrote for each level, with the
# parasitics of each corner
FLAT_SIGNOFF ?=
ifeq ($(FLAT_SIGNOFF),)
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
FLAT_PARTITION_SPEF ?= $(PARTITION_RESULTS)/6_final.spef
FLAT_TOP_SPEF_SLOW ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_FAST ?= $(FLAT_TOP_SPEF)
FLAT_PARTITION_SPEF_SLOW ?= $(FLAT_PARTITION_SPEF)
FLAT_PARTITION_SPEF_FAST ?= $(FLAT_PARTITION_SPEF)
else
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/$(TOP)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_SIGNOFF)/$(PARTITION)/layout/final.v
FLAT_TOP_SPEF_SLOW ?= $(FLAT_SIGNOFF)/$(TOP)/parasitics/SS.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_SIGNOFF)/$(TOP)/parasitics/FF.spef
FLAT_PARTITION_SPEF_SLOW ?= $(FLAT_SIGNOFF)/$(PARTITION)/parasitics/SS.spef
FLAT_PARTITION_SPEF_FAST ?= $(FLAT_SIGNOFF)/$(PARTITION)/parasitics/FF.spef
endif
FLAT_SDC_DIR ?= constraints
FLAT_MACRO_LEFS = $(patsubst %.lib,$(PLATFORM_DIR)/lef/%.lef,$(notdir $(MACRO_LIBS)))
# laypnr's warnings that the constraints of every mode give: a generated clock with no path from its master, since
# cfg_clk's divider is outside the block, and nets without parasitics at the first timing update, which the script judges
FLAT_EXPECTED_WARNINGS := STA-1062 STA-3366
FLAT_PARTITIONS := $(shell sed -n 's/^ *localparam int PARTITIONS = \([0-9]*\);.*/\1/p' rtl/dogwood_pkg.sv)

# one session: $(call flat_session,MODE,CORNER,REPORTS,LOG[,SCRIPT,SETTINGS]) runs laypnr in the top's flow environment,
# with scripts/flat_timing.tcl unless another script is named
define flat_session
$(TOP_ORFS) run NUM_CORES=$(FLAT_THREADS) RUN_SCRIPT=$(CURDIR)/scripts/$(or $(5),flat_timing.tcl) \
  LOG_DIR=$(abspath $(dir $(4))) RUN_LOG_NAME_STEM=$(basename $(notdir $(4))) \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(abspath $(3)) FLAT_PARTITION=$(PARTITION) \
  FLAT_PARTITIONS=$(FLAT_PARTITIONS) FLAT_EXPECTED_WARNINGS='$(FLAT_EXPECTED_WARNINGS)' \
  FLAT_MACRO_LEFS='$(FLAT_MACRO_LEFS)' FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
  FLAT_PARTITION_NETLIST=$(abspath $(FLAT_PARTITION_NETLIST)) \
  FLAT_TOP_SPEF_SLOW=$(abspath $(FLAT_TOP_SPEF_SLOW)) FLAT_TOP_SPEF_FAST=$(abspath $(FLAT_TOP_SPEF_FAST)) \
  FLAT_PARTITION_SPEF_SLOW=$(abspath $(FLAT_PARTITION_SPEF_SLOW)) FLAT_PARTITION_SPEF_FAST=$(abspath $(FLAT_PARTITION_SPEF_FAST)) \
  FLAT_SDC=$(abspath $(FLAT_SDC_DIR))/$(TOP)_$(1).sdc $(6) > /dev/null
endef

# this file is read ahead of the Makefile's first target, which must stay the default goal
flat_default_goal := $(.DEFAULT_GOAL)

.PHONY: flat-timing flat-timing-fault

# every session runs, and the target fails after the summary if any one failed or an input changed meanwhile
FLAT_INPUTS = $(sort $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST) \
  $(FLAT_PARTITION_SPEF_SLOW) $(FLAT_PARTITION_SPEF_FAST))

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
	# the first net inside the partition, without a port, loses its section, and in a second file the first port net
	awk '/^\*D_NET/ { held = ""; inside = 1 } \
	  inside { held = held $$0 "\n"; driven = driven || /^\*I [^ ]+ O/; port = port || /^\*P / } \
	  !inside { print } \
	  inside && /^\*END/ { inside = 0; if (driven && !port && !cut) cut = 1; else printf "%s", held; driven = 0; port = 0 }' \
	  $(FLAT_PARTITION_SPEF_SLOW) > $(FLAT_FAULT)/one_net_less.spef
	awk '/^\*D_NET/ && !cut { cut = 1; skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(FLAT_PARTITION_SPEF_SLOW) > $(FLAT_FAULT)/one_port_net_less.spef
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
	  "spef|nets without parasitics|FLAT_PARTITION_SPEF_SLOW=$(abspath $(FLAT_FAULT))/one_net_less.spef" \
	  "port_net|port nets of $(PARTITION) without parasitics|FLAT_PARTITION_SPEF_SLOW=$(abspath $(FLAT_FAULT))/one_port_net_less.spef" \
	  "link|does not link|FLAT_PARTITION_NETLIST=$(abspath $(FLAT_FAULT))/renamed.v" \
	  "file|missing file|FLAT_TOP_SPEF_SLOW=$(abspath $(FLAT_FAULT))/none.spef" \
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

# clock spread of the whole block in func mode, one session a corner, with the bounds on port registers, on every
# register and on clock net resistance; the values are provisional
CLOCK_SPREAD_DIR ?= $(BUILD)/clock_spread
# bounds of the plan (section Top clock tree)
CLOCK_SPREAD_PORT_PS ?= 58.8
CLOCK_SPREAD_CFG_PORT_PS ?= 117.6
CLOCK_SPREAD_BLOCK_PS ?= 58.8
CLOCK_SPREAD_CFG_MEAN_PS ?= 58.8
CLOCK_NET_MAX_OHM ?= 1500
clock_spread_bounds = CLOCK_SPREAD_PORT_PS=$(CLOCK_SPREAD_PORT_PS) CLOCK_SPREAD_CFG_PORT_PS=$(CLOCK_SPREAD_CFG_PORT_PS) \
  CLOCK_SPREAD_BLOCK_PS=$(CLOCK_SPREAD_BLOCK_PS) CLOCK_SPREAD_CFG_MEAN_PS=$(CLOCK_SPREAD_CFG_MEAN_PS) CLOCK_NET_MAX_OHM=$(CLOCK_NET_MAX_OHM)

.PHONY: clock-spread clock-spread-fault clock-spread-session

clock-spread:
	$(MAKE) --no-print-directory $(MACRO_LIBS)
	rm -rf $(CLOCK_SPREAD_DIR)/reports $(CLOCK_SPREAD_DIR)/logs
	mkdir -p $(CLOCK_SPREAD_DIR)/reports $(CLOCK_SPREAD_DIR)/logs
	@status=0; \
	inputs=$$(ls -l --time-style=+'%F %T' $(FLAT_INPUTS)) || exit 1; \
	for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,func,$$corner,$(CLOCK_SPREAD_DIR)/reports,$(CLOCK_SPREAD_DIR)/logs/$$corner.log,clock_spread.tcl,$(clock_spread_bounds)) \
	    || { status=1; grep -h "clock-spread: FAIL\|ERROR\|^Error" $(CLOCK_SPREAD_DIR)/logs/$$corner.log | head -20; }; \
	done; \
	if [ "$$inputs" != "$$(ls -l --time-style=+'%F %T' $(FLAT_INPUTS))" ]; then \
	  echo "clock-spread: FAIL, an input was written during the sessions"; status=1; fi; \
	{ echo "commit $$(git rev-parse --short HEAD), inputs:"; echo "$$inputs" | awk '{ print $$6, $$7, $$8 }'; \
	  echo "bounds: $(clock_spread_bounds)"; } > $(CLOCK_SPREAD_DIR)/inputs.txt; \
	{ printf 'corner\tregisters\tmean_ps\tfurthest_ps\tport_registers\tport_furthest_ps\tcfg_port_registers\tcfg_port_furthest_ps\tnet_driver_to_load_max_ohm\tnet_max_ff\tclock_nets\tresult\n'; \
	  for corner in $(FLAT_CORNERS); do \
	    cat $(CLOCK_SPREAD_DIR)/reports/$$corner.tsv 2> /dev/null || printf "$$corner\tno result\n"; \
	  done; } > $(CLOCK_SPREAD_DIR)/summary.tsv; \
	cat $(CLOCK_SPREAD_DIR)/inputs.txt; column -t -s "$$(printf '\t')" $(CLOCK_SPREAD_DIR)/summary.tsv; \
	if [ $$status -ne 0 ]; then echo "clock-spread: FAIL"; exit 1; fi; \
	echo "clock-spread: PASS"

# bad inputs: each must fail the func session at the slow corner with every message that it names, and with none that
# the unchanged inputs give
CLOCK_SPREAD_FAULT = $(CLOCK_SPREAD_DIR)/fault
CLOCK_SPREAD_FAULT_NET ?= clock_trunk_west_out
CLOCK_SPREAD_FAULT_PARTITION_NET ?= clknet_0_core_clk

# $(call spef_net_edit,NET,AWK) runs AWK on each line of NET's section, with its resistors in section RES
spef_net_edit = awk -v net='$(1)' '$$1 ~ /^\*[0-9]+$$/ && $$2 == net { id = $$1 } \
  $$1 == "*D_NET" { inside = ($$2 == id || $$2 == net); section = "" } \
  inside && /^\*(CONN|CAP|RES)$$/ { section = substr($$1, 2) } \
  $(2) \
  inside && /^\*END/ { inside = 0 } \
  { print }'

clock-spread-fault:
	$(MAKE) --no-print-directory $(MACRO_LIBS)
	rm -rf $(CLOCK_SPREAD_FAULT)
	mkdir -p $(CLOCK_SPREAD_FAULT)/held $(CLOCK_SPREAD_FAULT)/moved $(CLOCK_SPREAD_FAULT)/logs
	$(call spef_net_edit,$(CLOCK_SPREAD_FAULT_NET),inside && section == "RES" && NF == 4 { $$4 = $$4 * 60 }) \
	  $(FLAT_TOP_SPEF_SLOW) > $(CLOCK_SPREAD_FAULT)/trunk.spef
	$(call spef_net_edit,$(CLOCK_SPREAD_FAULT_NET),inside && section == "RES" && NF == 4 && !done { $$4 = $$4 "ohm"; done = 1 }) \
	  $(FLAT_TOP_SPEF_SLOW) > $(CLOCK_SPREAD_FAULT)/garbled.spef
	$(call spef_net_edit,$(CLOCK_SPREAD_FAULT_PARTITION_NET),inside { if ($$1 == "*END") inside = 0; next }) \
	  $(FLAT_PARTITION_SPEF_SLOW) > $(CLOCK_SPREAD_FAULT)/net_less.spef
	cp $(FLAT_SDC_DIR)/$(TOP).sdc $(FLAT_SDC_DIR)/$(TOP)_func.sdc $(CLOCK_SPREAD_FAULT)/held/
	sed -i 's/^create_clock -name core_clk .*/&\nset_case_analysis 0 [get_ports core_clk]/' $(CLOCK_SPREAD_FAULT)/held/$(TOP).sdc
	cp $(FLAT_SDC_DIR)/$(TOP).sdc $(FLAT_SDC_DIR)/$(TOP)_func.sdc $(CLOCK_SPREAD_FAULT)/moved/
	sed -i 's/^\(create_clock -name core_clk .*\)\[get_ports core_clk\]/\1[get_ports bins_valid]/' $(CLOCK_SPREAD_FAULT)/moved/$(TOP).sdc
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-spread-session \
	  CLOCK_SPREAD_LOG=$(CLOCK_SPREAD_FAULT)/logs/unchanged.log 2> /dev/null || true
	@grep -h "clock-spread: FAIL" $(CLOCK_SPREAD_FAULT)/logs/unchanged.log > $(CLOCK_SPREAD_FAULT)/unchanged.fail || true
	@echo "clock-spread-fault: the unchanged inputs give $$(wc -l < $(CLOCK_SPREAD_FAULT)/unchanged.fail) failures"
	@status=0; \
	for case in \
	  "trunk|the highest $(CLOCK_SPREAD_FAULT_NET) with;port registers .* from the block mean|FLAT_TOP_SPEF_SLOW=$(abspath $(CLOCK_SPREAD_FAULT))/trunk.spef" \
	  "port|port registers .* over the bound of 1 ps|CLOCK_SPREAD_PORT_PS=1" \
	  "cfg|cfg_clk port registers .* over the bound of 1 ps|CLOCK_SPREAD_CFG_PORT_PS=1" \
	  "block|a register .* over the bound of 1 ps|CLOCK_SPREAD_BLOCK_PS=1" \
	  "cfg_mean|cfg_clk mean .* over the bound of 0.01 ps|CLOCK_SPREAD_CFG_MEAN_PS=0.01" \
	  "net|clock nets over 1000 ohm|CLOCK_NET_MAX_OHM=1000" \
	  "file|missing file|FLAT_TOP_SPEF_SLOW=$(abspath $(CLOCK_SPREAD_FAULT))/none.spef" \
	  "garbled|do not read|FLAT_TOP_SPEF_SLOW=$(abspath $(CLOCK_SPREAD_FAULT))/garbled.spef" \
	  "net_less|clock net $(CLOCK_SPREAD_FAULT_PARTITION_NET) not in|FLAT_PARTITION_SPEF_SLOW=$(abspath $(CLOCK_SPREAD_FAULT))/net_less.spef" \
	  "held|no arrival of core_clk|FLAT_SDC_DIR=$(CLOCK_SPREAD_FAULT)/held" \
	  "registers|no registers of core_clk found|FLAT_SDC_DIR=$(CLOCK_SPREAD_FAULT)/moved"; do \
	  name=$${case%%|*}; rest=$${case#*|}; expected=$${rest%%|*}; setting=$${rest#*|}; \
	  log=$(CLOCK_SPREAD_FAULT)/logs/$$name.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-spread-session $$setting CLOCK_SPREAD_LOG=$$log 2> /dev/null; then \
	    echo "clock-spread-fault: $$name passed, which it must not"; status=1; continue; \
	  fi; \
	  missing=""; spaces=$$IFS; IFS=';'; set -- $$expected; IFS=$$spaces; \
	  for pattern in "$$@"; do \
	    found=$$(grep -h "clock-spread: FAIL .*\($$pattern\)" $$log | grep -v -x -F -f $(CLOCK_SPREAD_FAULT)/unchanged.fail) \
	      && echo "clock-spread-fault: $$name failed as required: $$(echo "$$found" | head -1)" \
	      || missing="$$missing '$$pattern'"; \
	  done; \
	  if [ -n "$$missing" ]; then echo "clock-spread-fault: $$name failed without a new$$missing"; tail -5 $$log; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock-spread-fault: FAIL"; exit 1; fi; \
	echo "clock-spread-fault: PASS"

# one session of the fault target, with the changed input or bound given on the command line
clock-spread-session:
	@$(call flat_session,func,slow,$(basename $(CLOCK_SPREAD_LOG)),$(CLOCK_SPREAD_LOG),clock_spread.tcl,$(clock_spread_bounds))

# clock arrivals of the top alone, with the partitions as their Liberty views, in the layout tool and in OpenROAD on
# the same files, and the difference on every clock pin and net
CLOCK_COMPARE_DIR ?= $(BUILD)/clock_compare
CLOCK_COMPARE_TIMERS := laypnr openroad

# $(call clock_compare_session,TIMER,COMMAND,CORNER[,SLOW SPEF])
define clock_compare_session
$(TOP_ORFS) run NUM_CORES=$(FLAT_THREADS) RUN_SCRIPT=$(CURDIR)/scripts/clock_compare.tcl OPENROAD_EXE=$(2) \
  LOG_DIR=$(abspath $(CLOCK_COMPARE_DIR))/logs RUN_LOG_NAME_STEM=$(1)_$(3) COMPARE_TIMER=$(1) COMPARE_CORNER=$(3) \
  COMPARE_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) COMPARE_SPEF_SLOW=$(abspath $(or $(4),$(FLAT_TOP_SPEF_SLOW))) \
  COMPARE_SPEF_FAST=$(abspath $(FLAT_TOP_SPEF_FAST)) COMPARE_SDC=$(abspath $(FLAT_SDC_DIR))/$(TOP)_func.sdc \
  COMPARE_MACRO_LEFS='$(FLAT_MACRO_LEFS)' COMPARE_OUT=$(abspath $(CLOCK_COMPARE_DIR))/$(1)_$(3).tsv > /dev/null
endef

.PHONY: clock-compare
clock-compare:
	$(MAKE) --no-print-directory $(MACRO_LIBS)
	rm -rf $(CLOCK_COMPARE_DIR)
	mkdir -p $(CLOCK_COMPARE_DIR)/logs
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(call clock_compare_session,laypnr,$(PNR_EXE),$$corner) || status=1; \
	  $(call clock_compare_session,openroad,$(shell command -v $(OPENROAD)),$$corner) || status=1; \
	  grep -h "clock-compare: FAIL\|ERROR\|^Error" $(CLOCK_COMPARE_DIR)/logs/*_$$corner.log | head -20; \
	  $(PYTHON) scripts/clock_compare.py $(addprefix $(CLOCK_COMPARE_DIR)/,$(addsuffix _$$corner.tsv,$(CLOCK_COMPARE_TIMERS))) \
	    $(CLOCK_COMPARE_DIR)/$$corner > $(CLOCK_COMPARE_DIR)/$$corner.txt || status=1; \
	  cat $(CLOCK_COMPARE_DIR)/$$corner.txt; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock-compare: FAIL"; exit 1; fi

# clock arrivals of the top alone in the layout tool on the flow's extraction and on sign-off's, at the slow
# corner; the plan bounds the difference at a register at 5 ps
CLOCK_EXTRACTION_DIR ?= $(BUILD)/clock_extraction
CLOCK_EXTRACTION_FLOW_SPEF ?= $(TOP_RESULTS)/6_final.spef
CLOCK_EXTRACTION_SIGNOFF_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/SS.spef

.PHONY: clock-extraction-compare
clock-extraction-compare: CLOCK_COMPARE_DIR = $(CLOCK_EXTRACTION_DIR)
clock-extraction-compare:
	$(MAKE) --no-print-directory $(MACRO_LIBS)
	rm -rf $(CLOCK_EXTRACTION_DIR)
	mkdir -p $(CLOCK_EXTRACTION_DIR)/logs
	@status=0; \
	$(call clock_compare_session,flow,$(PNR_EXE),slow,$(CLOCK_EXTRACTION_FLOW_SPEF)) || status=1; \
	$(call clock_compare_session,signoff,$(PNR_EXE),slow,$(CLOCK_EXTRACTION_SIGNOFF_SPEF)) || status=1; \
	grep -h "clock-compare: FAIL\|ERROR\|^Error" $(CLOCK_EXTRACTION_DIR)/logs/*_slow.log | head -20; \
	$(PYTHON) scripts/clock_compare.py $(CLOCK_EXTRACTION_DIR)/flow_slow.tsv $(CLOCK_EXTRACTION_DIR)/signoff_slow.tsv \
	  $(CLOCK_EXTRACTION_DIR)/slow > $(CLOCK_EXTRACTION_DIR)/slow.txt || status=1; \
	cat $(CLOCK_EXTRACTION_DIR)/slow.txt; \
	if [ $$status -ne 0 ]; then echo "clock-extraction-compare: FAIL"; exit 1; fi

.DEFAULT_GOAL := $(flat_default_goal)
