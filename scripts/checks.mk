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

# Sort the top's hold buffers by path class at a stage
# The targets read a saved stage without rebuilding it, so that their own thread count stays out of
# the stages' content stamps.
HOLD_STAGE ?= 6_final
HOLD_THREADS ?= 4
.PHONY: hold-buffers-top test-hold-buffers

hold-buffers-top test-hold-buffers: THREADS := $(HOLD_THREADS)

hold-buffers-top:
	mkdir -p $(CHECKS)
	SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) $(call layout_check,$(TOP),scripts/hold_buffers.tcl,$(HOLD_STAGE),) \
	  2>&1 | tee $(CHECKS)/hold_buffers_$(HOLD_STAGE).txt

# Show that the sort fails on a hold buffer that reaches no path
test-hold-buffers:
	mkdir -p $(CHECKS)
	@if SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	  $(call layout_check,$(TOP),scripts/hold_buffers.tcl,$(HOLD_STAGE),$(abspath tests/cases/hold_buffer_open.tcl)) \
	  > $(CHECKS)/hold_buffers_open.log 2>&1; then \
	  echo "FAIL: the hold buffer sort passed a buffer that reaches no path"; exit 1; \
	fi
	@grep "^UNCLASSED: hold_case" $(CHECKS)/hold_buffers_open.log \
	  || { echo "FAIL: the hold buffer sort stopped without naming the open buffer"; exit 1; }
	@echo "The hold buffer sort caught the buffer that reaches no path"

# Hold timing of the top at FF as the routing repair saw it and as sign-off times it
# The global route stage reads its constraints once its wires are estimated, and its report names
# the register that the port delays count from. OpenROAD reads only the sign-off run's own database,
# so the sign-off session names it.
HOLD := $(BUILD)/hold
HOLD_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
HOLD_PATHS ?= leaf5_data[108] u_fill.head_data[86]$$_DFF_P_/D u_fill.back_data[86]$$_DFF_P_/D u_desc.start[6]$$_DFF_P_/D \
  u_crossbar.g_slice[0].stationed_data[75]$$_DFF_P_/SI \
  u_crossbar.g_slice[2].stationed_data[195]$$_DFF_P_/D u_status.entry_code[5][0]$$_DFFE_PP_/SI
HOLD_FLOW_ENV = HOLD_OUT=$(abspath $(HOLD)) HOLD_SESSION=flow SLICE_VIEWS=$(abspath $(TOP_BUDGET_VIEWS))
HOLD_SIGNOFF_ENV = HOLD_OUT=$(abspath $(HOLD)) HOLD_SESSION=signoff SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  HOLD_DATABASE=$(HOLD_SIGNOFF)/layout/final.odb HOLD_PARASITICS=$(HOLD_SIGNOFF)/parasitics/FF.spef \
  HOLD_COMPARE=$(HOLD_SIGNOFF)/timing/func/FF/sta.tsv DESIGN_NAME=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$(abspath $(TOP_RESULTS)) CHECK_STAGE=6_final LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS))
.PHONY: hold-timing-top test-hold-timing

hold-timing-top test-hold-timing: THREADS := $(HOLD_THREADS)

hold-timing-top:
	mkdir -p $(HOLD)
	reference=$$(sed -n 's/^Port delays count from: //p' $(TOP_REPORTS)/global_route.rpt); \
	test -n "$$reference" || { echo "FAIL: the global route report names no reference register"; exit 1; }; \
	$(HOLD_FLOW_ENV) HOLD_NAME=global_route HOLD_PARASITICS=global_routing HOLD_REFERENCE="$$reference" \
	  HOLD_COMPARE=$(HOLD_SIGNOFF)/timing/func/FF/sta.tsv HOLD_PATHS='$(HOLD_PATHS)' \
	  $(call layout_check,$(TOP),scripts/hold_timing.tcl,5_1_global_route,) 2>&1 | tee $(HOLD)/global_route.log
	$(HOLD_SIGNOFF_ENV) HOLD_NAME=signoff HOLD_PATHS='$(HOLD_PATHS)' \
	  openroad -threads $(HOLD_THREADS) -no_splash -exit scripts/hold_timing.tcl 2>&1 | tee $(HOLD)/signoff.log
	HOLD_OUT=$(abspath $(HOLD)) HOLD_SESSION=flat HOLD_NAME=flat SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	  $(call layout_check,$(TOP),scripts/hold_timing.tcl,6_final,) 2>&1 | tee $(HOLD)/flat.log
	grep -h "^Hold timing\|^Reference\|^Clock at\|^Worst\|^Terms\|^50 worst" \
	  $(HOLD)/global_route.log $(HOLD)/signoff.log $(HOLD)/flat.log | tee $(HOLD)/summary.txt

# Show that the sign-off session fails without the sign-off run's parasitics
test-hold-timing:
	mkdir -p $(HOLD)/bad
	@if $(subst $(HOLD_SIGNOFF)/parasitics,$(abspath $(HOLD))/bad,$(HOLD_SIGNOFF_ENV)) HOLD_NAME=bad \
	  openroad -threads $(HOLD_THREADS) -no_splash -exit scripts/hold_timing.tcl > $(HOLD)/bad/signoff.log 2>&1; then \
	  echo "FAIL: the sign-off session ran without parasitics"; exit 1; \
	fi
	@grep "missing input .*FF.spef" $(HOLD)/bad/signoff.log \
	  || { echo "FAIL: the sign-off session stopped without naming the missing parasitics"; exit 1; }
	@echo "The sign-off session stopped on the missing parasitics"

# Reference register of each slice stage against sign-off's, at SS and FF on sign-off's parasitics
.PHONY: reference-registers-slice
reference-registers-slice:
	mkdir -p $(CHECKS)
	for corner in SS FF; do \
	  REFERENCE_CORNER=$$corner REFERENCE_SPEF=$(abspath $(SLICE_PARASITICS))/parasitics/$$corner.spef \
	  REFERENCE_TIMING=$(abspath $(SIGNOFF_RUNS))/$(SLICE)/timing/func/$$corner/sta.tsv \
	  REPORTS_DIR=$(abspath $(BUILD)/$(SLICE)/reports) SDC_FILE=$(abspath $(SLICE_SDC)) \
	  $(call layout_check,$(SLICE),scripts/reference_registers.tcl,6_final,) || exit 1; \
	done 2>&1 | grep -v "^\[\|^read \|generated-by" | tee $(CHECKS)/reference_registers_slice.txt; \
	test $${PIPESTATUS[0]} -eq 0

# Clock network power of a top stage in the sustained run
# The tree cells that a stage built anew take their branch's activity from the top's last sign-off run,
# so candidate trees can be judged at the clock stage before routing.
CLOCK_STAGE ?= 6_final
CLOCK_ACTIVITY ?= $(SIGNOFF_RUNS)/$(TOP)/activity/activity.tcl
.PHONY: clock-power-top test-clock-power

clock-power-top test-clock-power: THREADS := $(HOLD_THREADS)

clock-power-top:
	mkdir -p $(CHECKS)
	SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) SDC_FILE=$(abspath $(TOP_SDC)) CLOCK_ACTIVITY=$(abspath $(CLOCK_ACTIVITY)) \
	  CLOCK_POWER_TABLE=$(abspath $(CHECKS))/clock_power_$(CLOCK_STAGE).tsv \
	  $(call layout_check,$(TOP),scripts/clock_power.tcl,$(CLOCK_STAGE),) 2>&1 | tee $(CHECKS)/clock_power_$(CLOCK_STAGE).log
	@grep -q "^Clock network power" $(CHECKS)/clock_power_$(CLOCK_STAGE).log

# Clock arrivals at every clock pin of the routed top on sign-off's parasitics, at SS and FF
# The top's registers must lie within ARRIVAL_SPREAD_LIMIT ps of each other at each corner.
ARRIVALS := $(BUILD)/clock_arrivals
ARRIVAL_SPREAD_LIMIT ?= 60
ARRIVAL_ENV = SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) ARRIVAL_SPREAD_LIMIT=$(ARRIVAL_SPREAD_LIMIT)
.PHONY: clock-arrivals-top test-clock-arrivals

clock-arrivals-top test-clock-arrivals: THREADS := $(HOLD_THREADS)

clock-arrivals-top:
	mkdir -p $(ARRIVALS)
	status=0; for corner in SS FF; do \
	  $(ARRIVAL_ENV) ARRIVAL_CORNER=$$corner ARRIVAL_SPEF=$(abspath $(SIGNOFF_RUNS))/$(TOP)/parasitics/$$corner.spef \
	  ARRIVAL_OUT=$(abspath $(ARRIVALS)) $(call layout_check,$(TOP),scripts/clock_arrivals.tcl,6_final,) \
	  2>&1 | tee $(ARRIVALS)/$$corner.log || status=1; \
	done; \
	grep -h "^registers\|^banks\|^slices\|^target met\|^TARGET MISSED" $(ARRIVALS)/SS.log $(ARRIVALS)/FF.log; exit $$status

# Show that the arrival check fails on a register clocked 100 ps late
test-clock-arrivals:
	$(call bad_case,$(ARRIVAL_ENV) ARRIVAL_CORNER=SS ARRIVAL_SPEF=$(abspath $(SIGNOFF_RUNS))/$(TOP)/parasitics/SS.spef \
	  ARRIVAL_OUT=$(abspath $(ARRIVALS))/bad $(call layout_check,$(TOP),scripts/clock_arrivals.tcl,6_final,$(abspath tests/cases/clock_late_register.tcl)),\
	  $(ARRIVALS)/bad/SS.log,"TARGET MISSED: the top's registers spread over")

# Sort the routed top's clock tree by size and gating, with sign-off's power of each group
.PHONY: clock-tree-top
clock-tree-top:
	$(MAKE) --no-print-directory clock-power-top CLOCK_STAGE=6_final > /dev/null
	python3 scripts/clock_tree_table.py --tree $(CHECKS)/clock_power_6_final.tsv \
	  --power $(SIGNOFF_RUNS)/$(TOP)/power/instances.tsv | tee $(CHECKS)/clock_tree_6_final.txt; \
	test $${PIPESTATUS[0]} -eq 0

# Show that the estimate stops on an activity file that gives the clock pin no activity
test-clock-power:
	mkdir -p $(CHECKS)/bad
	grep -v '^set "::so::activity(clk)"' $(CLOCK_ACTIVITY) > $(CHECKS)/bad/activity_no_clock.tcl
	$(call bad_case,$(MAKE) --no-print-directory clock-power-top CLOCK_ACTIVITY=$(CHECKS)/bad/activity_no_clock.tcl,\
	  $(CHECKS)/bad/clock_power.log,"gives no activity for clk")

# Release targets of the top's hold recovery
# This build's hold buffer sort, and those of the two builds with small changes that the run
# record names (HOLD_VARIANTS, committed under runs/hold_buffers), against release 1.0's figures.
.PHONY: release-targets test-release-targets
HOLD_VARIANTS ?= density_0.68 density_0.72
RELEASE_TARGETS = python3 scripts/release_targets.py --slice-netlist $(SLICE_RESULTS)/6_final.v --flat $(FLAT) \
  --report $(SIGNOFF_RUNS)/$(TOP)/report.json --baseline runs/hold_buffers/release-1.0-baseline.csv \
  --slice-report $(SIGNOFF_RUNS)/$(SLICE)/report.json --slice-baseline runs/hold_buffers/release-1.1-slice-baseline.csv \
  $(foreach variant,$(HOLD_VARIANTS),--hold $(variant)=runs/hold_buffers/$(variant)_6_final.txt) \
  --top-baseline runs/hold_buffers/release-1.2-top-baseline.csv --arrivals $(ARRIVALS) \
  --insertion $(RELEASE_INSERTION)

# The top's views are defined with the hand-off, which make reads after this file
RELEASE_INSERTION := $(BUILD)/$(TOP)/top_views/$(TOP)_SS_insertion.tcl

release-targets: $(RELEASE_INSERTION)
	$(MAKE) --no-print-directory hold-buffers-top HOLD_STAGE=6_final > /dev/null
	$(MAKE) --no-print-directory clock-arrivals-top > /dev/null
	$(RELEASE_TARGETS) --hold build=$(CHECKS)/hold_buffers_6_final.txt 2>&1 | tee $(CHECKS)/release_targets.txt

# Show that the target check fails on a build with one hold buffer too many, on a slice port with
# 19.9 ps of setup margin, on a slice whose hold at FF is 2.9 ps, and on a build with one die-input
# hold buffer too many
test-release-targets:
	mkdir -p $(CHECKS)/bad/flat
	sed 's/^all hold buffers *[0-9]*/all hold buffers 4001/' runs/hold_buffers/base_6_final.txt > $(CHECKS)/bad/hold_4001.txt
	$(call bad_case,$(RELEASE_TARGETS) --hold bad=$(CHECKS)/bad/hold_4001.txt,$(CHECKS)/bad/release_targets.log,\
	  "TARGET MISSED: hold buffers 4001 over 4000")
	cp $(FLAT)/ports_*.txt $(FLAT)/summary.txt $(CHECKS)/bad/flat/
	awk '!done && $$1 == "u_slice_2" { $$7 = "19.9"; done = 1 } { print }' $(FLAT)/ports_func_SS.txt > $(CHECKS)/bad/flat/ports_func_SS.txt
	$(call bad_case,$(subst --flat $(FLAT),--flat $(CHECKS)/bad/flat,$(RELEASE_TARGETS)) \
	  --hold build=runs/hold_buffers/base_6_final.txt,$(CHECKS)/bad/release_targets_flat.log,\
	  "TARGET MISSED: func SS setup margin 19.9 ps at u_slice_2")
	sed 's/"hold_slack_func_FF_ns": *-\{0,1\}[0-9][0-9.e-]*/"hold_slack_func_FF_ns": 0.0029/' $(SIGNOFF_RUNS)/$(SLICE)/report.json \
	  > $(CHECKS)/bad/slice_report.json
	$(call bad_case,$(subst $(SIGNOFF_RUNS)/$(SLICE)/report.json,$(CHECKS)/bad/slice_report.json,$(RELEASE_TARGETS)) \
	  --hold build=runs/hold_buffers/base_6_final.txt,$(CHECKS)/bad/release_targets_slice.log,\
	  "TARGET MISSED: slice hold 2.9 ps in func at FF")
	sed 's/^\(die inputs to top registers and banks *\)[0-9]*/\11201/' runs/hold_buffers/base_6_final.txt > $(CHECKS)/bad/hold_die_1201.txt
	$(call bad_case,$(RELEASE_TARGETS) --hold bad=$(CHECKS)/bad/hold_die_1201.txt,$(CHECKS)/bad/release_targets_die.log,\
	  "TARGET MISSED: build bad: die inputs to top registers and banks 1201 over 1200")
	@echo "The target check caught the build with 4,001 hold buffers, the port 19.9 ps inside its budget, the slice's 2.9 ps of hold and the 1,201 die-input hold buffers"
