XCHECK_BUILD := $(BUILD)/xcheck
XCHECK_RTL = $(sort $(TOP_RTL) $(PARTITION_RTL) rtl/reset_sync.sv) rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv
XCHECK_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
XCHECK_BENCH := tests/xcheck/dogwood_xcheck_tb.sv

# $(call xcheck_run,FOLDER,RTL FILES): exit status of the simulation, its log in FOLDER/xcheck.log
define xcheck_run
mkdir -p $(1) && { for f in $(2) $(XCHECK_BENCH); do echo $(CURDIR)/$$f; done; \
  for f in $(XCHECK_CELLS); do echo "-v $$f"; done; } > $(1)/files.f && \
  ( cd $(1) && $(SIM_EXE) sim -f files.f --top dogwood_xcheck_tb --seed 1 > xcheck.log 2>&1 )
endef

.PHONY: xcheck xcheck-fault
xcheck:
	@$(call xcheck_run,$(XCHECK_BUILD)/rtl,$(XCHECK_RTL)) || { tail -20 $(XCHECK_BUILD)/rtl/xcheck.log; exit 1; }
	@grep "^xcheck:" $(XCHECK_BUILD)/rtl/xcheck.log

# the AXI slave's response code without its reset must make the check fail
xcheck-fault:
	@rm -rf $(XCHECK_BUILD)/fault && mkdir -p $(XCHECK_BUILD)/fault/rtl/models
	@cp $(XCHECK_RTL) $(XCHECK_BUILD)/fault/rtl/ && cp rtl/models/*.sv $(XCHECK_BUILD)/fault/rtl/models/
	@grep -q "response_error <= 1'b0;" $(XCHECK_BUILD)/fault/rtl/axi_slave.sv || { echo "xcheck-fault: pattern not found"; exit 1; }
	@sed -i "0,/response_error <= 1'b0;/{/response_error <= 1'b0;/d}" $(XCHECK_BUILD)/fault/rtl/axi_slave.sv
	@if ( $(call xcheck_run,$(XCHECK_BUILD)/fault/run,$(addprefix $(XCHECK_BUILD)/fault/,$(XCHECK_RTL))) ); then \
	  echo "xcheck-fault: the check passed an AXI slave with a lost reset"; exit 1; \
	else grep "^xcheck:" $(XCHECK_BUILD)/fault/run/xcheck.log; fi

# a bench built in the simulator's compiled mode, for runs of tens of millions of cycles
COMPILED_BENCH_THREADS ?= 4

# $(call compiled_bench,FOLDER,TOP,FILES): the bench built as $(call compiled_bench_binary,FOLDER,TOP)
compiled_bench_binary = $(1)/obj/V$(2)

define compiled_bench
$(SIM_EXE) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(COMPILED_BENCH_THREADS) --top-module $(2) \
  --Mdir $(1)/obj $(3) > $(1)/build.log 2>&1
endef
