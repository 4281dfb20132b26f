# spare cell check of one level's placed or final DEF, by default the spare partition's final DEF
SPARE_CHECK_DEF ?= $(SPARE_PARTITION_RESULTS)/6_final.def
SPARE_CHECK_SYNTH ?= $(PARTITION_BUILD)/synth/synth.v
SPARE_CHECK_CONFIG ?= $(SPARE_PARTITION_CONFIG)
SPARE_CHECK_CHAINS ?= $(SPARE_PARTITION_REPORTS)/scan_chains.txt
SPARE_CHECK_LEFS ?= $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SPARE_CHECK_LIST ?=
SPARE_CHECK_FAULT_DIR ?= $(BUILD)/spare_check_fault

SPARE_CHECK = $(PYTHON) scripts/check_spares.py --synth $(SPARE_CHECK_SYNTH) --config $(SPARE_CHECK_CONFIG) \
  --chains $(SPARE_CHECK_CHAINS) $(foreach lef,$(SPARE_CHECK_LEFS),--lef $(lef))

.PHONY: spare-check spare-check-fault
spare-check: $(SPARE_CHECK_DEF)
	$(if $(SPARE_CHECK_LIST),@mkdir -p $(dir $(SPARE_CHECK_LIST)))
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) $(if $(SPARE_CHECK_LIST),--list $(SPARE_CHECK_LIST))

# spoiled copies of the DEF, each of which the check must fail with its own finding; the gate named here
# must have pins A and Y
SPARE_CHECK_FAULT_GROUP ?= 0
SPARE_CHECK_FAULT_GATE ?= nand2
spare_fault_gate = spare_$(SPARE_CHECK_FAULT_GROUP)_$(SPARE_CHECK_FAULT_GATE)
spare_fault_flop = spare_$(SPARE_CHECK_FAULT_GROUP)_sdfh

# $(call spare_fault_remove,CELL): the cell and its connections taken out
spare_fault_remove = awk -v cell=$(1) '/^COMPONENTS / { $$2 -= 1 } /^COMPONENTS /, /^END COMPONENTS/ { if ($$1 == "-" && $$2 == cell) next } \
  { gsub("[(] " cell " [^ ]+ [)]", ""); print }'

# $(call spare_fault_attach,CELL,PIN): the pin taken off its net and put on the first net that is not a spare's
spare_fault_attach = awk -v cell=$(1) -v pin=$(2) 'BEGIN { connection = "( " cell " " pin " )" } \
  { gsub("[(] " cell " " pin " [)]", "") } /^NETS / { nets = 1 } \
  nets && !done && $$1 == "-" && $$2 !~ /^spare_/ && /[(]/ { sub(/[(]/, connection " ("); done = 1 } { print }'

# $(call spare_fault_join,CELL,PIN,OTHER PIN): the pin taken off its net and put on the net of the other pin
spare_fault_join = awk -v connection="( $(1) $(2) )" -v target="( $(3) )" '{ gsub("[(] $(1) $(2) [)]", "") } \
  (at = index($$0, target)) { $$0 = substr($$0, 1, at + length(target) - 1) " " connection substr($$0, at + length(target)) } { print }'

# $(call spare_fault_unpin,CELL,PIN): the pin taken off its net
spare_fault_unpin = sed 's/ ( $(1) $(2) )//'

# a group mirrored through the die centre as one block. Its neighbours must leave cells beyond the radius
# without it, which at the spare partition holds for the east column (groups 6 to 11) and for no group of the
# west column.
SPARE_CHECK_FAULT_MOVE ?= 11
spare_fault_move = awk -v group=spare_$(SPARE_CHECK_FAULT_MOVE)_ '/^DIEAREA/ { x_sum = $$3 + $$7; y_sum = $$4 + $$8 } \
  /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
  inside && $$1 == "-" && index($$2, group) == 1 { for (i = 3; i < NF - 2; i++) if ($$i == "PLACED" || $$i == "FIXED") { \
    if (!moved) { dx = x_sum - 2 * $$(i + 2); dy = y_sum - 2 * $$(i + 3); moved = 1 } $$(i + 2) += dx; $$(i + 3) += dy } } { print }'

# $(call spare_fault,NAME,SPOIL,ITEM,FINDING[,ARGS]): SPOIL reads the DEF and writes the copy NAME.def
define spare_fault
@$(2) $(SPARE_CHECK_DEF) > $(SPARE_CHECK_FAULT_DIR)/$(1).def
@if $(SPARE_CHECK) --def $(SPARE_CHECK_FAULT_DIR)/$(1).def $(5) > $(SPARE_CHECK_FAULT_DIR)/$(1).log 2>&1; then \
  echo "spare-check-fault: $(1) passed, which it must not"; exit 1; \
elif grep -q "^FAIL $(3):" $(SPARE_CHECK_FAULT_DIR)/$(1).log && grep -q -F "$(4)" $(SPARE_CHECK_FAULT_DIR)/$(1).log; then \
  echo "spare-check-fault: $(1) failed $(3) as required: $$(grep -m 1 -F "$(4)" $(SPARE_CHECK_FAULT_DIR)/$(1).log | sed 's/^ *//')"; \
else \
  echo "spare-check-fault: $(1) failed without '$(3)' and '$(4)'"; tail -5 $(SPARE_CHECK_FAULT_DIR)/$(1).log; exit 1; \
fi
endef

# the cfg copy of the config takes every register for a cfg_clk synchronizer stage
spare-check-fault: $(SPARE_CHECK_DEF)
	@mkdir -p $(SPARE_CHECK_FAULT_DIR)
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) > $(SPARE_CHECK_FAULT_DIR)/clean.log
	$(call spare_fault,count,$(call spare_fault_remove,$(spare_fault_gate)),count,spare_$(SPARE_CHECK_FAULT_GROUP): 0 cells of)
	$(call spare_fault,coverage,$(spare_fault_move),coverage,cells beyond)
	$(call spare_fault,output,$(call spare_fault_attach,$(spare_fault_gate),Y),gate wiring,$(spare_fault_gate)/Y drives)
	$(call spare_fault,input,$(call spare_fault_attach,$(spare_fault_gate),A),gate wiring,$(spare_fault_gate)/A is on)
	$(call spare_fault,data,$(call spare_fault_attach,$(spare_fault_flop),D),flop wiring,$(spare_fault_flop)/D is on)
	$(call spare_fault,chain,$(call spare_fault_unpin,$(spare_fault_flop),SI),chains,$(spare_fault_flop) is on no chain)
	$(call spare_fault,observe,$(call spare_fault_join,$(spare_fault_gate),A,$(spare_fault_flop) QN),flop wiring,$(spare_fault_flop)/QN reaches)
	$(call spare_fault,clock,$(call spare_fault_attach,$(spare_fault_flop),CLK),flop wiring,$(spare_fault_flop)/CLK)
	$(call spare_fault,enable,$(call spare_fault_attach,$(spare_fault_flop),SE),flop wiring,$(spare_fault_flop)/SE)
	@sed '$$a export SPARE_CFG_SYNC = *' $(SPARE_CHECK_CONFIG) > $(SPARE_CHECK_FAULT_DIR)/cfg.mk
	$(call spare_fault,cfg,cat,cfg_clk,cfg_clk spare flop,--config $(SPARE_CHECK_FAULT_DIR)/cfg.mk)

# a changed top: the change list of a metal-only change names the used spares, and the final database's
# dont_touch comes as a table from a session of the layout tool, since the DEF does not carry it
SPARE_CHECK_CHANGES ?=
SPARE_CHECK_DATABASE ?= $(basename $(SPARE_CHECK_DEF)).odb
SPARE_CHECK_DONT_TOUCH ?=
SPARE_DONT_TOUCH_ORFS ?= $(SPARE_TOP_ORFS)
SPARE_DONT_TOUCH_WORK ?= $(dir $(SPARE_CHECK_DONT_TOUCH))session

SPARE_CHANGED_CHECK = $(SPARE_CHECK) --changes $(SPARE_CHECK_CHANGES)

.PHONY: spare-dont-touch spare-check-changed spare-check-changed-fault
spare-dont-touch:
	@test -n "$(SPARE_CHECK_DONT_TOUCH)" || { echo "spare-dont-touch: no table named"; exit 1; }
	@test -f $(SPARE_CHECK_DATABASE) || { echo "spare-dont-touch: no database $(SPARE_CHECK_DATABASE)"; exit 1; }
	@mkdir -p $(SPARE_DONT_TOUCH_WORK) && rm -f $(SPARE_CHECK_DONT_TOUCH)
	$(SPARE_DONT_TOUCH_ORFS) run NUM_CORES=1 WORK_HOME=$(abspath $(SPARE_DONT_TOUCH_WORK)) RUN_SCRIPT=$(CURDIR)/scripts/spare_dont_touch.tcl \
	  RUN_LOG_NAME_STEM=dont_touch SPARE_DONT_TOUCH_DB=$(abspath $(SPARE_CHECK_DATABASE)) \
	  SPARE_DONT_TOUCH_OUT=$(abspath $(SPARE_CHECK_DONT_TOUCH)) > $(SPARE_DONT_TOUCH_WORK)/dont_touch.log 2>&1 \
	  || { tail -5 $(SPARE_DONT_TOUCH_WORK)/dont_touch.log; exit 1; }
	@grep "^spare-dont-touch:" $(SPARE_DONT_TOUCH_WORK)/dont_touch.log && test -s $(SPARE_CHECK_DONT_TOUCH)

spare-check-changed:
	@test -n "$(SPARE_CHECK_CHANGES)" -a -n "$(SPARE_CHECK_DONT_TOUCH)" || { echo "spare-check-changed: no change list or dont_touch table given"; exit 1; }
	$(if $(SPARE_CHECK_LIST),@mkdir -p $(dir $(SPARE_CHECK_LIST)))
	$(SPARE_CHANGED_CHECK) --def $(SPARE_CHECK_DEF) --dont-touch $(SPARE_CHECK_DONT_TOUCH) $(if $(SPARE_CHECK_LIST),--list $(SPARE_CHECK_LIST))

# the first used gate and the used flop of the change list, an unused nand2 and a tie net of an unused group
spare_used_gate = $(shell awk -F'\t' '$$1 ~ /^spare_[0-9]+_/ && $$1 !~ /_(sdfh|tielo|tiehi)$$/ { print $$1; exit }' $(SPARE_CHECK_CHANGES))
spare_used_pin = $(shell awk -F'\t' -v gate=$(spare_used_gate) '$$1 == gate { print $$2; exit }' $(SPARE_CHECK_CHANGES))
spare_used_flop = $(shell awk -F'\t' '$$1 ~ /^spare_[0-9]+_sdfh$$/ { print $$1; exit }' $(SPARE_CHECK_CHANGES))
spare_unused_gate = $(shell awk -F'\t' 'NR == FNR { used[$$1] = 1; next } \
  $$1 == "instance" && $$2 ~ /_nand2$$/ && !($$2 in used) { print $$2; exit }' $(SPARE_CHECK_CHANGES) $(SPARE_CHECK_DONT_TOUCH))
spare_unused_tie_net = $(shell awk -F'\t' 'NR == FNR { if (split($$1, part, "_") == 3) used[part[2]] = 1; next } \
  $$1 == "net" && split($$2, part, "_") == 4 && $$2 ~ /_tie_low$$/ && !(part[2] in used) { print $$2; exit }' \
  $(SPARE_CHECK_CHANGES) $(SPARE_CHECK_DONT_TOUCH))

# $(call spare_changed_fault,NAME,SPOIL,ITEM,FINDING,CHANGES,DONT_TOUCH): the DEF copy gets the database beside
# it by a link, which the check asks of the dont_touch table
define spare_changed_fault
@ln -sfn $(abspath $(SPARE_CHECK_DATABASE)) $(SPARE_CHECK_FAULT_DIR)/$(1).odb
$(call spare_fault,$(1),$(2),$(3),$(4),--changes $(5) --dont-touch $(6))
endef

# release 1.3's spoiled copies, which touch only unused spares of group SPARE_CHECK_FAULT_GROUP, and the changed
# top's own copies of the DEF, the change list or the dont_touch table must each fail with its own finding
SPARE_CHECK_FAULT_NAMES := count coverage output input data chain observe clock enable cfg

spare-check-changed-fault:
	@test -n "$(SPARE_CHECK_CHANGES)" -a -n "$(SPARE_CHECK_DONT_TOUCH)" || { echo "spare-check-changed-fault: no change list or dont_touch table given"; exit 1; }
	@mkdir -p $(SPARE_CHECK_FAULT_DIR)
	$(SPARE_CHANGED_CHECK) --def $(SPARE_CHECK_DEF) --dont-touch $(SPARE_CHECK_DONT_TOUCH) > $(SPARE_CHECK_FAULT_DIR)/clean.log
	@for name in $(SPARE_CHECK_FAULT_NAMES); do ln -sfn $(abspath $(SPARE_CHECK_DATABASE)) $(SPARE_CHECK_FAULT_DIR)/$$name.odb; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-check-fault \
	  SPARE_CHECK='$(SPARE_CHANGED_CHECK) --dont-touch $(SPARE_CHECK_DONT_TOUCH)' SPARE_CHECK_FAULT_DIR=$(SPARE_CHECK_FAULT_DIR)
	@for name in "used gate:$(spare_used_gate):$(spare_used_pin)" "used flop:$(spare_used_flop)" "unused nand2:$(spare_unused_gate)" \
	    "tie net of an unused group:$(spare_unused_tie_net)"; do \
	  case "$$name" in *: | *::) echo "spare-check-changed-fault: no $${name%%:*} found"; exit 1;; esac; done
	@awk -F'\t' -v OFS='\t' '$$1 == "instance" && $$2 == "$(spare_unused_gate)" { $$4 = 0 } 1' $(SPARE_CHECK_DONT_TOUCH) \
	  > $(SPARE_CHECK_FAULT_DIR)/cleared_gate.tsv
	$(call spare_changed_fault,cleared_gate,cat,dont_touch,$(spare_unused_gate) is unused and lost its dont_touch,$(SPARE_CHECK_CHANGES),$(SPARE_CHECK_FAULT_DIR)/cleared_gate.tsv)
	@awk -F'\t' -v OFS='\t' '$$1 == "net" && $$2 == "$(spare_unused_tie_net)" { $$4 = 0 } 1' $(SPARE_CHECK_DONT_TOUCH) \
	  > $(SPARE_CHECK_FAULT_DIR)/cleared_net.tsv
	$(call spare_changed_fault,cleared_net,cat,dont_touch,tie net $(spare_unused_tie_net) of,$(SPARE_CHECK_CHANGES),$(SPARE_CHECK_FAULT_DIR)/cleared_net.tsv)
	$(call spare_changed_fault,miswired,$(call spare_fault_unpin,$(spare_used_gate),$(spare_used_pin)),changes,$(spare_used_gate)/$(spare_used_pin) is on no net,$(SPARE_CHECK_CHANGES),$(SPARE_CHECK_DONT_TOUCH))
	@awk -F'\t' '$$1 != "$(spare_used_gate)"' $(SPARE_CHECK_CHANGES) > $(SPARE_CHECK_FAULT_DIR)/unlisted.tsv
	$(call spare_changed_fault,unlisted,cat,gate wiring,which the change list does not name,$(SPARE_CHECK_FAULT_DIR)/unlisted.tsv,$(SPARE_CHECK_DONT_TOUCH))
	$(call spare_changed_fault,used_chain,$(call spare_fault_unpin,$(spare_used_flop),SI),chains,$(spare_used_flop) is on no chain,$(SPARE_CHECK_CHANGES),$(SPARE_CHECK_DONT_TOUCH))
