# Como-WBD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk

BUILD := build
STAMP := scripts/stamp

# Sources
PACKAGES := $(sort $(wildcard rtl/common/*_pkg.sv))
COMMON_RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/common/*.v rtl/common/*.sv)))
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.v rtl/slice/*.sv))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.v rtl/top/*.sv))
FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl)) $(LAYOUT_HOOKS)

# Slice partition
SLICE := wbd_slice
SLICE_MACROS := fakeregfile_64x64 fakeram7_64x256
SLICE_SDC := constraints/wbd_slice/func.sdc
SLICE_PARAMETERS := $(if $(EXTRACT_WIDTH),EXTRACT_WIDTH=$(EXTRACT_WIDTH))
SLICE_SYNTH := $(BUILD)/synth/$(SLICE)
SLICE_NETLIST := $(SLICE_SYNTH)/$(SLICE).v
SLICE_RESULTS := $(BUILD)/$(SLICE)/results

# Top level
TOP := wbd
TOP_MACROS := fakeram7_256x256
TOP_SDC := constraints/wbd/func.sdc
TOP_SYNTH := $(BUILD)/synth/$(TOP)
TOP_NETLIST := $(TOP_SYNTH)/$(TOP).v
TOP_RESULTS := $(BUILD)/$(TOP)/results

.PHONY: help synth synth-slice synth-top count-slice floorplan-slice place-slice \
  clock-slice global-route-slice route-slice final-slice gds-slice handoff-slice signoff-slice \
  picture-slice check-targets-slice test-targets test-flow-checks equiv-slice early-slice early-top \
  validate model ci ci-bench vt-share test-vt-share ci-slice clean-slice equiv-top test-equiv-top FORCE

help:
	@echo "synth-slice          synthesize the slice (EXTRACT_WIDTH=N overrides the RTL's width)"
	@echo "synth-top            synthesize the top level with the slice as a black box"
	@echo "count-slice          count the slice's cells by unit"
	@echo "floorplan-slice      floorplan, scan swap and power grid of the slice"
	@echo "place-slice          place the slice and stitch its scan chains"
	@echo "clock-slice          build the slice's clock tree and repair setup and hold"
	@echo "global-route-slice   route the slice globally and repair on its routes"
	@echo "route-slice          route the slice in detail"
	@echo "final-slice          fill the slice and write its final database, DEF, netlist and SPEF"
	@echo "gds-slice            merge the slice's GDS"
	@echo "handoff-slice        the slice's GDS, netlist, SPEF, abstract and timing views at SS, TT and FF"
	@echo "signoff-slice        whole sign-off of the routed slice"
	@echo "floorplan-top        floorplan of the top level"
	@echo "place-top            placement of the top level"
	@echo "clock-top            build the top's clock tree, the slices clocked early"
	@echo "global-route-top     route the top globally"
	@echo "route-top            route the top in detail"
	@echo "final-top            fill and write the top's final database and netlist"
	@echo "gds-top              stream the top's GDS with the slice as a child cell"
	@echo "picture-top          draw the top and its store region"
	@echo "check-targets-top    hold the top to the floorplan and scan targets"
	@echo "test-targets-top     show that the top's target check fails on each bad case"
	@echo "check-power-sources  compare the sign-off feed points with the floorplan's bumps"
	@echo "timing-top           the sign-off command's timing groups on the routed top"
	@echo "layout-top           the sign-off command's layout groups on the routed top"
	@echo "picture-slice        draw the routed slice"
	@echo "check-targets-slice  hold the slice to the floorplan and scan targets"
	@echo "test-targets         show that the target check fails on each bad case"
	@echo "test-flow-checks     show that the flow's checks fail on each bad case"
	@echo "equiv-slice        prove the placed slice netlist equal to the RTL"
	@echo "early-slice          early sign-off of the placed slice"
	@echo "early-top            early sign-off of the synthesized top level"
	@echo "scan-sim-slice       shift a pattern through every scan chain of the routed slice"
	@echo "scan-sim-top         shift a pattern through every die scan chain of the top"
	@echo "x-sim                four-state check of control outputs after reset"
	@echo "flat-timing          time the top and its four slices flat, with the per-instance port report"
	@echo "vt-share             SLVT share of each level against the 28% limit"
	@echo "clock-levels         clock insertion, skew and slew across the top and its slices"
	@echo "clock-arrivals-top   clock arrival at every clock pin of the top at SS and FF, and the registers' spread"
	@echo "utilization-slice    the slice's utilization at the floorplan and after routing"
	@echo "ir-total             the slice's and the top's IR drop added per rail"
	@echo "ir-layers-top        the top's worst IR drop with each layer made ideal in turn"
	@echo "ir-map-top           drop map of each rail from the top's sign-off run"
	@echo "handoff-top          the top's GDS, netlist, SPEF and constraints"
	@echo "handoff              every hand-off view of both levels, gathered with a file list"
	@echo "compare-views        each level's timing views at every corner and mode against its routed timing"
	@echo "check-handoff-constraints  each level's slack under the hand-off constraints against the project's"
	@echo "test-handoff-constraints   show that the comparison fails on a changed port delay"
	@echo "check-outline        every hand-off abstract and layout shape inside its level's outline"
	@echo "release-targets      the top's hold buffers, clock, setup, slice port margins, area and power against earlier releases"
	@echo "test-release-targets show that the target check fails on a build with 4,001 hold buffers"
	@echo "test-check-outline   show that the outline check fails on a pin outside the slice"
	@echo "signoff              every level to GDS, whole sign-off of each, and the project's own checks"
	@echo "validate             read every sign-off configuration"
	@echo "model                run the protocol models"
	@echo "ci                   every check of continuous integration"

# Synthesis
synth: synth-slice synth-top
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

$(SLICE_SYNTH)/inputs.sha: FORCE
	@$(STAMP) $@ "$(SLICE_PARAMETERS) $(THREADS)" $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk

$(SLICE_NETLIST): $(SLICE_SYNTH)/inputs.sha
	$(call synthesize,$(SLICE),$(SLICE_SYNTH),$(SLICE_RTL),$(SLICE_SDC),$(SLICE_MACROS),$(SLICE_PARAMETERS))

$(TOP_SYNTH)/inputs.sha: FORCE
	@$(STAMP) $@ "$(THREADS)" $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha
	$(call synthesize,$(TOP),$(TOP_SYNTH),$(TOP_RTL),$(TOP_SDC),$(TOP_MACROS),,$(SLICE))

count-slice: $(SLICE_NETLIST)
	tclsh scripts/count_cells.tcl $(SLICE_NETLIST) 2 | tee $(SLICE_SYNTH)/reports/units.txt

# Layout stages of one level, each redone when the content of its inputs changes
# $(call layout_stages,block,netlist,sdc)
define layout_stages
$(BUILD)/$(1)/floorplan.sha: $(2) FORCE
	@$$(STAMP) $$@ "$$(THREADS)" $(2) $(3) $$(FLOW_LIBRARY) $$(addprefix flow/$(1)/,setup.tcl floorplan.tcl pdn.tcl)

$(BUILD)/$(1)/results/2_floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	$$(call layout,$(1),floorplan,$(2),$(3))

$(BUILD)/$(1)/place.sha: $(BUILD)/$(1)/results/2_floorplan.odb FORCE
	@$$(STAMP) $$@ "$$(THREADS)" $$< $(3) $$(FLOW_LIBRARY) $$(addprefix flow/$(1)/,setup.tcl place.tcl)

$(BUILD)/$(1)/results/3_place.odb: $(BUILD)/$(1)/place.sha
	$$(call layout,$(1),place,$(2),$(3))
endef

$(eval $(call layout_stages,$(SLICE),$(SLICE_NETLIST),$(SLICE_SDC)))

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb
place-slice: $(SLICE_RESULTS)/3_place.odb
include flow/wbd/wbd.mk
include scripts/sim.mk
include scripts/flat.mk
include scripts/checks.mk

SLICE_PICTURE_STAGE ?= 5_2_route
picture-slice: $(SLICE_RESULTS)/$(SLICE_PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(SLICE_RESULTS)/$(SLICE_PICTURE_STAGE).def \
	  PNG=$(BUILD)/$(SLICE)/$(SLICE_PICTURE_STAGE).png \
	  openroad -no_splash -exit scripts/picture.tcl

clean-slice:
	rm -rf $(BUILD)/$(SLICE) $(SLICE_SYNTH)

# Slice clock tree, routing and final database, each stage redone when its inputs change
SLICE_SETUP := $(FLOW_LIBRARY) flow/$(SLICE)/setup.tcl $(SLICE_SDC)

$(BUILD)/$(SLICE)/clock.sha: $(SLICE_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(SLICE_SETUP) flow/$(SLICE)/clock.tcl

$(SLICE_RESULTS)/4_cts.odb: $(BUILD)/$(SLICE)/clock.sha
	$(call layout,$(SLICE),clock,$(SLICE_NETLIST),$(SLICE_SDC))

$(BUILD)/$(SLICE)/global_route.sha: $(SLICE_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(SLICE_SETUP) flow/$(SLICE)/route.tcl

$(SLICE_RESULTS)/5_1_global_route.odb: export ROUTE_STEP = global
$(SLICE_RESULTS)/5_1_global_route.odb: $(BUILD)/$(SLICE)/global_route.sha
	$(call layout,$(SLICE),route,$(SLICE_NETLIST),$(SLICE_SDC))
	cp $(BUILD)/$(SLICE)/logs/route.log $(BUILD)/$(SLICE)/logs/global_route.log

$(BUILD)/$(SLICE)/route.sha: $(SLICE_RESULTS)/5_1_global_route.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(SLICE_SETUP) flow/$(SLICE)/route.tcl

$(SLICE_RESULTS)/5_2_route.odb: export ROUTE_STEP = detailed
$(SLICE_RESULTS)/5_2_route.odb: $(BUILD)/$(SLICE)/route.sha
	$(call layout,$(SLICE),route,$(SLICE_NETLIST),$(SLICE_SDC))

$(BUILD)/$(SLICE)/finish.sha: $(SLICE_RESULTS)/5_2_route.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(SLICE_SETUP) flow/$(SLICE)/finish.tcl

$(SLICE_RESULTS)/6_final.odb: $(BUILD)/$(SLICE)/finish.sha
	$(call layout,$(SLICE),finish,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef: $(SLICE_RESULTS)/6_final.odb ;

# Slice GDS: the cells' layouts merged into the routed DEF, the SRAMs left as abstracts
PYTHON_EXE ?= python3
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLICE_CELL_GDS := $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SLICE_LEFS) \
	  --gds $(SLICE_CELL_GDS) --abstract 'fake*' --top $(SLICE) --out $@ 2>&1 | tee $(BUILD)/$(SLICE)/logs/gds.log

# Slice views for the top: the abstract, and one timing view a corner, each written in a session of its own
SLICE_VIEWS := $(BUILD)/$(SLICE)/views
SLICE_CORNERS := SS TT FF

# Extract the routed slice as sign-off does, with the kit's via resistances, for its views
# make handoff holds the whole sign-off run's extraction to this one.
SLICE_PARASITICS := $(BUILD)/signoff/$(SLICE)_parasitics
SLICE_PARASITICS_FILES := $(foreach corner,$(SLICE_CORNERS),$(SLICE_PARASITICS)/parasitics/$(corner).spef)

$(BUILD)/$(SLICE)/parasitics.sha: $(SLICE_RESULTS)/6_final.def FORCE
	@$(STAMP) $@ "$(THREADS)" $< signoff/$(SLICE).toml signoff/$(SLICE).limits.toml

$(SLICE_PARASITICS_FILES) &: $(BUILD)/$(SLICE)/parasitics.sha
	signoff run signoff/$(SLICE).toml --only parasitics --out $(SLICE_PARASITICS) -j $(THREADS)
	@for file in $(SLICE_PARASITICS_FILES); do \
	  test -s $$file || { echo "FAIL: sign-off's extraction wrote no $$file"; exit 1; }; \
	done

# Write each corner's model in a session of its own
# These recipes name their folders by the target alone, since a top stage that has the views rebuilt
# hands them its own SLICE_VIEWS.
$(SLICE_VIEWS)/model/$(SLICE)_%.lib: $(SLICE_RESULTS)/6_final.odb $(SLICE_PARASITICS)/parasitics/%.spef $(SLICE_SETUP) \
  flow/$(SLICE)/views.tcl scripts/view_timing.tcl
	mkdir -p $(@D) $(BUILD)/$(SLICE)/logs
	VIEW_CORNER=$* VIEWS_DIR=$(abspath $(@D)/..) SDC_FILE=$(abspath $(SLICE_SDC)) \
	  VIEW_SPEF=$(abspath $(SLICE_PARASITICS)/parasitics/$*.spef) \
	  $(call layout_check,$(SLICE),flow/$(SLICE)/views.tcl,6_final,) 2>&1 | tee $(BUILD)/$(SLICE)/logs/views_$*.log

# Raise the written model's tables into the view, so that no arc of it is optimistic
$(SLICE_VIEWS)/$(SLICE)_%.lib: $(SLICE_VIEWS)/model/$(SLICE)_%.lib scripts/pad_view.py
	python3 scripts/pad_view.py --model $< --margins $(<D)/$(SLICE)_$*_margins.txt --out $@

# The folder model holds the views as written, which the top's layout stages read
$(SLICE_VIEWS)/model/$(SLICE)_%_insertion.tcl: $(SLICE_VIEWS)/model/$(SLICE)_%.lib ;
$(SLICE_VIEWS)/model/$(SLICE).lef: $(SLICE_VIEWS)/model/$(SLICE)_SS.lib ;

$(SLICE_VIEWS)/$(SLICE)_%_insertion.tcl: $(SLICE_VIEWS)/model/$(SLICE)_%_insertion.tcl
	cp $< $@

$(SLICE_VIEWS)/$(SLICE).lef: $(SLICE_VIEWS)/model/$(SLICE).lef
	cp $< $@

SLICE_HANDOFF := $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef \
  $(SLICE_VIEWS)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/$(SLICE)_$(corner).lib)

clock-slice: $(SLICE_RESULTS)/4_cts.odb
global-route-slice: $(SLICE_RESULTS)/5_1_global_route.odb
route-slice: $(SLICE_RESULTS)/5_2_route.odb
final-slice: $(SLICE_RESULTS)/6_final.odb
gds-slice: $(SLICE_RESULTS)/6_final.gds

handoff-slice: $(SLICE_HANDOFF) $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/$(SLICE)_$(corner)_insertion.tcl)
	@echo "Slice hand-off: $(SLICE_HANDOFF) $(SLICE_SDC)"
	@cat $(SLICE_VIEWS)/$(SLICE)_*_insertion.tcl

# Whole sign-off of the routed slice
signoff-slice: $(SLICE_HANDOFF)
	signoff run signoff/$(SLICE).toml --out $(BUILD)/signoff/$(SLICE)_full

# Floorplan and scan targets
check-targets-slice: $(SLICE_RESULTS)/3_place.odb
	$(call layout_check,$(SLICE),scripts/check_targets.tcl,2_floorplan,)
	$(call layout_check,$(SLICE),scripts/check_targets.tcl,3_place,)

test-targets: $(SLICE_RESULTS)/3_place.odb
	@for case in tests/cases/targets_*.tcl; do \
	  log=$(BUILD)/$(SLICE)/logs/$$(basename $$case .tcl).log; \
	  echo "Bad case $$case"; \
	  if $(call layout_check,$(SLICE),scripts/check_targets.tcl,3_place,$$case) > $$log 2>&1; then \
	    echo "FAIL: the target check passed $$case"; exit 1; \
	  fi; \
	  grep "^TARGET MISSED" $$log || { echo "FAIL: $$case stopped without a missed target"; exit 1; }; \
	done
	@echo "The target check caught every bad case"

test-flow-checks: $(SLICE_RESULTS)/3_place.odb
	@for case in tests/cases/flow_*.tcl; do \
	  SDC_FILE=$(abspath $(SLICE_SDC)) REPORTS_DIR=$(abspath $(BUILD)/$(SLICE)/reports) \
	    $(call layout_check,$(SLICE),scripts/test_flow_checks.tcl,3_place,$$case) 2>&1 | grep -E "^(Running|CAUGHT|Error)" \
	    || exit 1; \
	done
	@echo "The flow checks caught every bad case"

# Equivalence of the placed slice with the RTL
equiv-slice: $(SLICE_RESULTS)/3_place.odb
	$(call prove,$(SLICE),$(BUILD)/equiv/$(SLICE),$(SLICE_RTL),$(abspath $(SLICE_RESULTS)/3_place.v),$(abspath $(SLICE_SYNTH)/stages),scan_out,scan_en 0,$(SLICE_MACROS),$(SLICE_PARAMETERS))

# Equivalence of the routed top with the RTL in functional mode
# Every chain runs through the four slices first and then through the top's own segment to the
# die's scan outputs, so every slice input is driven as in the RTL and only scan_out differs,
# which the proof leaves out.
TOP_EQUIV := $(BUILD)/equiv
TOP_EQUIV_NETLIST ?= $(TOP_RESULTS)/$(TOP_RELEASE_STAGE).v

equiv-top: $(TOP_RESULTS)/$(TOP_RELEASE_STAGE).v
	mkdir -p $(TOP_EQUIV)
	$(call prove,$(TOP),$(TOP_EQUIV)/$(TOP),$(TOP_RTL),$(abspath $(TOP_EQUIV_NETLIST)),$(abspath $(TOP_SYNTH)/stages),scan_out,scan_en 0,$(TOP_MACROS),,$(SLICE))

# Show that the proof fails on a copy whose second slice takes its scan inputs from the die's
test-equiv-top: $(TOP_RESULTS)/$(TOP_RELEASE_STAGE).v
	mkdir -p $(BUILD)/equiv
	python3 scripts/scan_link.py $< u_slice_1 scan_in scan_in $(BUILD)/equiv/$(TOP)_bad.v
	@if $(MAKE) --no-print-directory equiv-top TOP_EQUIV=$(BUILD)/equiv/bad TOP_EQUIV_NETLIST=$(BUILD)/equiv/$(TOP)_bad.v \
	  > $(BUILD)/equiv_bad.log 2>&1; then \
	  echo "FAIL: the proof passed a netlist that differs at a slice's scan inputs"; exit 1; \
	fi
	@grep "Verdict: NOT-EQUIVALENT" $(BUILD)/equiv_bad.log \
	  || { echo "FAIL: the proof stopped without a difference"; exit 1; }
	@echo "The proof failed on the netlist that differs at a slice's scan inputs"

# Sign-off
early-slice: $(SLICE_RESULTS)/3_place.odb
	signoff run signoff/$(SLICE).toml --early $(SLICE_RESULTS)/3_place.def

early-top: $(TOP_NETLIST)
	signoff run signoff/$(TOP).toml --early $(TOP_NETLIST)

validate:
	signoff validate signoff/$(TOP).toml
	signoff validate $(TOP_SIGNOFF)
	signoff validate signoff/$(SLICE).toml

model:
	$(MAKE) -C model model

# Top hand-off: GDS, routed netlist, SPEF and the constraints of both modes
TOP_HANDOFF := $(TOP_RESULTS)/$(TOP_RELEASE_STAGE).gds $(TOP_RESULTS)/$(TOP_RELEASE_STAGE).v $(TOP_RESULTS)/6_final.spef \
  constraints/$(TOP)/func.sdc constraints/$(TOP)/shift.sdc

$(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb ;

.PHONY: handoff-top signoff
handoff-top: $(TOP_HANDOFF)
	@echo "Top hand-off: $(TOP_HANDOFF)"

# Sign-off of every level and the project's own checks
# Each step runs even when one before it fails, and the target fails at the end if any did.
SIGNOFF_RUNS := $(BUILD)/signoff
SIGNOFF_CHECKS := equiv-top test-equiv-top flat-timing test-flat-timing clock-levels test-clock-levels utilization-slice test-utilization vt-share \
  scan-sim-slice scan-sim-top x-sim test-clock-arrivals release-targets test-release-targets

# SIGNOFF_FLAGS=--record adds both runs to runs/signoff.csv
SIGNOFF_FLAGS ?=
TOP_SIGNOFF := signoff/$(TOP).toml
SIGNOFF_PICTURES := picture-slice picture-top ir-map-top

# The sign-off runs may take more jobs than the layout, whose results depend on its thread count
SIGNOFF_JOBS ?= $(THREADS)

signoff: $(SLICE_HANDOFF) $(TOP_HANDOFF)
	status=0; \
	signoff run signoff/$(SLICE).toml --out $(SIGNOFF_RUNS)/$(SLICE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(TOP_SIGNOFF) --out $(SIGNOFF_RUNS)/$(TOP) -D slice_views=$(TOP_SLICE_VIEWS) -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory ir-total IR_SLICE_REPORT=$(SIGNOFF_RUNS)/$(SLICE)/report.json \
	  IR_TOP_REPORT=$(SIGNOFF_RUNS)/$(TOP)/report.json || status=1; \
	for picture in $(SIGNOFF_PICTURES); do $(MAKE) --no-print-directory $$picture || status=1; done; \
	exit $$status

# Continuous integration
ci: ci-bench ci-slice equiv-slice early-slice early-top check-targets-slice test-targets test-flow-checks vt-share test-vt-share \
  test-ir-total

# SLVT share of each level, on the latest netlist that make has built
vt-share: $(SLICE_RESULTS)/3_place.odb $(TOP_NETLIST)
	python3 scripts/vt_share.py $(lastword $(wildcard $(SLICE_RESULTS)/3_place.v $(SLICE_RESULTS)/6_final.v)) \
	  $(lastword $(TOP_NETLIST) $(wildcard $(TOP_RESULTS)/6_final.v))

# Show that the share check fails on a netlist over the limit
test-vt-share:
	@if python3 scripts/vt_share.py tests/cases/vt_share_over.v; then echo "the share check passed a netlist over the limit"; exit 1; fi
	@echo "The share check caught the netlist over the limit"

ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_$(TOP)_bench
	signoff run signoff/$(SLICE).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_$(SLICE)_bench

ci-slice: place-slice

FORCE:

include scripts/handoff.mk
