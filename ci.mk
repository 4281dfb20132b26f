include tools/sim.mk
include signoff.mk

CI_OUT := $(BUILD)/ci
PLATFORM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/, asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)
FLOORPLAN_CHECK = $(OPENROAD) -python -exit scripts/check_floorplan.py -- $(addprefix --lef ,$(PLATFORM_LEFS))
CI_BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-xcheck ci-bench-top ci-bench-partition ci-partition-gp ci-floorplan ci-early-partition ci-early-top ci-equiv \
  ci-bench-eco1 ci-early-eco1 ci-compact ci-spare-partition ci-spare-top ci-bench-eco2 ci-early-eco2 ci-bench-eco3 ci-early-eco3

ci:
	$(PYTHON) scripts/run_ci.py --log-dir $(CI_OUT) \
	  --lane ci-model,ci-xcheck,ci-bench-top,ci-bench-partition,ci-bench-eco2 \
	  --lane ci-floorplan,ci-early-partition,ci-early-top,ci-early-eco1,ci-early-eco2,ci-early-eco3,ci-compact,ci-spare-partition,ci-spare-top \
	  --lane supply-points-check,ci-bench-eco1,monitor-bench,ci-bench-eco3,eco3-cut-bench,ci-equiv

ci-model:
	$(PYTHON) -m pytest -q model

ci-bench-top:
	signoff run signoff/$(TOP).toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/$(TOP)_bench

ci-bench-partition:
	signoff run signoff/$(PARTITION).toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/$(PARTITION)_bench

# partition after global placement and scan stitching
$(PARTITION_RESULTS)/3_3_place_gp.def: $(PARTITION_BUILD)/place.stamp flow/write_stage_def.tcl
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_stage_def.tcl RUN_LOG_NAME_STEM=3_3_def DEF_STAGE=3_3_place_gp

ci-partition-gp: $(PARTITION_RESULTS)/3_3_place_gp.def

# floorplan check, and its run on planted faults
ci-floorplan: $(PARTITION_RESULTS)/3_3_place_gp.def
	$(FLOORPLAN_CHECK) --level partition --def $< --config flow/$(PARTITION)/config.mk
	@mkdir -p $(CI_OUT)
	$(PYTHON) scripts/mutate_def.py $< $(CI_OUT)/planted_faults.def
	@if $(FLOORPLAN_CHECK) --level partition --def $(CI_OUT)/planted_faults.def --config flow/$(PARTITION)/config.mk \
	    > $(CI_OUT)/planted_faults.log 2>&1; then \
	  echo "floorplan check passed a DEF with planted faults"; exit 1; \
	else \
	  grep -E "^FAIL" $(CI_OUT)/planted_faults.log; \
	  grep -q "^FAIL register files" $(CI_OUT)/planted_faults.log && grep -q "^FAIL pin sides" $(CI_OUT)/planted_faults.log; \
	fi

ci-early-partition: $(PARTITION_RESULTS)/3_3_place_gp.def
	signoff run signoff/$(PARTITION).toml --early $< --out $(CI_OUT)/$(PARTITION)_early

ci-early-top: $(TOP_BUILD)/synth/synth.v
	signoff run signoff/$(TOP).toml --early $< --out $(CI_OUT)/$(TOP)_early

ci-equiv: $(PARTITION_BUILD)/place.stamp
	$(MAKE) --no-print-directory partition-equiv

# four-state check, and its run on a lost reset
ci-xcheck:
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-fault

# release 1.1: the patched top's bench, mutants and coverage, and its early check on the ECO synthesis, which
# follows the top's in its lane because both need the partition's views
ci-bench-eco1: $(BUILD)/eco1/sources.stamp
	signoff run signoff/$(TOP)_eco1.toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/$(TOP)_eco1_bench

ci-early-eco1: $(BUILD)/eco1/synth/synth.v
	signoff run signoff/$(TOP)_eco1.toml --early $< --out $(CI_OUT)/$(TOP)_eco1_early


# release 1.4: the patched top's bench, mutants and coverage, its early check on the new synthesis, and the
# monitor's own bench
ci-bench-eco2: $(BUILD)/eco2/sources.stamp
	signoff run signoff/$(TOP)_eco2.toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/$(TOP)_eco2_bench

ci-early-eco2: $(BUILD)/eco2/synth/synth.v
	signoff run signoff/$(TOP)_eco2.toml --early $< --out $(CI_OUT)/$(TOP)_eco2_early

# release 1.5: the changed partition's bench with the cut_read run, mutants and coverage, the run that must fail
# on release 1.3's RTL, and the early check on the changed partition's synthesis
ci-bench-eco3: $(BUILD)/eco3/sources.stamp
	signoff run signoff/$(PARTITION)_eco3.toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/$(PARTITION)_eco3_bench

ci-early-eco3: $(BUILD)/eco3/synth/synth.v
	signoff run signoff/$(PARTITION)_eco3.toml --early $< --out $(CI_OUT)/$(PARTITION)_eco3_early
