EQUIV_DIR ?= $(BUILD)/equiv/$(PARTITION)
EQUIV_STAGE ?= 3_3_place_gp
# a netlist of one's own in place of the stage's
EQUIV_NETLIST ?=
# the placed layout whose stage netlist is proven, and its flow call
EQUIV_PLACE_STAMP ?= $(PARTITION_BUILD)/place.stamp
EQUIV_ORFS ?= $(PARTITION_ORFS)
EQUIV_THREADS ?= 4
EQUIV_WALL_SECONDS ?= 600

# every threshold voltage of the layout, and the register files
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(MACRO_LIBS)

EQUIV_CHECK = $(EQUIV_DIR)/check
EQUIV_STAGE_NETLIST = $(EQUIV_DIR)/$(EQUIV_STAGE).v

# this file is read ahead of the Makefile's first target, which must stay the default goal
equiv_default_goal := $(.DEFAULT_GOAL)

.PHONY: partition-equiv
partition-equiv:
	$(MAKE) --no-print-directory $(MACRO_LIBS) $(if $(EQUIV_NETLIST),,$(EQUIV_PLACE_STAMP))
	rm -rf $(EQUIV_CHECK)
	mkdir -p $(EQUIV_CHECK)/in

# netlist, scan outputs taken off a copy
ifeq ($(EQUIV_NETLIST),)
	rm -f $(EQUIV_STAGE_NETLIST)
	$(EQUIV_ORFS) run RUN_SCRIPT=$(CURDIR)/tools/equiv_netlist.tcl RUN_LOG_NAME_STEM=$(EQUIV_STAGE)_netlist \
	  LOG_DIR=$(CURDIR)/$(EQUIV_DIR) EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_VERILOG=$(CURDIR)/$(EQUIV_STAGE_NETLIST) > /dev/null \
	  || { tail -20 $(EQUIV_DIR)/$(EQUIV_STAGE)_netlist.log; exit 1; }
	$(PYTHON) tools/equiv_remove_ports.py $(EQUIV_STAGE_NETLIST) $(EQUIV_CHECK)/in/netlist.v --top $(PARTITION) --port scan_out
else
	$(PYTHON) tools/equiv_remove_ports.py $(EQUIV_NETLIST) $(EQUIV_CHECK)/in/netlist.v --top $(PARTITION) --port scan_out
endif

# reference, register files as black boxes
	$(SYNTH_EXE) ref --top $(PARTITION) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --blackbox fakeregfile_64x64 --blackbox fakeregfile_128x64 --remove-port scan_out \
	  --findings $(EQUIV_CHECK)/findings.txt -o $(EQUIV_CHECK)/in/ref.v $(PARTITION_RTL) > $(EQUIV_CHECK)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_CHECK)/ref.log; exit 1; }

# job: test ports held at their functional values, one clock
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(PARTITION)"; \
	  echo "verilog_design2_top: $(PARTITION)"; \
	  echo "liberty_files: [$$(for lib in $(EQUIV_LIBS); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "trace_vcd: difference.vcd"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
	} > $(EQUIV_CHECK)/job.yaml

# eqcheck refuses a path through a link, so it runs in the resolved folder, and only exit 0 passes
	cd -P $(EQUIV_CHECK) && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h -E "Verdict|diagnosis|Found difference for" eqcheck.out || tail -20 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "partition-equiv: FAIL, eqcheck exit $$status"; exit 1; fi; }
	@echo "partition-equiv: PASS"

.DEFAULT_GOAL := $(equiv_default_goal)

# a top netlist against a synthesized one, the partitions compared at their pins: $(call top_equiv,DIR,GOLDEN,CANDIDATE)
TOP_EQUIV_LIBS = $(EQUIV_LIBS) $(SPARE_VIEWS)/$(PARTITION)_slow.lib
TOP_EQUIV_THREADS ?= 8

define top_equiv
rm -rf $(1) && mkdir -p $(1)/in
$(PYTHON) tools/equiv_remove_ports.py $(2) $(1)/in/golden.v --top $(TOP) --port scan_out
$(PYTHON) tools/equiv_remove_ports.py $(3) $(1)/in/candidate.v --top $(TOP) --port scan_out
@{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
  echo "verilog_design1_top: $(TOP)"; \
  echo "verilog_design2_top: $(TOP)"; \
  echo "liberty_files: [$$(for lib in $(TOP_EQUIV_LIBS); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
  echo "mode: replace"; \
  echo "clock: [core_clk, cfg_clk]"; \
  echo "control_rule: off"; \
  echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"; \
  echo "reset_cycles: 8"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
  echo "trace_vcd: difference.vcd"; \
  echo "threads: $(TOP_EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
} > $(1)/job.yaml
cd -P $(1) && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
endef

# $(call top_equiv_pass,DIR,NAME): only exit 0 passes; $(call top_equiv_differs,DIR,NAME): only exit 1, a difference
define top_equiv_pass
@grep -h -E "Verdict|diagnosis" $(1)/eqcheck.out || tail -20 $(1)/eqcheck.out
@test "$$(cat $(1)/status)" = 0 || { echo '$(2): FAIL, exit '"$$(cat $(1)/status)"' of the equivalence checker'; exit 1; }
@echo '$(2): PASS'
endef

define top_equiv_differs
@grep -h -E "Verdict" $(1)/eqcheck.out || tail -20 $(1)/eqcheck.out
@test "$$(cat $(1)/status)" = 1 || { echo '$(2): FAIL, exit '"$$(cat $(1)/status)"' of the equivalence checker, where 1 (a difference) is required'; exit 1; }
@echo '$(2): PASS, a difference was found as required'
endef

# a partition netlist against RTL, the register files as black boxes: $(call partition_equiv,DIR,RTL,NETLIST);
# the exit status is kept for top_equiv_pass and top_equiv_differs
define partition_equiv
rm -rf $(1) && mkdir -p $(1)/in
$(PYTHON) tools/equiv_remove_ports.py $(3) $(1)/in/netlist.v --top $(PARTITION) --port scan_out
$(SYNTH_EXE) ref --top $(PARTITION) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --blackbox fakeregfile_64x64 --blackbox fakeregfile_128x64 --remove-port scan_out \
  --findings $(1)/findings.txt -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: $(PARTITION)"; \
  echo "verilog_design2_top: $(PARTITION)"; \
  echo "liberty_files: [$$(for lib in $(EQUIV_LIBS); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [core_clk]"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
  echo "trace_vcd: difference.vcd"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
} > $(1)/job.yaml
cd -P $(1) && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
endef
