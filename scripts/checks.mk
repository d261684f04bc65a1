# Utilization of the slice and the summed IR drop of both levels

CHECKS := $(BUILD)/checks
IR_SLICE_REPORT ?= $(BUILD)/signoff/$(SLICE)/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json

.PHONY: utilization-slice test-utilization ir-total test-ir-total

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
