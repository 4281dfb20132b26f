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

signoff: signoff-partition signoff-top signoff-checks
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
