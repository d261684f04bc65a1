# Utilization of the slice and the summed IR drop of both levels

CHECKS := $(BUILD)/checks
IR_SLICE_REPORT ?= $(BUILD)/signoff/$(SLICE)/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json

.PHONY: utilization-slice test-utilization ir-total test-ir-total ir-layers-top ir-map-top

utilization-slice:
	mkdir -p $(CHECKS)
	$(call layout_check,$(SLICE),scripts/utilization.tcl,2_floorplan,) 2>&1 | tee $(CHECKS)/utilization_2_floorplan.log
	$(call layout_check,$(SLICE),scripts/utilization.tcl,6_final,) 2>&1 | tee $(CHECKS)/utilization_6_final.log

# Show that the utilization check fails on a routed slice with too many cells
test-utilization:
	mkdir -p $(CHECKS)
	@if $(call layout_check,$(SLICE),scripts/utilization.tcl,6_final,$(abspath tests/cases/utilization_over.tcl)) \
	  > $(CHECKS)/utilization_over.log 2>&1; then \
	  echo "FAIL: the utilization check passed a slice with too many cells"; exit 1; \
	fi
	@grep "^TARGET MISSED: utilization at 6_final" $(CHECKS)/utilization_over.log \
	  || { echo "FAIL: the utilization check stopped without a missed target"; exit 1; }
	@echo "The utilization check caught the slice with too many cells"

ir-total:
	mkdir -p $(CHECKS)
	python3 scripts/ir_total.py $(IR_SLICE_REPORT) $(IR_TOP_REPORT) | tee $(CHECKS)/ir_total.txt

# Show that the IR check fails on a summed drop over the limit
test-ir-total:
	mkdir -p $(CHECKS)
	@if python3 scripts/ir_total.py tests/cases/ir_slice_report.json tests/cases/ir_top_report.json \
	  > $(CHECKS)/ir_total_over.log 2>&1; then \
	  echo "FAIL: the IR check passed a summed drop over the limit"; exit 1; \
	fi
	@grep "^TARGET MISSED: VDD" $(CHECKS)/ir_total_over.log \
	  || { echo "FAIL: the IR check stopped without a missed rail"; exit 1; }
	@echo "The IR check caught the summed drop over the limit"

# Split the top's worst IR drop by layer: the sign-off run's layout solved as drawn and with each
# level made ideal in turn, four at a time (about 9 GB and 5 minutes each)
IR_LAYERS_NET ?= VDD
IR_LAYERS_LEVELS ?= none M9 V8 M8 V7 M7 V6 M6
IR_LAYERS_RUN ?= $(BUILD)/signoff/$(TOP)
ir-layers-top:
	mkdir -p $(CHECKS)/ir_layers
	echo $(IR_LAYERS_LEVELS) | tr ' ' '\n' | xargs -P 4 -I LEVEL sh -c '\
	  IR_DB=$(abspath $(IR_LAYERS_RUN))/layout/final.odb IR_NET=$(IR_LAYERS_NET) \
	  IR_POWER=$(abspath $(IR_LAYERS_RUN))/ir/$(IR_LAYERS_NET).tcl IR_SOURCES=$(abspath $(TOP_RESULTS))/power_sources.toml \
	  IR_IDEAL=LEVEL IR_OUT=$(abspath $(CHECKS))/ir_layers/$(IR_LAYERS_NET)_LEVEL.csv CHECK_STAGE=6_final \
	  SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) DESIGN_NAME=$(TOP) RESULTS_DIR=$(abspath $(TOP_RESULTS)) \
	  LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -threads 1 -no_splash -exit scripts/ir_layers.tcl > $(CHECKS)/ir_layers/$(IR_LAYERS_NET)_LEVEL.log 2>&1'
	python3 scripts/ir_layers_table.py $(IR_LAYERS_NET) $(CHECKS)/ir_layers $(IR_LAYERS_LEVELS) | tee $(CHECKS)/ir_layers_$(IR_LAYERS_NET).txt

# Draw the drop map of each rail from the sign-off run's IR results
ir-map-top:
	mkdir -p $(CHECKS)
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py --voltages $(IR_LAYERS_RUN)/ir/$$net.voltage.csv --def $(TOP_RESULTS)/6_final.def \
	    --net $$net --png $(CHECKS)/ir_map_$$net.png | tee $(CHECKS)/ir_map_$$net.txt || exit 1; \
	done
