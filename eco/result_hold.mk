# release 1.4: the error power monitor's result hold, added to release 1.3's top by a metal-only change on its
# spare cells; the sources are a copy with release 1.1's patch and then this release's patch applied

ECO2_BUILD ?= $(BUILD)/eco2
ECO2_PATCH ?= eco/result_hold.patch
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_SOURCE_DIRS = $(sort $(ECO_SOURCE_DIRS) $(shell sed -n 's|^+++ b/\([^/[:space:]]*\)/.*|\1|p' $(ECO2_PATCH) 2>/dev/null))
ECO2_PATCH_RTL = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(ECO_PATCH) $(ECO2_PATCH) 2>/dev/null)
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(TOP_RTL) $(filter-out $(TOP_RTL) $(PARTITION_RTL) rtl/models/%,$(sort $(ECO2_PATCH_RTL))))

.PHONY: eco2-sources eco2-synth
eco2-sources: $(ECO2_BUILD)/sources.stamp
eco2-synth: $(ECO2_BUILD)/synth/synth.v

$(ECO2_BUILD)/sources.sum: FORCE
	$(call checksum,$@,$(ECO_PATCH) $(ECO2_PATCH) $(shell find $(ECO2_SOURCE_DIRS) -type f | sort),$(ECO2_SOURCE_DIRS))

$(ECO2_BUILD)/sources.stamp: $(ECO2_BUILD)/sources.sum
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_SOURCE_DIRS) $(ECO2_SRC)/
	patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch -s < $(ECO_PATCH)
	patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch -s < $(ECO2_PATCH)
	touch $@

# the patched top, synthesized with the settings and partition views of release 1.1's synthesis; this netlist
# is the reference of the equivalence checks (files.synth), and its gates are not laid out
$(ECO2_BUILD)/synth/inputs.sum: $(ECO2_BUILD)/sources.stamp $(MACRO_LIBS) $(TOP_VIEW_LIBS) FORCE
	$(call checksum,$@,$(ECO2_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS) $(TOP_VIEWS)/$(PARTITION)_slow.lib,$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLOW_LIBS))

$(ECO2_BUILD)/synth/synth.v: $(ECO2_BUILD)/synth/inputs.sum
	$(call synthesize,$(TOP),$(ECO2_RTL),$(SLOW_LIBS) $(MACRO_LIBS) $(TOP_VIEWS)/$(PARTITION)_slow.lib,$(TOP_SDC),$@.new,$(@D),$(SYNTH_DONT_USE))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	$(call synth_summary,$(@D))

# the change list applied to release 1.3's final netlist, which the equivalence checker compares with the new
# synthesis before any routing; the fault copy leaves out one row and must fail
ECO2_CHANGES ?= eco/result_hold_changes.tsv
ECO2_START_NETLIST = $(SPARE_TOP_RESULTS)/6_final.v
ECO2_PREROUTE = $(ECO2_BUILD)/preroute
ECO2_FAULT_INSTANCE ?= u_master.response_error$$_DFF_P_
ECO2_FAULT_PIN ?= D

$(ECO2_PREROUTE)/inputs.sum: $(SPARE_TOP_BUILD)/final.stamp FORCE
	$(call checksum,$@,$(ECO2_START_NETLIST) $(ECO2_CHANGES) eco/change_netlist.py,$(ECO2_FAULT_INSTANCE) $(ECO2_FAULT_PIN))

$(ECO2_PREROUTE)/patched.v: $(ECO2_PREROUTE)/inputs.sum
	$(PYTHON) eco/change_netlist.py $(ECO2_START_NETLIST) $(ECO2_CHANGES) $@ --top $(TOP)

$(ECO2_PREROUTE)/fault.v: $(ECO2_PREROUTE)/inputs.sum
	awk -F '\t' '!($$1 == "$(ECO2_FAULT_INSTANCE)" && $$2 == "$(ECO2_FAULT_PIN)")' $(ECO2_CHANGES) > $(ECO2_PREROUTE)/fault_changes.tsv
	@test $$(($$(wc -l < $(ECO2_CHANGES)) - $$(wc -l < $(ECO2_PREROUTE)/fault_changes.tsv))) -eq 1 \
	  || { echo "eco2: $(ECO2_FAULT_INSTANCE)/$(ECO2_FAULT_PIN) is not exactly one row of $(ECO2_CHANGES)"; exit 1; }
	$(PYTHON) eco/change_netlist.py $(ECO2_START_NETLIST) $(ECO2_PREROUTE)/fault_changes.tsv $@ --top $(TOP)

.PHONY: eco2-preroute-equiv eco2-preroute-equiv-fault
eco2-preroute-equiv: $(ECO2_BUILD)/synth/synth.v $(ECO2_PREROUTE)/patched.v
	$(call top_equiv,$(ECO2_PREROUTE)/equiv,$(ECO2_BUILD)/synth/synth.v,$(ECO2_PREROUTE)/patched.v)
	$(call top_equiv_pass,$(ECO2_PREROUTE)/equiv,$@)

eco2-preroute-equiv-fault: $(ECO2_BUILD)/synth/synth.v $(ECO2_PREROUTE)/fault.v
	$(call top_equiv,$(ECO2_PREROUTE)/equiv_fault,$(ECO2_BUILD)/synth/synth.v,$(ECO2_PREROUTE)/fault.v)
	$(call top_equiv_differs,$(ECO2_PREROUTE)/equiv_fault,$@ without $(ECO2_FAULT_INSTANCE)/$(ECO2_FAULT_PIN))

# sign-off of release 1.4 after release 1.3's, with the spare partition's run beside it for the level check: the
# equivalence before routing and its fault, the layout stages with the compare of the wiring and its fault, the
# sign-off command, then every project check on the changed top
ECO2_SIGNOFF_OUT := $(BUILD)/signoff_eco2

.PHONY: signoff-eco2 project-checks-eco2-layout
signoff-eco2: signoff-spares
	$(MAKE) --no-print-directory project-checks-eco2-layout
	$(call signoff_step,signoff-$(TOP)_eco2,signoff run signoff/$(TOP)_eco2.toml $(SIGNOFF_ARGS) --out $(ECO2_SIGNOFF_OUT)/$(TOP))
	$(MAKE) --no-print-directory project-checks-eco2

project-checks-eco2-layout:
	$(call signoff_step,eco2-preroute-equiv,$(MAKE) --no-print-directory eco2-preroute-equiv)
	$(call signoff_step,eco2-preroute-equiv-fault,$(MAKE) --no-print-directory eco2-preroute-equiv-fault)
	$(call signoff_step,eco2-final,$(MAKE) --no-print-directory eco2-final)
	$(call signoff_step,eco2-compare,$(MAKE) --no-print-directory eco2-compare)
	$(call signoff_step,eco2-compare-fault,$(MAKE) --no-print-directory eco2-compare-fault)
	$(call signoff_step,eco2-prune-fault,$(MAKE) --no-print-directory eco2-prune-fault)
	$(call signoff_step,eco2-reports,$(MAKE) --no-print-directory eco2-reports)
	$(call signoff_step,monitor-bench,$(MAKE) --no-print-directory monitor-bench)
