IR_MAPS_PARTITION ?= $(BUILD)/signoff/$(PARTITION)
IR_MAPS_TOP ?= $(BUILD)/signoff/$(TOP)
IR_MAPS_OUT ?= $(BUILD)/ir_maps
# --allow-excess lists the limits exceeded without failing
IR_MAPS_FLAGS ?=
IR_MAPS = $(PYTHON) scripts/ir_maps.py

.PHONY: ir-maps ir-maps-fault

ir-maps:
	$(IR_MAPS) --partition $(IR_MAPS_PARTITION) --top $(IR_MAPS_TOP) --out $(IR_MAPS_OUT) $(IR_MAPS_FLAGS)

# spoiled copies of the partition's voltage file must stop the maps
# the intact copy must pass, so that each failure comes from its fault
IR_FAULT := $(IR_MAPS_OUT)/fault
IR_FAULT_CASES := intact cut lost text altered column empty

ir-maps-fault:
	rm -rf $(IR_FAULT)
	for case in $(IR_FAULT_CASES); do \
	  mkdir -p $(IR_FAULT)/$$case/ir; \
	  ln -s $(abspath $(IR_MAPS_PARTITION))/layout $(IR_FAULT)/$$case/layout; \
	  ln -s $(abspath $(IR_MAPS_PARTITION))/ir/* $(IR_FAULT)/$$case/ir/; \
	  rm $(IR_FAULT)/$$case/ir/VDD.voltage.csv; \
	done
	cp $(IR_MAPS_PARTITION)/ir/VDD.voltage.csv $(IR_FAULT)/intact/ir/
	{ head -n 1000 $(IR_MAPS_PARTITION)/ir/VDD.voltage.csv; \
	  sed -n 1001p $(IR_MAPS_PARTITION)/ir/VDD.voltage.csv | cut -c 1-20 | tr -d '\n'; } > $(IR_FAULT)/cut/ir/VDD.voltage.csv
	head -n -1 $(IR_MAPS_PARTITION)/ir/VDD.voltage.csv > $(IR_FAULT)/lost/ir/VDD.voltage.csv
	sed '500s/,[^,]*$$/,0.69x/' $(IR_MAPS_PARTITION)/ir/VDD.voltage.csv > $(IR_FAULT)/text/ir/VDD.voltage.csv
	sed '500s/,[^,]*$$/,0.600000/' $(IR_MAPS_PARTITION)/ir/VDD.voltage.csv > $(IR_FAULT)/altered/ir/VDD.voltage.csv
	sed '1s/Voltage/Volts/' $(IR_MAPS_PARTITION)/ir/VDD.voltage.csv > $(IR_FAULT)/column/ir/VDD.voltage.csv
	head -n 1 $(IR_MAPS_PARTITION)/ir/VDD.voltage.csv > $(IR_FAULT)/empty/ir/VDD.voltage.csv
	$(IR_MAPS) --partition $(IR_FAULT)/intact --top $(IR_MAPS_TOP) --out $(IR_FAULT)/intact/maps --allow-excess \
	  > $(IR_FAULT)/intact.log
	@for case in cut:"fields against 6" lost:"instances with terminals against" text:"line does not parse: " \
	    altered:"but the run's log gives" column:"no column 'Voltage'" \
	    empty:"the rail has no terminals"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if $(IR_MAPS) --partition $(IR_FAULT)/$$name --top $(IR_MAPS_TOP) --out $(IR_FAULT)/$$name/maps --allow-excess \
	      > $(IR_FAULT)/$$name.log 2>&1; then \
	    echo "ir_maps.py passed the spoiled copy '$$name'"; exit 1; \
	  fi; \
	  grep "^FAIL input" $(IR_FAULT)/$$name.log; \
	  grep -q "^FAIL input: .*$$expected" $(IR_FAULT)/$$name.log || { echo "no FAIL line with '$$expected'"; exit 1; }; \
	done
