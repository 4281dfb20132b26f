# whole sign-off of both levels from the sources: partition to GDS and views, top to GDS, the
# sign-off command on each level, then the project's own checks
# every check runs even when an earlier one misses, and the target fails at the end if any missed

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STATUS := $(SIGNOFF_OUT)/status
# e.g. SIGNOFF_ARGS='--release --record' for a release run that renews the recorded figures
SIGNOFF_ARGS ?=

# $(call signoff_step,NAME,COMMAND): the command's verdict in the status folder, its output in NAME.log
define signoff_step
@mkdir -p $(SIGNOFF_STATUS)
@if ( $(2) ) > $(SIGNOFF_STATUS)/$(1).log 2>&1; then echo "PASS $(1)"; else echo "FAIL $(1)"; fi \
  | tee $(SIGNOFF_STATUS)/$(1).txt
endef

.PHONY: signoff signoff-partition signoff-top signoff-checks

signoff: signoff-partition signoff-top signoff-checks signoff-eco signoff-compact signoff-spares signoff-eco2 signoff-eco3
	@cat $(SIGNOFF_STATUS)/*.txt
	@! grep -q "^FAIL" $(SIGNOFF_STATUS)/*.txt

signoff-partition:
	@rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory partition
	$(call signoff_step,signoff-$(PARTITION),signoff run signoff/$(PARTITION).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(PARTITION))

# the top's level check reads the partition's run above
signoff-top: signoff-partition
	$(MAKE) --no-print-directory top
	$(call signoff_step,signoff-$(TOP),signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(TOP))

# project-checks runs them alone on what the build folder holds; flat timing, the clock spread and
# the memory test read the netlists and parasitics of the two sign-off runs above
signoff-checks: signoff-top
	$(MAKE) --no-print-directory project-checks

.PHONY: project-checks
project-checks:
	$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck)
	$(call signoff_step,partition-equiv,$(MAKE) --no-print-directory partition-equiv)
	$(call signoff_step,top-check,$(MAKE) --no-print-directory top-check)
	$(call signoff_step,partition-floorplan,$(FLOORPLAN_CHECK) --level partition --def $(PARTITION_RESULTS)/3_place.def --config flow/$(PARTITION)/config.mk)
	$(call signoff_step,scan-shift,$(MAKE) --no-print-directory scan-shift)
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF=$(SIGNOFF_OUT))
	$(call signoff_step,clock-spread,$(MAKE) --no-print-directory clock-spread FLAT_SIGNOFF=$(SIGNOFF_OUT))
	$(call signoff_step,bist-final,$(MAKE) --no-print-directory bist-final \
	  BIST_TOP_NETLIST=$(SIGNOFF_OUT)/$(TOP)/layout/final.v BIST_PARTITION_NETLIST=$(SIGNOFF_OUT)/$(PARTITION)/layout/final.v)
	$(call signoff_step,ir-maps,$(MAKE) --no-print-directory ir-maps)
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)

# the supply points of the top's sign-off configurations are written from the bump array
.PHONY: supply-points-check
supply-points-check:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/bump_sources.py --out $(BUILD)/supply.toml $(SUPPLY_POINTS_ARGS)
	cmp $(BUILD)/supply.toml signoff/$(TOP).supply.toml
	$(PYTHON) scripts/bump_sources.py --die-width 370 --columns 8 --out $(BUILD)/supply_compact.toml
	cmp $(BUILD)/supply_compact.toml signoff/$(TOP)_compact.supply.toml

# release 1.1: the ECO's sign-off after release 1.0's, with the partition's run beside it for the level check, then
# every project check on the changed top with the unchanged partitions
ECO_SIGNOFF_OUT := $(BUILD)/signoff_eco1
ECO_PORT_GROUP_BOUND_PS ?= 10
ECO_XCHECK_RTL = $(sort $(ECO_RTL) $(addprefix $(ECO_SRC)/,$(PARTITION_RTL))) \
  $(addprefix $(ECO_SRC)/,rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv)

.PHONY: signoff-eco project-checks-eco port-groups port-groups-fault

signoff-eco: signoff-checks
	$(MAKE) --no-print-directory eco-final
	@mkdir -p $(ECO_SIGNOFF_OUT) && ln -sfn $(abspath $(SIGNOFF_OUT))/$(PARTITION) $(ECO_SIGNOFF_OUT)/$(PARTITION)
	$(call signoff_step,signoff-$(TOP)_eco1,signoff run signoff/$(TOP)_eco1.toml $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)/$(TOP))
	$(MAKE) --no-print-directory project-checks-eco

project-checks-eco:
	$(call signoff_step,eco1-frozen-list,$(MAKE) --no-print-directory eco-frozen-list)
	$(call signoff_step,eco1-regions,$(MAKE) --no-print-directory eco-regions)
	$(call signoff_step,eco1-xcheck,$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(BUILD)/xcheck_eco1 \
	  XCHECK_RTL='$(ECO_XCHECK_RTL)' XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/dogwood_xcheck_tb.sv)
	$(call signoff_step,eco1-top-check,$(FLOORPLAN_CHECK) --level top --def $(ECO_RESULTS)/6_final.def \
	  --lef $(TOP_VIEWS)/$(PARTITION).lef --config flow/$(TOP)/config.mk)
	$(call signoff_step,eco1-scan-shift,$(MAKE) --no-print-directory scan-shift SCAN_BUILD=$(BUILD)/scan_eco1 \
	  SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_TOP_STITCH='$(SCAN_PARTITION_STITCH) $(TOP)=$(ECO_REPORTS)/scan_chains.txt')
	$(call signoff_step,eco1-flat-timing,$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF=$(ECO_SIGNOFF_OUT) \
	  FLAT_DIR=$(BUILD)/flat_eco1)
	$(call signoff_step,eco1-clock-spread,$(MAKE) --no-print-directory clock-spread FLAT_SIGNOFF=$(ECO_SIGNOFF_OUT) \
	  CLOCK_SPREAD_DIR=$(BUILD)/clock_spread_eco1)
	$(call signoff_step,eco1-port-groups,$(MAKE) --no-print-directory port-groups)
	$(call signoff_step,eco1-bist-final,$(MAKE) --no-print-directory bist-final BIST_BUILD=$(BUILD)/bist_final_eco1 \
	  BIST_TOP_NETLIST=$(ECO_SIGNOFF_OUT)/$(TOP)/layout/final.v BIST_PARTITION_NETLIST=$(SIGNOFF_OUT)/$(PARTITION)/layout/final.v)
	$(call signoff_step,eco1-ir-maps,$(MAKE) --no-print-directory ir-maps IR_MAPS_TOP=$(ECO_SIGNOFF_OUT)/$(TOP) \
	  IR_MAPS_OUT=$(BUILD)/ir_maps_eco1)
	$(call signoff_step,eco1-handoff,$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(BUILD)/handoff_eco1 \
	  HANDOFF_SIGNOFF=$(ECO_SIGNOFF_OUT) TOP_RESULTS=$(ECO_RESULTS))

# the time_error ports and the loop against release 1.0, from the two sign-off runs
port-groups:
	$(PYTHON) scripts/port_groups.py --reference $(SIGNOFF_OUT)/$(TOP) --changed $(ECO_SIGNOFF_OUT)/$(TOP) \
	  --bound-ps $(ECO_PORT_GROUP_BOUND_PS) --out $(BUILD)/port_groups_eco1.tsv

# a copy of the changed run's slow table with the loop's worst setup 11 ps lower must fail
port-groups-fault:
	rm -rf $(BUILD)/port_groups_fault && mkdir -p $(BUILD)/port_groups_fault/timing/func/SS
	ln -s $(abspath $(ECO_SIGNOFF_OUT))/$(TOP)/timing/func/FF $(BUILD)/port_groups_fault/timing/func/FF
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "max" && $$3 == "setup" && $$6 ~ /^u_dfe[.]u_loop[.]/ { $$5 = $$5 - 0.011 } 1' \
	  $(ECO_SIGNOFF_OUT)/$(TOP)/timing/func/SS/sta.tsv > $(BUILD)/port_groups_fault/timing/func/SS/sta.tsv
	@if $(PYTHON) scripts/port_groups.py --reference $(ECO_SIGNOFF_OUT)/$(TOP) --changed $(BUILD)/port_groups_fault \
	    --bound-ps $(ECO_PORT_GROUP_BOUND_PS) --out $(BUILD)/port_groups_fault/groups.tsv > $(BUILD)/port_groups_fault/log 2>&1; then \
	  echo "port-groups-fault: the comparison passed a loop 11 ps slower"; exit 1; \
	else grep "port-groups: FAIL" $(BUILD)/port_groups_fault/log; fi

# the frozen table's list of removed start cells is committed, and must be the one that the ECO wrote
.PHONY: eco-frozen-list
eco-frozen-list:
	$(PYTHON) eco/frozen_removed.py --removed $(ECO_RESULTS)/eco_removed.txt --out $(BUILD)/eco1_removed.toml
	cmp $(BUILD)/eco1_removed.toml signoff/$(TOP)_eco1.removed.toml

# every added cell that stands in a fence or region belongs to its group
.PHONY: eco-regions eco-regions-fault
eco-regions:
	$(PYTHON) eco/check_regions.py --start $(ECO_RESULTS)/eco_0_start.def --final $(ECO_RESULTS)/6_final.def

# a copy of the final DEF with one added flop taken out of its group must fail
eco-regions-fault:
	@mkdir -p $(BUILD)/eco1_regions_fault
	awk '/^GROUPS/ { inside = 1 } /^END GROUPS/ { inside = 0 } \
	  inside && !done && / u_error_power/ { sub(/ u_error_power[^ ;]*/, ""); done = 1 } { print }' \
	  $(ECO_RESULTS)/6_final.def > $(BUILD)/eco1_regions_fault/6_final.def
	@if $(PYTHON) eco/check_regions.py --start $(ECO_RESULTS)/eco_0_start.def --final $(BUILD)/eco1_regions_fault/6_final.def \
	    > $(BUILD)/eco1_regions_fault/log 2>&1; then echo "eco-regions-fault: the check passed a flop of no region"; exit 1; \
	else grep "FAIL" $(BUILD)/eco1_regions_fault/log; fi
