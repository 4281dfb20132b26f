# project checks of release 1.5: the changed partition's own, then release 1.4's checks of the top, run on
# release 1.4's top with the changed partition's views, netlist and sign-off run
ECO3_SIGNOFF_OUT := $(BUILD)/signoff_eco3
ECO3_CHECK_DIR := $(BUILD)/checks_eco3
ECO3_CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO3_DONT_TOUCH = $(ECO3_CHECK_DIR)/dont_touch/dont_touch.tsv
ECO3_SPARE_LISTS = $(ECO3_CHECK_DIR)/spare_lists

# release 1.4's checks with the changed partition in place of release 1.3's; port groups are held to release
# 1.4's sign-off run
ECO3_AS_ECO2 = ECO2_CHECK_TAG=eco3 ECO2_SRC=$(ECO3_SRC) ECO2_CHECK_RESULTS=$(ECO3_TOP_RESULTS) \
  ECO2_CHECK_SIGNOFF=$(ECO3_SIGNOFF_OUT)/$(TOP) ECO2_CHECK_DIR=$(ECO3_CHECK_DIR) ECO2_CHECK_CONFIG=signoff/$(TOP)_eco3.toml \
  ECO2_PARTITION_SIGNOFF=$(ECO3_SIGNOFF_OUT)/$(PARTITION) ECO2_PORT_GROUPS_REFERENCE=$(ECO2_SIGNOFF_OUT)/$(TOP) \
  ECO2_PORT_GROUPS_LABEL='release 1.4' \
  SPARE_VIEWS=$(ECO3_RESULTS) SPARE_PARTITION_GDS=$(ECO3_PARTITION_GDS) SPARE_PARTITION_NETLIST=$(ECO3_RESULTS)/6_final.v \
  SPARE_PARTITION_SIGNOFF=$(ECO3_SIGNOFF_OUT)/$(PARTITION) ECO2_HANDOFF_PARTITION_SOURCE=$(ECO3_RESULTS) \
  ECO2_HANDOFF_SPARES='--spare-lists --spare-changes $(PARTITION)=$(ECO3_CHANGES) --spare-changes $(TOP)=$(ECO2_CHANGES)'

ECO3_PARTITION_SPARE_FILES = SPARE_CHECK_DEF=$(ECO3_RESULTS)/6_final.def SPARE_CHECK_SYNTH=$(PARTITION_BUILD)/synth/synth.v \
  SPARE_CHECK_CONFIG=$(SPARE_PARTITION_CONFIG) SPARE_CHECK_CHAINS=$(SPARE_PARTITION_STITCH) SPARE_CHECK_CHANGES=$(ECO3_CHANGES) \
  SPARE_CHECK_DONT_TOUCH=$(ECO3_DONT_TOUCH)

.PHONY: project-checks-eco3 eco3-cut-bench eco3-abstract eco3-spares eco3-top-same eco3-top-same-fault

project-checks-eco3:
	$(call signoff_step,eco3-top-same,$(ECO3_CHECKS_MAKE) eco3-top-same)
	$(call signoff_step,eco3-top-same-fault,$(ECO3_CHECKS_MAKE) eco3-top-same-fault)
	$(call signoff_step,eco3-cut-bench,$(ECO3_CHECKS_MAKE) eco3-cut-bench)
	$(call signoff_step,eco3-abstract,$(ECO3_CHECKS_MAKE) eco3-abstract)
	$(call signoff_step,eco3-spares,$(ECO3_CHECKS_MAKE) eco3-spares)
	$(call signoff_step,eco3-xcheck,$(ECO3_CHECKS_MAKE) eco2-xcheck $(ECO3_AS_ECO2))
	$(call signoff_step,eco3-identity,$(ECO3_CHECKS_MAKE) eco2-identity $(ECO3_AS_ECO2))
	$(call signoff_step,eco3-top-check,$(ECO3_CHECKS_MAKE) eco2-top-check $(ECO3_AS_ECO2))
	$(call signoff_step,eco3-pins,$(ECO3_CHECKS_MAKE) eco2-pins $(ECO3_AS_ECO2))
	$(call signoff_step,eco3-regions,$(ECO3_CHECKS_MAKE) eco2-regions $(ECO3_AS_ECO2))
	$(call signoff_step,eco3-scan-shift,$(ECO3_CHECKS_MAKE) eco2-scan-shift $(ECO3_AS_ECO2))
	$(call signoff_step,eco3-flat-timing,$(ECO3_CHECKS_MAKE) eco2-flat-timing $(ECO3_AS_ECO2))
	$(call signoff_step,eco3-clock-spread,$(ECO3_CHECKS_MAKE) eco2-clock-spread $(ECO3_AS_ECO2))
	$(call signoff_step,eco3-port-groups,$(ECO3_CHECKS_MAKE) eco2-port-groups $(ECO3_AS_ECO2))
	$(call signoff_step,eco3-bist-final,$(ECO3_CHECKS_MAKE) eco2-bist-final $(ECO3_AS_ECO2))
	$(call signoff_step,eco3-ir-maps,$(ECO3_CHECKS_MAKE) eco2-ir-maps $(ECO3_AS_ECO2))
	$(call signoff_step,eco3-handoff,$(ECO3_CHECKS_MAKE) eco2-handoff $(ECO3_AS_ECO2))

# the partition bench's cut_read run must fail on release 1.3's partition RTL and pass on release 1.5's
ECO3_CUT_BENCH := $(ECO3_BUILD)/cut_bench
ECO3_CUT_BENCH_CELLS := -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO3_CUT_BENCH_TB = tb/dogwood_tb_pkg.sv tb/partition_tb.sv rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv

eco3-cut-bench: $(ECO3_BUILD)/sources.stamp
	@rm -rf $(ECO3_CUT_BENCH) && mkdir -p $(ECO3_CUT_BENCH)/before/tests/cases $(ECO3_CUT_BENCH)/after/tests/cases
	@for side in before after; do \
	  if [ $$side = before ]; then root=$(CURDIR); else root=$(CURDIR)/$(ECO3_SRC); fi; \
	  ln -s $$root/tests/cases/workload $(ECO3_CUT_BENCH)/$$side/tests/cases/workload; \
	  files="$(addprefix $$root/,$(PARTITION_RTL) $(ECO3_CUT_BENCH_TB)) $(ECO3_CUT_BENCH_CELLS)"; \
	  $(call compiled_bench,$(ECO3_CUT_BENCH)/$$side,partition_tb,$$files) || \
	    { tail -20 $(ECO3_CUT_BENCH)/$$side/build.log; echo "eco3-cut-bench: FAIL, the bench did not build ($$side)"; exit 1; }; \
	  ( cd $(ECO3_CUT_BENCH)/$$side && $(call compiled_bench_binary,$(CURDIR)/$(ECO3_CUT_BENCH)/$$side,partition_tb) +test=cut_read \
	    > run.log 2>&1; echo $$? > status ); \
	done
	@before=$$(grep '^BENCH' $(ECO3_CUT_BENCH)/before/run.log | tail -1); after=$$(grep '^BENCH' $(ECO3_CUT_BENCH)/after/run.log | tail -1); \
	  echo "eco3-cut-bench: release 1.3's RTL: $$before (exit $$(cat $(ECO3_CUT_BENCH)/before/status))"; \
	  echo "eco3-cut-bench: release 1.5's RTL: $$after (exit $$(cat $(ECO3_CUT_BENCH)/after/status))"; \
	  grep -m 3 "FAIL\|watchdog" $(ECO3_CUT_BENCH)/before/run.log; \
	  if [ "$${before%% *}" = "BENCH" ] && [ "$$(echo $$before | cut -d' ' -f2)" = "FAIL" ] && [ "$$(cat $(ECO3_CUT_BENCH)/before/status)" != 0 ] && \
	     [ "$$after" = "BENCH PASS" ] && [ "$$(cat $(ECO3_CUT_BENCH)/after/status)" = 0 ]; then \
	    echo "eco3-cut-bench: PASS, cut_read fails before the change and passes after it"; \
	  else echo "eco3-cut-bench: FAIL"; exit 1; fi

# the changed partition's abstract has release 1.3's outline and pins
eco3-abstract: $(ECO3_RESULTS)/$(PARTITION)_slow.lib
	$(call partition_identity,$(ECO3_RESULTS)/6_final.v)
	$(PYTHON) scripts/compare_abstracts.py --reference $(SPARE_VIEWS)/$(PARTITION).lef \
	  --changed $(ECO3_RESULTS)/$(PARTITION).lef --macro $(PARTITION)

# spare check of the changed partition with the used spares named from the change list, of the top as release
# 1.4 left it, and the spare lists of both levels for the hand-off, with the used spares marked
eco3-spares:
	$(call partition_identity,$(ECO3_RESULTS)/6_final.v)
	@mkdir -p $(ECO3_SPARE_LISTS) && rm -f $(ECO3_SPARE_LISTS)/$(PARTITION).tsv $(ECO3_SPARE_LISTS)/$(TOP).tsv
	$(ECO3_CHECKS_MAKE) spare-dont-touch $(ECO3_PARTITION_SPARE_FILES)
	$(ECO3_CHECKS_MAKE) spare-check-changed $(ECO3_PARTITION_SPARE_FILES) SPARE_CHECK_LIST=$(ECO3_SPARE_LISTS)/$(PARTITION).tsv
	$(ECO3_CHECKS_MAKE) spare-dont-touch $(ECO2_SPARE_CHECK_FILES) SPARE_CHECK_DEF=$(ECO3_TOP_RESULTS)/6_final.def \
	  SPARE_CHECK_DONT_TOUCH=$(ECO3_CHECK_DIR)/dont_touch_top/dont_touch.tsv
	$(ECO3_CHECKS_MAKE) spare-check-changed $(ECO2_SPARE_CHECK_FILES) SPARE_CHECK_DEF=$(ECO3_TOP_RESULTS)/6_final.def \
	  SPARE_CHECK_DONT_TOUCH=$(ECO3_CHECK_DIR)/dont_touch_top/dont_touch.tsv SPARE_CHECK_LIST=$(ECO3_SPARE_LISTS)/$(TOP).tsv

# sign-off of release 1.5 after release 1.4's, whose top run the port groups are held to: the partition's
# equivalence before routing and its fault, the layout stages with the compare and its fault, the partition's
# sign-off, the top on the changed partition, then every project check
.PHONY: signoff-eco3 project-checks-eco3-layout
signoff-eco3: signoff-eco2
	$(MAKE) --no-print-directory project-checks-eco3-layout
	$(MAKE) --no-print-directory eco3-synth
	$(call signoff_step,signoff-$(PARTITION)_eco3,signoff run signoff/$(PARTITION)_eco3.toml $(SIGNOFF_ARGS) --out $(ECO3_SIGNOFF_OUT)/$(PARTITION))
	$(MAKE) --no-print-directory eco3-top
	$(call signoff_step,signoff-$(TOP)_eco3,signoff run signoff/$(TOP)_eco3.toml $(SIGNOFF_ARGS) --out $(ECO3_SIGNOFF_OUT)/$(TOP))
	$(MAKE) --no-print-directory project-checks-eco3

project-checks-eco3-layout:
	$(call signoff_step,eco3-preroute-equiv,$(MAKE) --no-print-directory eco3-preroute-equiv)
	$(call signoff_step,eco3-preroute-equiv-fault,$(MAKE) --no-print-directory eco3-preroute-equiv-fault)
	$(call signoff_step,eco3-final,$(MAKE) --no-print-directory eco3-final eco3-views)
	$(call signoff_step,eco3-compare,$(MAKE) --no-print-directory eco3-compare)
	$(call signoff_step,eco3-compare-fault,$(MAKE) --no-print-directory eco3-compare-fault)
	$(call signoff_step,eco3-reports,$(MAKE) --no-print-directory eco3-reports)

# the top's database, DEF, netlist, parasitics and constraints are release 1.4's byte for byte, and its GDS holds
# the changed partition's layout; a copy of the DEF with one component moved must fail
ECO3_TOP_SAME_FILES ?= $(ECO3_TOP_FILES)

eco3-top-same: $(ECO3_TOP_BUILD)/final.stamp
	@for file in $(ECO3_TOP_SAME_FILES); do \
	  if cmp -s $(ECO2_RESULTS)/$$file $(ECO3_TOP_RESULTS)/$$file; then echo "eco3-top-same: $$file is release 1.4's"; \
	  else echo "eco3-top-same: FAIL $$file differs from release 1.4's"; exit 1; fi; \
	done
	@cmp -s $(ECO2_RESULTS)/6_final.gds $(ECO3_TOP_RESULTS)/6_final.gds \
	  && { echo "eco3-top-same: FAIL the GDS is release 1.4's, without the changed partition"; exit 1; } || true
	@echo "eco3-top-same: PASS, $(words $(ECO3_TOP_SAME_FILES)) files equal to release 1.4's, and the GDS merged again"

eco3-top-same-fault: $(ECO3_TOP_BUILD)/final.stamp
	@rm -rf $(ECO3_CHECK_DIR)/top_same_fault && mkdir -p $(ECO3_CHECK_DIR)/top_same_fault/results
	@for file in $(ECO3_TOP_FILES) 6_final.gds; do ln -s $(abspath $(ECO3_TOP_RESULTS))/$$file $(ECO3_CHECK_DIR)/top_same_fault/results/$$file; done
	@rm $(ECO3_CHECK_DIR)/top_same_fault/results/6_final.def
	@awk '!done && /^ *- spare_/ { sub(/\( [0-9]+ /, "( 0 "); done = 1 } 1' $(ECO3_TOP_RESULTS)/6_final.def \
	  > $(ECO3_CHECK_DIR)/top_same_fault/results/6_final.def
	@if $(ECO3_CHECKS_MAKE) eco3-top-same ECO3_TOP_RESULTS=$(ECO3_CHECK_DIR)/top_same_fault/results \
	    > $(ECO3_CHECK_DIR)/top_same_fault/log 2>&1; then \
	  echo "eco3-top-same-fault: a moved component passed"; exit 1; \
	else grep "FAIL" $(ECO3_CHECK_DIR)/top_same_fault/log; fi
