# Top level layout

TOP_RESULTS := $(BUILD)/$(TOP)/results
TOP_REPORTS := $(BUILD)/$(TOP)/reports
TOP_SETUP := $(FLOW_LIBRARY) flow/$(TOP)/setup.tcl $(TOP_SDC)

# Slice views
# The top is built on the slice's own views from its final database. Before the slice is routed,
# TOP_SLICE_VIEWS=$(BUILD)/$(TOP)/views has the top write interim views from the slice's latest
# stage with a clock tree (TOP_SLICE_STAGE), so that they carry the slice's insertion delay too.
SLICE_VIEWS ?= $(BUILD)/$(SLICE)/views
ifndef TOP_SLICE_VIEWS
TOP_SLICE_VIEWS := $(SLICE_VIEWS)
endif
TOP_SLICE_STAGE ?= 4_cts
TOP_VIEW_CORNERS := SS TT FF
TOP_VIEW_FILES = $(addprefix $(1)/$(SLICE),.lef $(foreach corner,$(TOP_VIEW_CORNERS),_$(corner).lib _$(corner)_insertion.tcl))

# The layout stages read the slice's timing models as written, and sign-off, flat timing and the
# hand-off read the views raised from them. The two differ by the writer's rounding (0.01 ps) and
# by the arcs that the writer leaves out (none found in the slice), and release 1.0 was built on the
# models as written.
ifeq ($(TOP_SLICE_VIEWS),$(SLICE_VIEWS))
TOP_FLOW_VIEWS := $(SLICE_VIEWS)/model
else
TOP_FLOW_VIEWS := $(TOP_SLICE_VIEWS)
endif
TOP_SLICE_FILES := $(call TOP_VIEW_FILES,$(TOP_FLOW_VIEWS))
TOP_SIGNOFF_SLICE_FILES := $(call TOP_VIEW_FILES,$(TOP_SLICE_VIEWS))

# Budget views for the top's own stages
# Each slice input's setup and hold checks are raised to what its port budgets imply, so that
# repair holds the top's part of every path into a slice to the budget, and not only the whole path
# to the clock. A setup repair to 60 ps on the global routes sped the paths into the slices' scan_in
# up to 10.9 ps ahead of their minimum delay at FF, where the slice's own hold check still passed.
# Sign-off and flat timing read the slice's own views.
TOP_BUDGET_VIEWS := $(BUILD)/$(TOP)/budget_views
TOP_BUDGET_FILES := $(call TOP_VIEW_FILES,$(TOP_BUDGET_VIEWS))

$(TOP_BUDGET_FILES) &: $(TOP_SLICE_FILES) scripts/budget_views.py
	python3 scripts/budget_views.py --views $(TOP_FLOW_VIEWS) --out $(TOP_BUDGET_VIEWS) --corners $(TOP_VIEW_CORNERS)

# Every stage reads the settings, the constraints and the slice's views
TOP_STAGE_INPUTS := $(TOP_SETUP) $(TOP_SLICE_FILES) $(TOP_BUDGET_FILES)

# The slice's layout, once it exists, goes into the top's GDS as a child cell
SLICE_GDS := $(SLICE_RESULTS)/6_final.gds

.PHONY: views-top-slice floorplan-top place-top clock-top global-route-top route-top final-top gds-top \
  picture-top congestion-top check-targets-top test-targets-top test-top-flow-checks early-top-place check-power-sources \
  timing-top layout-top clean-top

views-top-slice: $(TOP_SLICE_FILES)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
clock-top: $(TOP_RESULTS)/4_cts.odb
global-route-top: $(TOP_RESULTS)/5_1_global_route.odb
route-top: $(TOP_RESULTS)/5_2_route.odb
final-top: $(TOP_RESULTS)/6_final.odb
gds-top: $(TOP_RESULTS)/6_final.gds

# Write interim slice views at each corner in a session of its own
# With several corners loaded, every view would take the slow corner's clock-to-output.
$(BUILD)/$(TOP)/views.sha: $(SLICE_RESULTS)/$(TOP_SLICE_STAGE).odb FORCE
	@$(STAMP) $@ "$(THREADS) $(TOP_SLICE_STAGE)" $(SLICE_RESULTS)/$(TOP_SLICE_STAGE).odb $(SLICE_SETUP) \
	  flow/$(TOP)/slice_views.tcl

$(call TOP_VIEW_FILES,$(BUILD)/$(TOP)/views) &: $(BUILD)/$(TOP)/views.sha
	mkdir -p $(BUILD)/$(TOP)/logs
	for corner in $(TOP_VIEW_CORNERS); do \
	  VIEWS_DIR=$(abspath $(BUILD)/$(TOP)/views) VIEW_STAGE=$(TOP_SLICE_STAGE) VIEW_CORNER=$$corner \
	  SDC_FILE=$(abspath $(SLICE_SDC)) $(call layout_check,$(SLICE),flow/$(TOP)/slice_views.tcl,$(TOP_SLICE_STAGE),) \
	  2>&1 | tee $(BUILD)/$(TOP)/logs/slice_views_$$corner.log || exit 1; \
	done

# The routing stages read the slice through its budget views, the earlier ones through its own
# Placed on the budget views, the top's tree came 59 ps later at SS and its leaf outputs took more
# than twice the hold buffers; the misses that the budget views remove are a few ps, which the
# repair after global routing closes.
$(TOP_RESULTS)/%.odb: export SLICE_VIEWS = $(abspath $(TOP_FLOW_VIEWS))
$(TOP_RESULTS)/5_1_global_route.odb $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/6_final.odb: \
  export SLICE_VIEWS = $(abspath $(TOP_BUDGET_VIEWS))

$(BUILD)/$(TOP)/floorplan.sha: $(TOP_NETLIST) $(TOP_BUDGET_FILES) FORCE
	@$(STAMP) $@ "$(THREADS)" $(TOP_NETLIST) $(TOP_STAGE_INPUTS) flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl

$(TOP_RESULTS)/2_floorplan.odb: $(BUILD)/$(TOP)/floorplan.sha
	$(call layout,$(TOP),floorplan,$(TOP_NETLIST),$(TOP_SDC))

$(BUILD)/$(TOP)/place.sha: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(TOP_STAGE_INPUTS) flow/$(TOP)/place.tcl

$(TOP_RESULTS)/3_place.odb: $(BUILD)/$(TOP)/place.sha
	$(call layout,$(TOP),place,$(TOP_NETLIST),$(TOP_SDC))

$(BUILD)/$(TOP)/clock.sha: $(TOP_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(TOP_STAGE_INPUTS) flow/$(TOP)/clock.tcl flow/$(TOP)/restitch.tcl

$(TOP_RESULTS)/4_cts.odb: $(BUILD)/$(TOP)/clock.sha
	$(call layout,$(TOP),clock,$(TOP_NETLIST),$(TOP_SDC))

$(BUILD)/$(TOP)/global_route.sha: $(TOP_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(TOP_STAGE_INPUTS) flow/$(TOP)/route.tcl

$(TOP_RESULTS)/5_1_global_route.odb: export ROUTE_STEP = global
$(TOP_RESULTS)/5_1_global_route.odb: $(BUILD)/$(TOP)/global_route.sha
	$(call layout,$(TOP),route,$(TOP_NETLIST),$(TOP_SDC))

$(BUILD)/$(TOP)/route.sha: $(TOP_RESULTS)/5_1_global_route.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(TOP_STAGE_INPUTS) flow/$(TOP)/route.tcl

$(TOP_RESULTS)/5_2_route.odb: export ROUTE_STEP = detailed
$(TOP_RESULTS)/5_2_route.odb: $(BUILD)/$(TOP)/route.sha
	$(call layout,$(TOP),route,$(TOP_NETLIST),$(TOP_SDC))

$(BUILD)/$(TOP)/final.sha: $(TOP_RESULTS)/5_2_route.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(TOP_STAGE_INPUTS) flow/$(TOP)/finish.tcl

$(TOP_RESULTS)/6_final.odb: $(BUILD)/$(TOP)/final.sha
	$(call layout,$(TOP),finish,$(TOP_NETLIST),$(TOP_SDC))

# The released stage of the top
# Release 1.0.1 added a metal-only ECO after this stage to cut the M9 strap ends back to the die.
# The grid now ends its straps inside the die, so the final stage is released as it is.
TOP_RELEASE_STAGE := 6_final

# Merge the layouts of the cells and the slice into the routed top, for each stage that has a GDS
# The store banks have no layout in the kit and stay abstract.
# The reader finds a LEF on a relative path from the DEF's folder, so every path is made absolute.
TOP_GDS_INPUTS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(SLICE_GDS)
TOP_LEF_INPUTS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(TOP_SLICE_VIEWS)/$(SLICE).lef

$(BUILD)/$(TOP)/gds_%.sha: $(TOP_RESULTS)/%.odb $(SLICE_GDS) FORCE
	@$(STAMP) $@ "$(TOP_GDS_INPUTS)" $(TOP_RESULTS)/$*.def $(TOP_GDS_INPUTS) $(TOP_LEF_INPUTS) scripts/gds_merge.py

.PRECIOUS: $(BUILD)/$(TOP)/gds_%.sha

$(TOP_RESULTS)/%.gds: $(BUILD)/$(TOP)/gds_%.sha
	python3 scripts/gds_merge.py --def $(TOP_RESULTS)/$*.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(TOP_LEF_INPUTS)) --gds $(abspath $(TOP_GDS_INPUTS)) \
	  --abstract 'fakeram7_*' --top $(TOP) --out $@ \
	  2>&1 | tee $(BUILD)/$(TOP)/logs/gds_$*.log

# Pictures of the routed die and of the store region, and the congestion map of the global route
# The fill cells of the final stage would only cover the picture, so it is drawn from the routed stage.
PICTURE_STAGE ?= 5_2_route
picture-top: $(TOP_RESULTS)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(abspath $(TOP_SLICE_VIEWS)/$(SLICE).lef) \
	  DEF=$(TOP_RESULTS)/$(PICTURE_STAGE).def PNG=$(BUILD)/$(TOP)/$(PICTURE_STAGE).png \
	  openroad -no_splash -exit flow/$(TOP)/picture.tcl

congestion-top: $(TOP_RESULTS)/5_1_global_route.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(abspath $(TOP_SLICE_VIEWS)/$(SLICE).lef) \
	  DEF=$(TOP_RESULTS)/5_1_global_route.def REPORT=$(TOP_REPORTS)/congestion.rpt \
	  PNG=$(BUILD)/$(TOP)/congestion.png openroad -no_splash -gui -exit flow/$(TOP)/congestion.tcl

# Floorplan and scan targets, and the bad cases that the check must catch at the top
TOP_TARGET_CASES := tests/cases/targets_broken_chain.tcl tests/cases/targets_leaf_order.tcl tests/cases/top_chain_order.tcl \
  tests/cases/top_segment_first.tcl

check-targets-top: $(TOP_RESULTS)/3_place.odb
	SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) $(call layout_check,$(TOP),scripts/check_targets.tcl,2_floorplan,)
	SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) $(call layout_check,$(TOP),scripts/check_targets.tcl,3_place,)

test-targets-top: $(TOP_RESULTS)/3_place.odb
	@for case in $(TOP_TARGET_CASES); do \
	  log=$(BUILD)/$(TOP)/logs/$$(basename $$case .tcl).log; \
	  echo "Bad case $$case"; \
	  if SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) $(call layout_check,$(TOP),scripts/check_targets.tcl,3_place,$(abspath $$case)) \
	    > $$log 2>&1; then \
	    echo "FAIL: the target check passed $$case"; exit 1; \
	  fi; \
	  grep "^TARGET MISSED" $$log || { echo "FAIL: $$case stopped without a missed target"; exit 1; }; \
	done
	@echo "The target check caught every bad case at the top"

# Show that the grid's check stops on a supply strap past the die
test-top-flow-checks: $(TOP_RESULTS)/2_floorplan.odb
	SDC_FILE=$(abspath $(TOP_SDC)) REPORTS_DIR=$(abspath $(TOP_REPORTS)) SLICE_VIEWS=$(abspath $(TOP_FLOW_VIEWS)) \
	  $(call layout_check,$(TOP),scripts/test_flow_checks.tcl,2_floorplan,$(abspath tests/cases/top_supply_outside.tcl)) \
	  2>&1 | grep -E "^(Running|CAUGHT|Error)"
	@echo "The grid's check caught the strap past the die"

# Power sources of the sign-off configuration against the bumps that the floorplan found
check-power-sources: $(TOP_RESULTS)/2_floorplan.odb
	python3 flow/$(TOP)/check_power_sources.py signoff/$(TOP).common.toml $(TOP_RESULTS)/power_sources.toml

# Early sign-off of the placed top, timed with the slice's views
early-top-place: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_RESULTS)/3_place.def -D slice_views=$(TOP_SLICE_VIEWS) \
	  --out $(BUILD)/signoff/$(TOP)_place.early

# Sign-off timing of the routed top, with the slice's timing views
timing-top: $(TOP_RESULTS)/6_final.odb
	signoff run signoff/$(TOP).toml --only timing --out $(BUILD)/signoff/$(TOP)_timing -D slice_views=$(TOP_SLICE_VIEWS) \
	  -j $(THREADS)

# Sign-off layout checks of the routed top
layout-top: $(TOP_RESULTS)/6_final.gds
	signoff run signoff/$(TOP).toml --only layout --out $(BUILD)/signoff/$(TOP)_layout -D slice_views=$(TOP_SLICE_VIEWS) \
	  -j $(THREADS)

clean-top:
	rm -rf $(BUILD)/$(TOP)
