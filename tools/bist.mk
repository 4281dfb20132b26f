BIST_BUILD = $(BUILD)/bist_final
BIST_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
BIST_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
BIST_THREADS ?= 2
BIST_SECONDS ?= 300
BIST_BENCH := tb/dogwood_tb_pkg.sv tb/dogwood_tb.sv tests/bist_final/bist_final_tb.sv
BIST_MACROS := rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv

# the kit's models with delayed flop outputs, made by the scan shift's recipe in this target's own folder
bist-final bist-final-fault: SCAN_BUILD = $(BIST_BUILD)

# $(call bist_run,FOLDER,TOP NETLIST,PARTITION NETLIST,SECONDS): inputs and verdict in FOLDER/result.log
# a pass needs the simulator's exit 0, BENCH PASS and the status summary's PASS together
# the bench reads its size parameter from rtl/dogwood_pkg.sv in its working folder, so FOLDER gets a copy
define bist_run
rm -rf $(1) && mkdir -p $(1)/rtl && cp rtl/dogwood_pkg.sv $(1)/rtl/ || exit 1; \
  { for file in $(abspath $(2) $(3) $(BIST_MACROS) $(BIST_BENCH)); do echo $$file; done; \
    for file in $(abspath $(SCAN_CELLS)); do echo "-v $$file"; done; } > $(1)/files.f || exit 1; \
  { echo "bist-final: commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain -- $(BIST_BENCH) \
      $(BIST_MACROS) rtl/dogwood_pkg.sv tests/bist_final tools/bist.mk tools/scan.mk)" || echo ", bench or target changed since")"; \
    for netlist in $(2) $(3); do echo "bist-final: input $$netlist $$(date -u -r $$netlist +'%F %T') UTC" \
      "sha256 $$(sha256sum $$netlist | cut -c1-12)"; done; } > $(1)/result.log || exit 1; \
  start=$$(date +%s); \
  ( cd $(1) && timeout -k 10 $(4) $(SIM_EXE) sim -f files.f --top bist_final_tb --seed 1 --threads $(BIST_THREADS) \
    --build-threads $(BIST_THREADS) -nospecify --timescale 1ns/10ps +test=bist > sim.log 2>&1 ); status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  summary=$$(grep -h "^bist status: [A-Z]*, " $(1)/sim.log | sed 's/^bist status: //'); \
  if [ $$status -eq 124 -o $$status -eq 137 ]; then verdict="FAIL, no end within $(4) s"; \
  elif [ $$status -ne 0 ]; then verdict="FAIL, simulator exit $$status"; \
  elif ! grep -q "^BENCH PASS$$" $(1)/sim.log; then verdict="FAIL, no BENCH PASS"; \
  elif [ "$${summary%%,*}" != PASS ]; then verdict="FAIL, status summary"; \
  else verdict=PASS; fi; \
  echo "bist-final: $$verdict; status: $${summary:-no summary}; $$seconds s" >> $(1)/result.log; \
  cat $(1)/result.log; \
  test "$$verdict" = PASS
endef

bist_default_goal := $(.DEFAULT_GOAL)

.PHONY: bist-final bist-final-fault
bist-final:
	@for netlist in $(BIST_TOP_NETLIST) $(BIST_PARTITION_NETLIST); do \
	  test -f $$netlist || { echo "bist-final: no netlist $$netlist"; exit 1; }; done
	@$(scan_cells)
	@$(call bist_run,$(BIST_BUILD)/run,$(BIST_TOP_NETLIST),$(BIST_PARTITION_NETLIST),$(BIST_SECONDS)) \
	  || { { grep -h "^bist status: " $(BIST_BUILD)/run/sim.log | grep -v "^bist status: [A-Z]*, " | head -10; \
	    grep -h "^BENCH FAIL" $(BIST_BUILD)/run/sim.log | tail -3; } | grep . || tail -10 $(BIST_BUILD)/run/sim.log; exit 1; }

# bad inputs, each of which must fail with its own message after the unchanged netlists pass
BIST_FAULT = $(BIST_BUILD)/fault

bist-final-fault:
	@for netlist in $(BIST_TOP_NETLIST) $(BIST_PARTITION_NETLIST); do \
	  test -f $$netlist || { echo "bist-final-fault: no netlist $$netlist"; exit 1; }; done
	@$(scan_cells)
	@rm -rf $(BIST_FAULT) && mkdir -p $(BIST_FAULT)
	@$(call bist_run,$(BIST_FAULT)/clean,$(BIST_TOP_NETLIST),$(BIST_PARTITION_NETLIST),$(BIST_SECONDS)) \
	  || { echo "bist-final-fault: the unchanged netlists fail"; exit 1; }

	@$(PYTHON) tests/bist_final/tie_macro_pin.py $(BIST_PARTITION_NETLIST) u_tap_memory.u_tap_b_low.g_64x64.u_macro \
	  'wdata_in[63]' $(BIST_FAULT)/data_bit.v
	@if { $(call bist_run,$(BIST_FAULT)/data_bit,$(BIST_TOP_NETLIST),$(BIST_FAULT)/data_bit.v,$(BIST_SECONDS)); }; then \
	  echo "bist-final-fault: the check passed a tap memory with a data bit tied to 0"; exit 1; fi
	@grep -q "^bist status: partition 0 done with BIST_STATUS 00003b01, expected 00003f03" $(BIST_FAULT)/data_bit/sim.log \
	  && grep -q "^bist status: FAIL, 8 of 8 partitions done, 40 of 48 macros passed, .*, 0 with unknown bits" \
	    $(BIST_FAULT)/data_bit/sim.log \
	  || { echo "bist-final-fault: the tied data bit was not reported as a failure of macro 2 alone"; exit 1; }

	@$(PYTHON) tests/bist_final/tie_macro_pin.py $(BIST_PARTITION_NETLIST) u_error_memory.g_64x64.u_macro wen_in \
	  $(BIST_FAULT)/write_enable.v
	@if { $(call bist_run,$(BIST_FAULT)/write_enable,$(BIST_TOP_NETLIST),$(BIST_FAULT)/write_enable.v,$(BIST_SECONDS)); }; then \
	  echo "bist-final-fault: the check passed an error memory that is never written"; exit 1; fi
	@grep -q "^bist status: partition 0 BIST_STATUS 0*x11111000000x1 response 00 has unknown bits" \
	    $(BIST_FAULT)/write_enable/sim.log \
	  && grep -q "^bist status: FAIL, 8 of 8 partitions done, 40 of 48 macros passed, .*, [1-9][0-9]* with unknown bits" \
	    $(BIST_FAULT)/write_enable/sim.log \
	  || { echo "bist-final-fault: the error memory's unknown pass bit was not reported"; exit 1; }

	@$(PYTHON) tests/bist_final/tie_macro_pin.py $(BIST_PARTITION_NETLIST) u_bist.u_clock_gate.u_icg ENA \
	  $(BIST_FAULT)/clock_gate.v
	@if { $(call bist_run,$(BIST_FAULT)/clock_gate,$(BIST_TOP_NETLIST),$(BIST_FAULT)/clock_gate.v,$(BIST_SECONDS)); }; then \
	  echo "bist-final-fault: the check passed a memory test that never runs"; exit 1; fi
	@grep -q "^BENCH FAIL cycle [0-9]*: watchdog: run bist still going after" $(BIST_FAULT)/clock_gate/sim.log \
	  && grep -q "^bist status: FAIL, 0 of 8 partitions done" $(BIST_FAULT)/clock_gate/sim.log \
	  || { echo "bist-final-fault: the memory test that never runs did not end at the watchdog"; exit 1; }

	@if { $(call bist_run,$(BIST_FAULT)/time_limit,$(BIST_TOP_NETLIST),$(BIST_PARTITION_NETLIST),1); }; then \
	  echo "bist-final-fault: the check passed a run cut at 1 s"; exit 1; fi
	@grep -q "^bist-final: FAIL, no end within 1 s" $(BIST_FAULT)/time_limit/result.log \
	  || { echo "bist-final-fault: the run cut at 1 s was not reported as such"; exit 1; }
	@echo "bist-final-fault: the tied data bit, the tied write enable, the held clock gate and the 1 s limit each fail"

.DEFAULT_GOAL := $(bist_default_goal)
