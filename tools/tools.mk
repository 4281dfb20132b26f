# tool commands for the Makefile
# synthesis: gatesyn, place and route: laypnr (in OpenROAD-flow-scripts), simulation: poppy,
# equivalence: eqcheck

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

# synthesis of one level: $(call synthesize,TOP,FILES,LIBS,SDC,NETLIST,REPORTS,DONT_USE)
define synthesize
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_LIBS='$(3)' SYNTH_SDC='$(4)' SYNTH_NETLIST='$(5)' \
	SYNTH_REPORTS='$(6)' SYNTH_DONT_USE='$(7)' SYNTH_LEFS='' SYNTH_THREADS='$(THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(6)/synth.log 2>&1 \
	  || { tail -20 $(6)/synth.log; exit 1; }
endef

# the synthesis log's summary of size and the clock estimate: $(call synth_summary,REPORTS)
synth_summary = @grep -h "FLOW-040" $(1)/synth.log

# the layout tool's own clock tree options: skew within 30 ps in the partition, and clock pin slew
# aimed at the kit's 60 ps limit at the typical corner
CTS_TOOL_ARGS = -max_skew 30 -max_slew 60
# the top's trees start at taps of its own clock distribution, each over one region, so they keep
# the partition's bound
TOP_CTS_TOOL_ARGS = -max_skew 30 -max_slew 60

ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)'
# the clock balance tries buffers and takes them back by the layout tool's own trial commands
TOP_TRIAL_TCL := tools/trial.tcl
# the routing ECO repairs hold on extracted parasitics by the layout tool's own command
TOP_ROUTED_REPAIR_TCL := tools/routed_repair.tcl
TOP_ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS='$(TOP_CTS_TOOL_ARGS)' TRIAL_TCL=$(CURDIR)/$(TOP_TRIAL_TCL) \
  ROUTED_REPAIR_TCL=$(CURDIR)/$(TOP_ROUTED_REPAIR_TCL)
