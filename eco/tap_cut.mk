# release 1.5: a TAP read that an early block start cuts off ends with an error, added to release 1.3's
# partition by a metal-only change on its spare cells and carried by release 1.4's top; the sources are a copy
# with the patches of releases 1.1, 1.4 and 1.5 applied in turn

ECO3_BUILD ?= $(BUILD)/eco3
ECO3_PATCH ?= eco/tap_cut.patch
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_SOURCE_DIRS = $(sort $(ECO2_SOURCE_DIRS) $(shell sed -n 's|^+++ b/\([^/[:space:]]*\)/.*|\1|p' $(ECO3_PATCH) 2>/dev/null))
ECO3_PARTITION_RTL = $(addprefix $(ECO3_SRC)/,$(PARTITION_RTL))

.PHONY: eco3-sources eco3-synth
eco3-sources: $(ECO3_BUILD)/sources.stamp
eco3-synth: $(ECO3_BUILD)/synth/synth.v

$(ECO3_BUILD)/sources.sum: FORCE
	$(call checksum,$@,$(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(shell find $(ECO3_SOURCE_DIRS) -type f | sort),$(ECO3_SOURCE_DIRS))

$(ECO3_BUILD)/sources.stamp: $(ECO3_BUILD)/sources.sum
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r $(ECO3_SOURCE_DIRS) $(ECO3_SRC)/
	patch -p1 -d $(ECO3_SRC) --no-backup-if-mismatch -s < $(ECO_PATCH)
	patch -p1 -d $(ECO3_SRC) --no-backup-if-mismatch -s < $(ECO2_PATCH)
	patch -p1 -d $(ECO3_SRC) --no-backup-if-mismatch -s < $(ECO3_PATCH)
	touch $@

# the patched partition, synthesized with the partition's settings; this netlist is the reference of the
# sign-off's equivalence check (files.synth), and its gates are not laid out
$(ECO3_BUILD)/synth/inputs.sum: $(ECO3_BUILD)/sources.stamp $(MACRO_LIBS) FORCE
	$(call checksum,$@,$(ECO3_PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS),$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLOW_LIBS))

$(ECO3_BUILD)/synth/synth.v: $(ECO3_BUILD)/synth/inputs.sum
	$(call synthesize,$(PARTITION),$(ECO3_PARTITION_RTL),$(SLOW_LIBS) $(MACRO_LIBS),$(PARTITION_SDC),$@.new,$(@D),$(SYNTH_DONT_USE))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	$(call synth_summary,$(@D))

# the change list applied to release 1.3's final partition netlist, which the equivalence checker compares with
# the patched RTL before any routing; the fault copy leaves out one row and must fail
ECO3_CHANGES ?= eco/tap_cut_changes.tsv
ECO3_START_NETLIST = $(SPARE_PARTITION_RESULTS)/6_final.v
ECO3_PREROUTE = $(ECO3_BUILD)/preroute
ECO3_FAULT_INSTANCE ?= u_registers.response_error$$_SDFF_PP0_
ECO3_FAULT_PIN ?= D

$(ECO3_PREROUTE)/inputs.sum: $(SPARE_PARTITION_BUILD)/final.stamp FORCE
	$(call checksum,$@,$(ECO3_START_NETLIST) $(ECO3_CHANGES) eco/change_netlist.py,$(ECO3_FAULT_INSTANCE) $(ECO3_FAULT_PIN))

$(ECO3_PREROUTE)/patched.v: $(ECO3_PREROUTE)/inputs.sum
	$(PYTHON) eco/change_netlist.py $(ECO3_START_NETLIST) $(ECO3_CHANGES) $@ --top $(PARTITION) --prefix eco3_

$(ECO3_PREROUTE)/fault.v: $(ECO3_PREROUTE)/inputs.sum
	awk -F '\t' '!($$1 == "$(ECO3_FAULT_INSTANCE)" && $$2 == "$(ECO3_FAULT_PIN)")' $(ECO3_CHANGES) > $(ECO3_PREROUTE)/fault_changes.tsv
	@test $$(($$(wc -l < $(ECO3_CHANGES)) - $$(wc -l < $(ECO3_PREROUTE)/fault_changes.tsv))) -eq 1 \
	  || { echo "eco3: $(ECO3_FAULT_INSTANCE)/$(ECO3_FAULT_PIN) is not exactly one row of $(ECO3_CHANGES)"; exit 1; }
	$(PYTHON) eco/change_netlist.py $(ECO3_START_NETLIST) $(ECO3_PREROUTE)/fault_changes.tsv $@ --top $(PARTITION) --prefix eco3_

.PHONY: eco3-preroute-equiv eco3-preroute-equiv-fault
eco3-preroute-equiv: $(ECO3_BUILD)/sources.stamp $(ECO3_PREROUTE)/patched.v $(MACRO_LIBS)
	$(call partition_equiv,$(ECO3_PREROUTE)/equiv,$(ECO3_PARTITION_RTL),$(ECO3_PREROUTE)/patched.v)
	$(call top_equiv_pass,$(ECO3_PREROUTE)/equiv,$@)

eco3-preroute-equiv-fault: $(ECO3_BUILD)/sources.stamp $(ECO3_PREROUTE)/fault.v $(MACRO_LIBS)
	$(call partition_equiv,$(ECO3_PREROUTE)/equiv_fault,$(ECO3_PARTITION_RTL),$(ECO3_PREROUTE)/fault.v)
	$(call top_equiv_differs,$(ECO3_PREROUTE)/equiv_fault,$@ without $(ECO3_FAULT_INSTANCE)/$(ECO3_FAULT_PIN))
