# Flat timing across the top and its slices

FLAT := $(BUILD)/flat
FLAT_THREADS ?= 3
FLAT_TOP_RESULTS ?= $(BUILD)/wbd/results
FLAT_SLICE_RESULTS ?= $(BUILD)/wbd_slice/results
FLAT_SIGNOFF_RUNS ?= $(BUILD)/signoff

.PHONY: flat-timing test-flat-timing

flat-timing: THREADS := $(FLAT_THREADS)

# Time each mode at each corner in a session of its own, then gather the reports
flat-timing:
	mkdir -p $(FLAT)
	status=0; for corner in SS FF; do for mode in func shift; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_DIR=$(abspath $(FLAT)) \
	  TOP_RESULTS=$(abspath $(FLAT_TOP_RESULTS)) SLICE_RESULTS=$(abspath $(FLAT_SLICE_RESULTS)) \
	  SIGNOFF_RUNS=$(abspath $(FLAT_SIGNOFF_RUNS)) \
	  $(call layout_check,wbd,scripts/flat_timing.tcl,6_final,) 2>&1 | tee $(FLAT)/$${mode}_$$corner.log || status=1; \
	done; done; \
	cat $(foreach run,func_SS shift_SS func_FF shift_FF,$(FLAT)/$(run).rpt) > $(FLAT)/summary.txt; \
	grep -h "^Worst port\|^TARGET MISSED" $(foreach run,func_SS shift_SS func_FF shift_FF,$(FLAT)/$(run).log) >> $(FLAT)/summary.txt; \
	exit $$status

# Show that flat timing fails on a leaf budget that leaves the top too little time
test-flat-timing: THREADS := $(FLAT_THREADS)
test-flat-timing:
	mkdir -p $(FLAT)/bad
	@if FLAT_CORNER=SS FLAT_MODE=func FLAT_DIR=$(abspath $(FLAT))/bad FLAT_BUDGETS=$(abspath tests/cases/flat_leaf_budget.sdc) \
	  TOP_RESULTS=$(abspath $(FLAT_TOP_RESULTS)) SLICE_RESULTS=$(abspath $(FLAT_SLICE_RESULTS)) \
	  SIGNOFF_RUNS=$(abspath $(FLAT_SIGNOFF_RUNS)) \
	  $(call layout_check,wbd,scripts/flat_timing.tcl,6_final,) > $(FLAT)/bad/func_SS.log 2>&1; then \
	  echo "FAIL: flat timing passed a leaf budget that leaves the top too little time"; exit 1; \
	fi
	@grep "^TARGET MISSED: u_slice_[0-3] leaf" $(FLAT)/bad/func_SS.log | head -4 \
	  || { echo "FAIL: flat timing stopped without a leaf port outside its budget"; exit 1; }
	@echo "Flat timing caught the leaf budget that leaves the top too little time"

# Clock arrival, insertion and slew of every level in each mode at each corner
CLOCK_LEVELS := $(BUILD)/clock_levels
FLAT_CLOCK_ENV = FLAT_DIR=$(abspath $(CLOCK_LEVELS)) TOP_RESULTS=$(abspath $(FLAT_TOP_RESULTS)) SLICE_RESULTS=$(abspath $(FLAT_SLICE_RESULTS)) \
	  SIGNOFF_RUNS=$(abspath $(FLAT_SIGNOFF_RUNS))

.PHONY: clock-levels test-clock-levels

clock-levels: THREADS := $(FLAT_THREADS)
test-clock-levels: THREADS := $(FLAT_THREADS)

clock-levels:
	mkdir -p $(CLOCK_LEVELS)
	status=0; for corner in SS FF; do for mode in func shift; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode $(FLAT_CLOCK_ENV) \
	  $(call layout_check,wbd,scripts/clock_levels.tcl,6_final,) 2>&1 | tee $(CLOCK_LEVELS)/$${mode}_$$corner.log || status=1; \
	done; done; \
	grep -h "^Clock across the levels [a-z]* [A-Z]*:\|^TARGET MISSED" $(CLOCK_LEVELS)/*_SS.log $(CLOCK_LEVELS)/*_FF.log > $(CLOCK_LEVELS)/summary.txt; \
	cat $(CLOCK_LEVELS)/summary.txt; exit $$status

# Show that the clock check fails on a slice clocked 100 ps late
test-clock-levels:
	mkdir -p $(CLOCK_LEVELS)/bad
	@if FLAT_CORNER=SS FLAT_MODE=func $(subst $(abspath $(CLOCK_LEVELS)),$(abspath $(CLOCK_LEVELS))/bad,$(FLAT_CLOCK_ENV)) \
	  $(call layout_check,wbd,scripts/clock_levels.tcl,6_final,$(abspath tests/cases/clock_late_slice.tcl)) \
	  > $(CLOCK_LEVELS)/bad/func_SS.log 2>&1; then \
	  echo "FAIL: the clock check passed a slice clocked late"; exit 1; \
	fi
	@grep "^TARGET MISSED: u_slice_1 mean from top" $(CLOCK_LEVELS)/bad/func_SS.log \
	  || { echo "FAIL: the clock check stopped without missing u_slice_1's mean"; exit 1; }
	@echo "The clock check caught the late slice"
