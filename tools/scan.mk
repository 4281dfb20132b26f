SCAN_BUILD = $(BUILD)/scan
SCAN_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_TOP_NETLISTS = $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)

# the flow's stitch reports of each level's own chains
SCAN_PARTITION_STITCH = $(PARTITION)=$(PARTITION_BUILD)/reports/asap7/$(PARTITION)/base/scan_chains.txt
SCAN_TOP_STITCH = $(SCAN_PARTITION_STITCH) $(TOP)=$(TOP_BUILD)/reports/asap7/$(TOP)/base/scan_chains.txt

SCAN_THREADS ?= 2
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_MACROS := rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv

# run-time copies of the kit's models, one set for each threshold voltage
SCAN_KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_CELLS = $(foreach vt,R L SL,$(addprefix $(SCAN_BUILD)/cells/$(vt)_,$(notdir $(SCAN_KIT_MODELS))))

# flop outputs get 50 ps of delay in the copies, so that no flop takes its neighbor's new value at the
# same edge, whatever order the simulator gives clock buffers of different depth
define scan_cells
mkdir -p $(SCAN_BUILD)/cells && for vt in R L SL; do for model in $(SCAN_KIT_MODELS); do \
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \3);/' \
    $$model > $(SCAN_BUILD)/cells/$${vt}_$$(basename $$model) || exit 1; done; done && \
  test $$(grep -c "buf #0.05 (QN, int_fwire_IQN)" $(SCAN_BUILD)/cells/L_asap7sc7p5t_SEQ_RVT_TT_220101.v) -gt 0 \
  || { echo "scan: the flop models were not delayed"; exit 1; }
endef

# $(call scan_trace,FOLDER,TOP,NETLISTS,STITCH REPORTS): expected lengths and the chains' flops
define scan_trace
mkdir -p $(1) && $(PYTHON) tests/scan/trace_chains.py --top $(2) $(addprefix --netlist ,$(3)) \
  $(addprefix --models ,$(SCAN_CELLS) $(SCAN_MACROS)) $(addprefix --stitch ,$(4)) \
  --expected $(1)/expected.txt --chains $(1)/chains.txt > $(1)/trace.log 2>&1
endef

# $(call scan_shift,FOLDER,NETLISTS,DEFINES): the flush, its log in FOLDER/shift.log
define scan_shift
{ for file in $(abspath $(2) $(SCAN_MACROS) $(SCAN_BENCH)); do echo $$file; done; \
  for file in $(abspath $(SCAN_CELLS)); do echo "-v $$file"; done; } > $(1)/files.f && \
  ( cd $(1) && $(SIM_EXE) sim -f files.f --top scan_shift_tb --seed 1 --threads $(SCAN_THREADS) -nospecify \
    --timescale 1ns/10ps $(3) +expected=expected.txt > shift.log 2>&1 )
endef

# $(call scan_level,NAME,FOLDER,TOP,NETLISTS,STITCH REPORTS,DEFINES): both steps, a line of the outcome
define scan_level
start=$$(date +%s); \
  $(call scan_trace,$(2),$(3),$(4),$(5)); trace=$$?; \
  $(call scan_shift,$(2),$(4),$(6)); shift=$$?; \
  grep -h "^trace:" $(2)/trace.log | grep -v "^trace: chain [0-9]* length"; grep -h "scan: " $(2)/shift.log; \
  echo "scan-shift: $(1) trace exit $$trace, shift exit $$shift, $$(( $$(date +%s) - start )) s"; \
  test $$trace -eq 0 -a $$shift -eq 0 && grep -q "^scan: .* chains, .* pass, 0 fail" $(2)/shift.log
endef

scan_default_goal := $(.DEFAULT_GOAL)

.PHONY: scan-shift scan-shift-fault
scan-shift:
	@for netlist in $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST); do \
	  test -f $$netlist || { echo "scan-shift: no netlist $$netlist"; exit 1; }; done
	@$(scan_cells)
	@status=0; \
	{ $(call scan_level,partition,$(SCAN_BUILD)/partition,$(PARTITION),$(SCAN_PARTITION_NETLIST),$(SCAN_PARTITION_STITCH),); } \
	  || status=1; \
	{ $(call scan_level,top,$(SCAN_BUILD)/top,$(TOP),$(SCAN_TOP_NETLISTS),$(SCAN_TOP_STITCH),-DSCAN_TOP); } || status=1; \
	exit $$status

# one SI pin moved to the scan enable net in a copy of each level must fail the trace and the flush
SCAN_FAULT = $(SCAN_BUILD)/fault

scan-shift-fault:
	@for netlist in $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST); do \
	  test -f $$netlist || { echo "scan-shift-fault: no netlist $$netlist"; exit 1; }; done
	@$(scan_cells)
	@rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)
	@$(call scan_trace,$(SCAN_FAULT)/partition_clean,$(PARTITION),$(SCAN_PARTITION_NETLIST),) \
	  || { cat $(SCAN_FAULT)/partition_clean/trace.log; exit 1; }
	@$(PYTHON) tests/scan/break_chain.py $(SCAN_PARTITION_NETLIST) $(SCAN_FAULT)/partition_clean/chains.txt 1 \
	  $(SCAN_FAULT)/partition.v
	@if { $(call scan_level,partition with a broken chain,$(SCAN_FAULT)/partition,$(PARTITION),$(SCAN_FAULT)/partition.v,,); }; then \
	  echo "scan-shift-fault: the check passed a partition with a broken chain"; exit 1; fi
	@grep -q "^trace: error: chain 1:" $(SCAN_FAULT)/partition/trace.log \
	  && grep -q "scan: chain 1 does not follow its input" $(SCAN_FAULT)/partition/shift.log \
	  || { echo "scan-shift-fault: the partition's chain 1 was not reported by both the trace and the flush"; exit 1; }
	@$(call scan_trace,$(SCAN_FAULT)/top_clean,$(TOP),$(SCAN_TOP_NETLISTS),) \
	  || { cat $(SCAN_FAULT)/top_clean/trace.log; exit 1; }
	@$(PYTHON) tests/scan/break_chain.py $(SCAN_TOP_NETLIST) $(SCAN_FAULT)/top_clean/chains.txt 2 $(SCAN_FAULT)/top.v
	@if { $(call scan_level,top with a broken chain,$(SCAN_FAULT)/top,$(TOP),$(SCAN_FAULT)/top.v $(SCAN_PARTITION_NETLIST),,-DSCAN_TOP); }; then \
	  echo "scan-shift-fault: the check passed a top with a broken chain"; exit 1; fi
	@grep -q "^trace: error: chain 2:" $(SCAN_FAULT)/top/trace.log \
	  && grep -q "scan: chain 2 does not follow its input" $(SCAN_FAULT)/top/shift.log \
	  || { echo "scan-shift-fault: the top's chain 2 was not reported by both the trace and the flush"; exit 1; }
	@echo "scan-shift-fault: the broken chain fails at both levels"

.DEFAULT_GOAL := $(scan_default_goal)
