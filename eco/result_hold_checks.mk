# project checks of release 1.4 on the changed top with the spare partition; the changed top's final files, its
# sign-off run and the change list are variables, so that the checks can be run on another top of the same kind
ECO2_CHANGES ?= eco/result_hold_changes.tsv
ECO2_CHECK_RESULTS ?= $(ECO2_BUILD)/results/asap7/$(SPARE_TOP)/base
ECO2_CHECK_SIGNOFF ?= $(BUILD)/signoff_eco2/$(TOP)
ECO2_CHECK_DIR ?= $(BUILD)/checks_eco2
# the folders of the checks' own runs end in this tag
ECO2_CHECK_TAG ?= eco2
# no chain is stitched again, so the changed top keeps release 1.3's stitch report
ECO2_CHECK_STITCH ?= $(SPARE_TOP_STITCH)
ECO2_CHECK_CONFIG ?= signoff/$(TOP)_eco2.toml
ECO2_XCHECK_BENCH ?= $(ECO2_SRC)/tests/xcheck/dogwood_xcheck_tb.sv
ECO2_PORT_GROUP_BOUND_PS ?= 5

ECO2_CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO2_XCHECK_RTL = $(sort $(ECO2_RTL) $(addprefix $(ECO2_SRC)/,$(PARTITION_RTL))) \
  $(addprefix $(ECO2_SRC)/,rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv)

# sign-off runs of both levels side by side, as the checks that read them expect
ECO2_SIGNOFF_LINKS = $(ECO2_CHECK_DIR)/signoff
ECO2_PARTITION_SIGNOFF ?= $(SPARE_SIGNOFF_OUT)/$(PARTITION)
define eco2_signoff_links
@mkdir -p $(ECO2_SIGNOFF_LINKS)
@ln -sfn $(abspath $(ECO2_PARTITION_SIGNOFF)) $(ECO2_SIGNOFF_LINKS)/$(PARTITION)
@ln -sfn $(abspath $(ECO2_CHECK_SIGNOFF)) $(ECO2_SIGNOFF_LINKS)/$(TOP)
endef

# the changed top holds release 1.3's spare cells, no more and no fewer
eco2_identity = count=$$(awk '/^COMPONENTS /, /^END COMPONENTS/ { if ($$1 == "-" && $$2 ~ /^spare_[0-9]+_[a-z0-9]+$$/) n++ } \
  END { print n + 0 }' $(SPARE_TOP_RESULTS)/6_final.def) && \
  $(PYTHON) scripts/partition_identity.py $(1) --module $(TOP) --expect-spares $$count

ECO2_SPARE_LISTS = $(ECO2_CHECK_DIR)/spare_lists
ECO2_DONT_TOUCH = $(ECO2_CHECK_DIR)/dont_touch/dont_touch.tsv
ECO2_SPARE_CHECK_FILES = SPARE_CHECK_DEF=$(ECO2_CHECK_RESULTS)/6_final.def SPARE_CHECK_SYNTH=$(SPARE_TOP_NETLIST) \
  SPARE_CHECK_CONFIG=$(SPARE_TOP_CONFIG) SPARE_CHECK_CHAINS=$(ECO2_CHECK_STITCH) SPARE_CHECK_LEFS='$(SPARE_TOP_CHECK_LEFS)' \
  SPARE_CHECK_CHANGES=$(ECO2_CHANGES) SPARE_CHECK_DONT_TOUCH=$(ECO2_DONT_TOUCH)

.PHONY: project-checks-eco2 eco2-xcheck eco2-xcheck-fault eco2-top-check eco2-pins eco2-regions eco2-identity eco2-identity-fault \
  eco2-scan-shift eco2-scan-shift-fault eco2-flat-timing eco2-clock-spread eco2-port-groups eco2-port-groups-fault \
  eco2-bist-final eco2-ir-maps eco2-spares eco2-spares-fault eco2-handoff eco2-handoff-fault

project-checks-eco2:
	$(call signoff_step,eco2-xcheck,$(ECO2_CHECKS_MAKE) eco2-xcheck)
	$(call signoff_step,eco2-xcheck-fault,$(ECO2_CHECKS_MAKE) eco2-xcheck-fault)
	$(call signoff_step,eco2-identity,$(ECO2_CHECKS_MAKE) eco2-identity)
	$(call signoff_step,eco2-identity-fault,$(ECO2_CHECKS_MAKE) eco2-identity-fault)
	$(call signoff_step,eco2-top-check,$(ECO2_CHECKS_MAKE) eco2-top-check)
	$(call signoff_step,eco2-pins,$(ECO2_CHECKS_MAKE) eco2-pins)
	$(call signoff_step,eco2-regions,$(ECO2_CHECKS_MAKE) eco2-regions)
	$(call signoff_step,eco2-scan-shift,$(ECO2_CHECKS_MAKE) eco2-scan-shift)
	$(call signoff_step,eco2-scan-shift-fault,$(ECO2_CHECKS_MAKE) eco2-scan-shift-fault)
	$(call signoff_step,eco2-flat-timing,$(ECO2_CHECKS_MAKE) eco2-flat-timing)
	$(call signoff_step,eco2-clock-spread,$(ECO2_CHECKS_MAKE) eco2-clock-spread)
	$(call signoff_step,eco2-port-groups,$(ECO2_CHECKS_MAKE) eco2-port-groups)
	$(call signoff_step,eco2-port-groups-fault,$(ECO2_CHECKS_MAKE) eco2-port-groups-fault)
	$(call signoff_step,eco2-bist-final,$(ECO2_CHECKS_MAKE) eco2-bist-final)
	$(call signoff_step,eco2-ir-maps,$(ECO2_CHECKS_MAKE) eco2-ir-maps)
	$(call signoff_step,eco2-spares,$(ECO2_CHECKS_MAKE) eco2-spares)
	$(call signoff_step,eco2-spares-fault,$(ECO2_CHECKS_MAKE) eco2-spares-fault)
	$(call signoff_step,eco2-handoff,$(ECO2_CHECKS_MAKE) eco2-handoff)
	$(call signoff_step,eco2-handoff-fault,$(ECO2_CHECKS_MAKE) eco2-handoff-fault)

# four-state check of release 1.4's sources, with hold among the control outputs
eco2-xcheck:
	@sed -n '/assign controls =/,/;/p' $(ECO2_XCHECK_BENCH) | grep -q "error_power_hold" \
	  || { echo "eco2-xcheck: FAIL the control outputs of $(ECO2_XCHECK_BENCH) leave out the hold register"; exit 1; }
	$(ECO2_CHECKS_MAKE) xcheck XCHECK_BUILD=$(BUILD)/xcheck_$(ECO2_CHECK_TAG) XCHECK_RTL='$(ECO2_XCHECK_RTL)' XCHECK_BENCH=$(ECO2_XCHECK_BENCH)

# the hold register without its reset must fail
ECO2_XCHECK_FAULT = $(BUILD)/xcheck_$(ECO2_CHECK_TAG)/fault

eco2-xcheck-fault: XCHECK_BENCH = $(ECO2_XCHECK_BENCH)
eco2-xcheck-fault:
	@rm -rf $(ECO2_XCHECK_FAULT) && mkdir -p $(ECO2_XCHECK_FAULT)
	@for file in $(ECO2_XCHECK_RTL); do mkdir -p $(ECO2_XCHECK_FAULT)/$$(dirname $$file) && cp $$file $(ECO2_XCHECK_FAULT)/$$file || exit 1; done
	@grep -q "error_power_hold <= 1'b0;" $(ECO2_XCHECK_FAULT)/$(ECO2_SRC)/rtl/top_registers.sv \
	  || { echo "eco2-xcheck-fault: no reset of error_power_hold in top_registers.sv"; exit 1; }
	@sed -i "/error_power_hold <= 1'b0;/d" $(ECO2_XCHECK_FAULT)/$(ECO2_SRC)/rtl/top_registers.sv
	@if ( $(call xcheck_run,$(ECO2_XCHECK_FAULT)/run,$(addprefix $(ECO2_XCHECK_FAULT)/,$(ECO2_XCHECK_RTL))) ); then \
	  echo "eco2-xcheck-fault: the check passed a hold register without its reset"; exit 1; \
	else grep "^xcheck:" $(ECO2_XCHECK_FAULT)/run/xcheck.log; fi

# which partition and which top the checks read: the sign-off configuration names the spare partition's
# abstract, layout and sign-off report, and the changed top carries release 1.3's spare cells
eco2-identity:
	$(call partition_identity,$(SPARE_VIEWS)/6_final.v,--config $(ECO2_CHECK_CONFIG) \
	  --lef $(SPARE_VIEWS)/$(PARTITION).lef --gds $(SPARE_PARTITION_GDS) --report $(SPARE_PARTITION_SIGNOFF)/report.json)
	$(call eco2_identity,$(ECO2_CHECK_RESULTS)/6_final.v $(ECO2_CHECK_RESULTS)/6_final.def $(ECO2_CHECK_SIGNOFF)/layout/final.v)

# release 1.2's top, which has no spares, and release 1.0's partition views given to the identity step must each
# stop it
ECO2_IDENTITY_FAULT = $(ECO2_CHECK_DIR)/identity_fault

eco2-identity-fault:
	@rm -rf $(ECO2_IDENTITY_FAULT) && mkdir -p $(ECO2_IDENTITY_FAULT)
	@for case in "top|ECO2_CHECK_RESULTS=$(COMPACT_RESULTS)|holds 0 spare cells, expected" \
	    "partition|SPARE_VIEWS=$(PARTITION_RESULTS) SPARE_PARTITION_GDS=$(PARTITION_RESULTS)/6_final.gds|holds no spare cells"; do \
	  name=$${case%%|*}; rest=$${case#*|}; setting=$${rest%%|*}; expected=$${rest#*|}; \
	  if $(ECO2_CHECKS_MAKE) eco2-identity $$setting > $(ECO2_IDENTITY_FAULT)/$$name.log 2>&1; then \
	    echo "eco2-identity-fault: $$name passed, which it must not"; exit 1; \
	  elif found=$$(grep -m 1 "^partition-identity: FAIL .*$$expected" $(ECO2_IDENTITY_FAULT)/$$name.log); then \
	    echo "eco2-identity-fault: $$name failed as required: $$found"; \
	  else echo "eco2-identity-fault: $$name failed without '$$expected'"; tail -5 $(ECO2_IDENTITY_FAULT)/$$name.log; exit 1; fi; \
	done

# floorplan and scan targets of the final changed top on the spare partition's abstract
eco2-top-check:
	$(call eco2_identity,$(ECO2_CHECK_RESULTS)/6_final.def)
	$(FLOORPLAN_CHECK) --level top --def $(ECO2_CHECK_RESULTS)/6_final.def --lef $(SPARE_VIEWS)/$(PARTITION).lef \
	  --config $(SPARE_TOP_CONFIG)

# pins where release 1.2's table puts them
eco2-pins:
	$(ECO2_CHECKS_MAKE) spares-top-pins SPARE_TOP_PINS_DEF=$(ECO2_CHECK_RESULTS)/6_final.def

# every cell added after release 1.3's floorplan in its region's group
eco2-regions:
	$(PYTHON) eco/check_regions.py --start $(SPARE_TOP_RESULTS)/2_floorplan.def --final $(ECO2_CHECK_RESULTS)/6_final.def \
	  $(COMPACT_REGION_ARGS)

# scan shift through every chain of both levels; each spare flop that the change list uses must stay on the
# chain that release 1.3's stitch report gives
ECO2_SCAN_BUILD ?= $(BUILD)/scan_$(ECO2_CHECK_TAG)

# $(call eco2_chain_flops,CHAINS): the used spare flops and their places in the traced chains
define eco2_chain_flops
flops=$$(awk -F'\t' '$$1 ~ /^spare_[0-9]+_sdfh$$/ { print $$1 }' $(ECO2_CHANGES) | sort -u); \
  test -n "$$flops" || { echo "eco2-scan-shift: FAIL the change list uses no spare flop"; exit 1; }; \
  for flop in $$flops; do \
    awk -v flop=$$flop '$$1 == "chain" { for (i = 4; i <= NF; i++) if ($$i == flop) { print "eco2-scan-shift: " flop \
      " is flop " i - 3 " of " $$3 " on the top'\''s chain " $$2; found = 1 } } END { exit !found }' $(1) \
      || { echo "eco2-scan-shift: FAIL the used spare flop $$flop is on no traced chain of $(1)"; exit 1; }; \
  done
endef

eco2-scan-shift:
	@if test -e $(ECO2_CHECK_RESULTS)/scan_chains.txt; then cmp $(ECO2_CHECK_RESULTS)/scan_chains.txt $(ECO2_CHECK_STITCH) \
	  && echo "eco2-scan-shift: $(ECO2_CHECK_RESULTS)/scan_chains.txt is the same as $(ECO2_CHECK_STITCH)"; fi
	$(call partition_identity,$(SPARE_PARTITION_NETLIST),--stitch $(SPARE_PARTITION_STITCH))
	$(call eco2_identity,$(ECO2_CHECK_RESULTS)/6_final.v --stitch $(ECO2_CHECK_STITCH))
	$(ECO2_CHECKS_MAKE) scan-shift SCAN_BUILD=$(ECO2_SCAN_BUILD) SCAN_PARTITION_NETLIST=$(SPARE_PARTITION_NETLIST) \
	  SCAN_PARTITION_STITCH='$(PARTITION)=$(SPARE_PARTITION_STITCH)' SCAN_TOP_NETLIST=$(ECO2_CHECK_RESULTS)/6_final.v \
	  SCAN_TOP_STITCH='$(PARTITION)=$(SPARE_PARTITION_STITCH) $(TOP)=$(ECO2_CHECK_STITCH)'
	@$(call eco2_chain_flops,$(ECO2_SCAN_BUILD)/top/chains.txt)

# a copy of the traced chains without the used flop must fail
eco2-scan-shift-fault:
	@mkdir -p $(ECO2_SCAN_BUILD)/fault
	@flop=$$(awk -F'\t' '$$1 ~ /^spare_[0-9]+_sdfh$$/ { print $$1; exit }' $(ECO2_CHANGES)); \
	  test -n "$$flop" || { echo "eco2-scan-shift-fault: the change list uses no spare flop"; exit 1; }; \
	  awk -v flop=$$flop '{ line = ""; for (i = 1; i <= NF; i++) if ($$i != flop) line = line (line == "" ? "" : " ") $$i; print line }' \
	    $(ECO2_SCAN_BUILD)/top/chains.txt > $(ECO2_SCAN_BUILD)/fault/chains.txt
	@if ( $(call eco2_chain_flops,$(ECO2_SCAN_BUILD)/fault/chains.txt) ) > $(ECO2_SCAN_BUILD)/fault/log 2>&1; then \
	  echo "eco2-scan-shift-fault: the check passed chains without the used spare flop"; exit 1; \
	else grep "FAIL" $(ECO2_SCAN_BUILD)/fault/log; fi

# flat timing and the clock spread on the netlists and parasitics of the two sign-off runs
eco2-flat-timing:
	$(eco2_signoff_links)
	$(ECO2_CHECKS_MAKE) spares-top-flat-timing SPARE_SIGNOFF_OUT=$(ECO2_SIGNOFF_LINKS) SPARE_FLAT_DIR=$(BUILD)/flat_$(ECO2_CHECK_TAG)

eco2-clock-spread:
	$(eco2_signoff_links)
	$(ECO2_CHECKS_MAKE) spares-top-clock-spread SPARE_SIGNOFF_OUT=$(ECO2_SIGNOFF_LINKS) \
	  SPARE_CLOCK_SPREAD_DIR=$(BUILD)/clock_spread_$(ECO2_CHECK_TAG)

# worst slack of the loop, the time_error ports and every port group against release 1.3, within the bound; the
# monitor's registers and all registers are listed but not bound, because the change gates the monitor's load
ECO2_PORT_GROUPS = $(BUILD)/port_groups_$(ECO2_CHECK_TAG)
ECO2_PORT_GROUPS_REFERENCE ?= $(SPARE_SIGNOFF_OUT)/$(TOP)
ECO2_PORT_GROUPS_LABEL ?= release 1.3

# $(call eco2_port_groups,CHANGED RUN,OUT): the loop and time_error ports by the script, every group by the table
define eco2_port_groups
status=0; \
$(PYTHON) scripts/port_groups.py --reference $(ECO2_PORT_GROUPS_REFERENCE) --changed $(1) \
  --bound-ps $(ECO2_PORT_GROUP_BOUND_PS) --out $(2)/loop.tsv || status=1; \
$(PYTHON) scripts/port_groups.py --reference $(ECO2_PORT_GROUPS_REFERENCE) --changed $(1) \
  --bound-ps $(ECO2_PORT_GROUP_BOUND_PS) --all-groups --out $(2)/groups.tsv || status=1; \
awk -F'\t' -v bound=$(ECO2_PORT_GROUP_BOUND_PS) 'NR == 1 { next } \
  NF != 8 || $$6 !~ /^[-+][0-9.]+$$/ { print "port-groups: FAIL row " NR " does not parse: " $$0; failed = 1; next } \
  $$1 == "error power monitor" || $$1 == "all registers" { next } \
  { rows++ } $$6 < -bound { print "port-groups: FAIL " $$1 " " $$2 " at " $$3 ": " (-$$6) " ps below $(ECO2_PORT_GROUPS_LABEL), bound " bound " ps"; failed = 1 } \
  END { if (rows < 14) { print "port-groups: FAIL " rows + 0 " bound rows, 14 expected"; failed = 1 } \
    if (!failed) print "port-groups: PASS, " rows " rows of port groups and the loop within " bound " ps of $(ECO2_PORT_GROUPS_LABEL)"; exit failed }' \
  $(2)/groups.tsv || status=1; \
test $$status -eq 0
endef

eco2-port-groups:
	@rm -rf $(ECO2_PORT_GROUPS) && mkdir -p $(ECO2_PORT_GROUPS)
	@$(call eco2_port_groups,$(ECO2_CHECK_SIGNOFF),$(ECO2_PORT_GROUPS))

# copies of the changed run's slow table, one with the loop's worst setup and one with the worst setup of the
# symbols ports 1 ps beyond the bound, must each fail
eco2-port-groups-fault:
	@rm -rf $(ECO2_PORT_GROUPS)/fault && mkdir -p $(ECO2_PORT_GROUPS)/fault
	@for case in "loop|setup|u_dfe[.]u_loop[.]|loop setup" "symbols|output setup|symbols_|symbols ports setup"; do \
	  name=$${case%%|*}; rest=$${case#*|}; check=$${rest%%|*}; rest=$${rest#*|}; pattern=$${rest%%|*}; expected=$${rest#*|}; \
	  run=$(ECO2_PORT_GROUPS)/fault/$$name; mkdir -p $$run/timing/func/SS $$run/out; \
	  ln -s $(abspath $(ECO2_CHECK_SIGNOFF))/timing/func/FF $$run/timing/func/FF; \
	  awk -F'\t' -v OFS='\t' -v check="$$check" -v pattern="^$$pattern" -v bound=$(ECO2_PORT_GROUP_BOUND_PS) \
	    '$$1 == "slack" && $$2 == "max" && $$3 == check && $$6 ~ pattern { $$5 = $$5 - (bound + 1) / 1000 } 1' \
	    $(ECO2_CHECK_SIGNOFF)/timing/func/SS/sta.tsv > $$run/timing/func/SS/sta.tsv; \
	  if ( $(call eco2_port_groups,$$run,$$run/out) ) > $$run/log 2>&1; then \
	    echo "eco2-port-groups-fault: $$name passed, which it must not"; exit 1; \
	  elif found=$$(grep -m 1 "port-groups: FAIL $$expected" $$run/log); then \
	    echo "eco2-port-groups-fault: $$name failed as required: $$found"; \
	  else echo "eco2-port-groups-fault: $$name failed without '$$expected'"; tail -5 $$run/log; exit 1; fi; \
	done

# memory test on the final netlists of the two sign-off runs
eco2-bist-final:
	$(eco2_signoff_links)
	$(call partition_identity,$(ECO2_SIGNOFF_LINKS)/$(PARTITION)/layout/final.v)
	$(call eco2_identity,$(ECO2_SIGNOFF_LINKS)/$(TOP)/layout/final.v)
	$(ECO2_CHECKS_MAKE) bist-final BIST_BUILD=$(BUILD)/bist_final_$(ECO2_CHECK_TAG) BIST_TOP_NETLIST=$(ECO2_SIGNOFF_LINKS)/$(TOP)/layout/final.v \
	  BIST_PARTITION_NETLIST=$(ECO2_SIGNOFF_LINKS)/$(PARTITION)/layout/final.v

# IR maps at 1.25 times peak power from the two sign-off runs
eco2-ir-maps:
	$(eco2_signoff_links)
	$(call partition_identity,$(ECO2_SIGNOFF_LINKS)/$(PARTITION)/layout/final.def)
	$(call eco2_identity,$(ECO2_SIGNOFF_LINKS)/$(TOP)/layout/final.def)
	$(ECO2_CHECKS_MAKE) ir-maps IR_MAPS_PARTITION=$(ECO2_SIGNOFF_LINKS)/$(PARTITION) IR_MAPS_TOP=$(ECO2_SIGNOFF_LINKS)/$(TOP) \
	  IR_MAPS_OUT=$(BUILD)/ir_maps_$(ECO2_CHECK_TAG)

# spare check of the changed top with the used spares named from the change list, and the spare lists of both
# levels for the hand-off, the top's with the used ones marked
eco2-spares:
	$(call partition_identity,$(SPARE_VIEWS)/6_final.v)
	@mkdir -p $(ECO2_SPARE_LISTS) && rm -f $(ECO2_SPARE_LISTS)/$(PARTITION).tsv $(ECO2_SPARE_LISTS)/$(TOP).tsv
	$(ECO2_CHECKS_MAKE) spare-check $(SPARE_PARTITION_CHECK_FILES) SPARE_CHECK_LIST=$(ECO2_SPARE_LISTS)/$(PARTITION).tsv
	$(ECO2_CHECKS_MAKE) spare-dont-touch $(ECO2_SPARE_CHECK_FILES)
	$(ECO2_CHECKS_MAKE) spare-check-changed $(ECO2_SPARE_CHECK_FILES) SPARE_CHECK_LIST=$(ECO2_SPARE_LISTS)/$(TOP).tsv

# release 1.3's fault run on the changed top's unused spares, and the changed top's own
eco2-spares-fault:
	@test -s $(ECO2_DONT_TOUCH) || { echo "eco2-spares-fault: no dont_touch table $(ECO2_DONT_TOUCH), which eco2-spares writes"; exit 1; }
	$(ECO2_CHECKS_MAKE) spare-check-changed-fault $(ECO2_SPARE_CHECK_FILES) SPARE_CHECK_FAULT_DIR=$(ECO2_CHECK_DIR)/spare_check_fault

# hand-off views of both levels in a folder of their own, with the spare lists that eco2-spares wrote; the
# top's list must mark exactly the spares that the change list uses
ECO2_HANDOFF_DIR ?= $(BUILD)/handoff_$(ECO2_CHECK_TAG)
ECO2_HANDOFF_PARTITION_SOURCE ?= $(SPARE_PARTITION_RESULTS)
ECO2_HANDOFF_SPARES ?= --spare-lists --spare-changes $(TOP)=$(ECO2_CHANGES)

eco2-handoff:
	@for list in $(ECO2_SPARE_LISTS)/$(PARTITION).tsv $(ECO2_SPARE_LISTS)/$(TOP).tsv; do \
	  test -s $$list || { echo "eco2-handoff: no spare list $$list, which eco2-spares writes"; exit 1; }; done
	$(eco2_signoff_links)
	$(call partition_identity,$(SPARE_PARTITION_NETLIST) $(ECO2_SIGNOFF_LINKS)/$(PARTITION)/layout/final.v,--config $(ECO2_CHECK_CONFIG) \
	  --lef $(SPARE_VIEWS)/$(PARTITION).lef --gds $(SPARE_PARTITION_GDS) --report $(SPARE_PARTITION_SIGNOFF)/report.json)
	$(call eco2_identity,$(ECO2_CHECK_RESULTS)/6_final.v $(ECO2_SIGNOFF_LINKS)/$(TOP)/layout/final.v)
	$(ECO2_CHECKS_MAKE) handoff HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_SIGNOFF=$(ECO2_SIGNOFF_LINKS) \
	  HANDOFF_PARTITION_SOURCE=$(ECO2_HANDOFF_PARTITION_SOURCE) HANDOFF_TOP_SOURCE=$(ECO2_CHECK_RESULTS) \
	  HANDOFF_TOP_CONFIG=$(ECO2_CHECK_CONFIG) $(SPARE_TOP_SESSION) \
	  HANDOFF_SPARE_LISTS='$(PARTITION)=$(ECO2_SPARE_LISTS)/$(PARTITION).tsv $(TOP)=$(ECO2_SPARE_LISTS)/$(TOP).tsv'
	$(HANDOFF_CHECK) $(ECO2_HANDOFF_SPARES) $(ECO2_HANDOFF_DIR)

# copies of the hand-off's spare list of the top, one with a used spare marked unused and one with an unused
# spare marked used, must each fail
ECO2_HANDOFF_FAULT = $(ECO2_HANDOFF_DIR)/work/fault_spares

eco2-handoff-fault:
	$(HANDOFF_CHECK) $(ECO2_HANDOFF_SPARES) $(ECO2_HANDOFF_DIR) > /dev/null
	@rm -rf $(ECO2_HANDOFF_FAULT) && mkdir -p $(ECO2_HANDOFF_FAULT)
	@for case in "unmarked|yes|no|used in the change list but not marked" "marked|no|yes|marked used but not in the change list"; do \
	  name=$${case%%|*}; rest=$${case#*|}; before=$${rest%%|*}; rest=$${rest#*|}; after=$${rest%%|*}; expected=$${rest#*|}; \
	  copy=$(ECO2_HANDOFF_FAULT)/$$name; mkdir -p $$copy; \
	  for item in gds lef lib netlist spef sdc manifest.tsv; do ln -s $(abspath $(ECO2_HANDOFF_DIR))/$$item $$copy/$$item; done; \
	  mkdir -p $$copy/spares && cp $(ECO2_HANDOFF_DIR)/spares/$(PARTITION).tsv $$copy/spares/; \
	  awk -F'\t' -v OFS='\t' -v before=$$before -v after=$$after \
	    '!done && $$NF == before && $$1 ~ /^spare_/ { $$NF = after; done = 1 } 1' \
	    $(ECO2_HANDOFF_DIR)/spares/$(TOP).tsv > $$copy/spares/$(TOP).tsv; \
	  ! cmp -s $(ECO2_HANDOFF_DIR)/spares/$(TOP).tsv $$copy/spares/$(TOP).tsv \
	    || { echo "eco2-handoff-fault: $$name changed nothing"; exit 1; }; \
	  if $(HANDOFF_CHECK) $(ECO2_HANDOFF_SPARES) $$copy > $$copy.log 2>&1; then \
	    echo "eco2-handoff-fault: $$name passed, which it must not"; exit 1; \
	  elif found=$$(grep -m 1 "FAIL .*$$expected" $$copy.log); then \
	    echo "eco2-handoff-fault: $$name failed as required: $$found"; \
	  else echo "eco2-handoff-fault: $$name failed without '$$expected'"; tail -5 $$copy.log; exit 1; fi; \
	done
