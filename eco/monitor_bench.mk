# release 1.4: the error power monitor alone, on the patched sources, in the simulator's compiled mode; a
# window of 2^20 beats and the count's wrap at 2^16 windows, each with the result hold, do not fit the top's
# bench

MONITOR_BENCH ?= $(ECO2_BUILD)/monitor_bench
MONITOR_BENCH_FILES = $(addprefix $(ECO2_SRC)/,rtl/dogwood_pkg.sv rtl/top_error_power.sv tb/dogwood_tb_pkg.sv \
  tb/error_power_monitor_tb.sv)
MONITOR_BENCH_TESTS := largest_window count_wrap

.PHONY: monitor-bench
monitor-bench: $(ECO2_BUILD)/sources.stamp
	@rm -rf $(MONITOR_BENCH) && mkdir -p $(MONITOR_BENCH)
	@start=$$(date +%s); \
	$(call compiled_bench,$(MONITOR_BENCH),error_power_monitor_tb,$(MONITOR_BENCH_FILES)) || \
	  { tail -20 $(MONITOR_BENCH)/build.log; echo "monitor-bench: FAIL, the bench did not build"; exit 1; }; \
	for test in $(MONITOR_BENCH_TESTS); do \
	  ( $(call compiled_bench_binary,$(MONITOR_BENCH),error_power_monitor_tb) +test=$$test > $(MONITOR_BENCH)/$$test.log 2>&1; \
	    echo $$? > $(MONITOR_BENCH)/$$test.status ) & \
	done; wait; \
	failed=0; \
	for test in $(MONITOR_BENCH_TESTS); do \
	  grep "^monitor_bench:" $(MONITOR_BENCH)/$$test.log; \
	  if [ "$$(cat $(MONITOR_BENCH)/$$test.status 2>/dev/null)" = 0 ] && \
	     [ "$$(grep '^BENCH' $(MONITOR_BENCH)/$$test.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "monitor-bench: $$test passed"; \
	  else \
	    grep "^BENCH FAIL" $(MONITOR_BENCH)/$$test.log | head -20; echo "monitor-bench: $$test FAILED"; failed=1; \
	  fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$failed = 0 ]; then echo "monitor-bench: PASS ($(MONITOR_BENCH_TESTS), $$seconds s)"; \
	else echo "monitor-bench: FAIL ($$seconds s)"; exit 1; fi
