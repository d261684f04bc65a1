# Flat timing across the top and its slices

FLAT := $(BUILD)/flat
FLAT_THREADS ?= 3
FLAT_TOP_RESULTS ?= $(BUILD)/wbd/results
FLAT_SLICE_RESULTS ?= $(BUILD)/wbd_slice/results

.PHONY: flat-timing

flat-timing: THREADS := $(FLAT_THREADS)

# Time each mode at each corner in a session of its own, then gather the reports
flat-timing:
	mkdir -p $(FLAT)
	for corner in SS FF; do for mode in func shift; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_DIR=$(abspath $(FLAT)) \
	  TOP_RESULTS=$(abspath $(FLAT_TOP_RESULTS)) SLICE_RESULTS=$(abspath $(FLAT_SLICE_RESULTS)) \
	  $(call layout_check,wbd,scripts/flat_timing.tcl,6_final,) 2>&1 | tee $(FLAT)/$${mode}_$$corner.log || exit 1; \
	done; done
	cat $(foreach run,func_SS shift_SS func_FF shift_FF,$(FLAT)/$(run).rpt) > $(FLAT)/summary.txt
	grep -h "^Worst port" $(FLAT)/func_SS.log $(FLAT)/func_FF.log >> $(FLAT)/summary.txt
