# Top level layout

TOP_RESULTS := $(BUILD)/$(TOP)/results
TOP_VIEWS := $(BUILD)/$(TOP)/views
TOP_SETUP := $(FLOW_LIBRARY) flow/$(TOP)/setup.tcl $(TOP_SDC)

# Slice views, written from the slice's latest stage
TOP_SLICE_STAGE ?= 3_place
TOP_SLICE_LEF := $(TOP_VIEWS)/$(SLICE).lef
TOP_SLICE_LIB := $(TOP_VIEWS)/$(SLICE)_SS.lib

# The global route starts from the placement until the top has a clock tree
TOP_ROUTE_START ?= 3_place

.PHONY: views-slice floorplan-top place-top clock-top route-top picture-top congestion-top \
  check-targets-top early-top-place clean-top

views-slice: $(TOP_SLICE_LEF)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
clock-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_1_global_route.odb

$(BUILD)/$(TOP)/views.sha: $(SLICE_RESULTS)/$(TOP_SLICE_STAGE).odb FORCE
	@$(STAMP) $@ "$(THREADS) $(TOP_SLICE_STAGE)" $(SLICE_RESULTS)/$(TOP_SLICE_STAGE).odb $(SLICE_SETUP) \
	  flow/$(TOP)/slice_views.tcl

$(TOP_SLICE_LEF) $(TOP_SLICE_LIB): $(BUILD)/$(TOP)/views.sha
	mkdir -p $(BUILD)/$(TOP)/logs
	VIEWS_DIR=$(abspath $(TOP_VIEWS)) VIEW_STAGE=$(TOP_SLICE_STAGE) SDC_FILE=$(abspath $(SLICE_SDC)) \
	$(call layout_check,$(SLICE),flow/$(TOP)/slice_views.tcl,$(TOP_SLICE_STAGE),) 2>&1 | tee $(BUILD)/$(TOP)/logs/slice_views.log

# Every top stage reads the slice through its views
$(TOP_RESULTS)/%.odb: export SLICE_LEF = $(abspath $(TOP_SLICE_LEF))
$(TOP_RESULTS)/%.odb: export SLICE_LIB = $(abspath $(TOP_SLICE_LIB))

$(BUILD)/$(TOP)/floorplan.sha: $(TOP_NETLIST) $(TOP_SLICE_LEF) FORCE
	@$(STAMP) $@ "$(THREADS)" $(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SETUP) \
	  flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl

$(TOP_RESULTS)/2_floorplan.odb: $(BUILD)/$(TOP)/floorplan.sha
	$(call layout,$(TOP),floorplan,$(TOP_NETLIST),$(TOP_SDC))

$(BUILD)/$(TOP)/place.sha: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $(TOP_RESULTS)/2_floorplan.odb $(TOP_SLICE_LIB) $(TOP_SETUP) flow/$(TOP)/place.tcl

$(TOP_RESULTS)/3_place.odb: $(BUILD)/$(TOP)/place.sha
	$(call layout,$(TOP),place,$(TOP_NETLIST),$(TOP_SDC))

$(BUILD)/$(TOP)/clock.sha: $(TOP_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $(TOP_RESULTS)/3_place.odb $(TOP_SLICE_LIB) $(TOP_SETUP) flow/$(TOP)/clock.tcl

$(TOP_RESULTS)/4_cts.odb: $(BUILD)/$(TOP)/clock.sha
	$(call layout,$(TOP),clock,$(TOP_NETLIST),$(TOP_SDC))

$(BUILD)/$(TOP)/route.sha: $(TOP_RESULTS)/$(TOP_ROUTE_START).odb FORCE
	@$(STAMP) $@ "$(THREADS) $(TOP_ROUTE_START)" $(TOP_RESULTS)/$(TOP_ROUTE_START).odb $(TOP_SLICE_LIB) $(TOP_SETUP) \
	  flow/$(TOP)/route.tcl

$(TOP_RESULTS)/5_1_global_route.odb: export ROUTE_START = $(TOP_ROUTE_START)
$(TOP_RESULTS)/5_1_global_route.odb: $(BUILD)/$(TOP)/route.sha
	$(call layout,$(TOP),route,$(TOP_NETLIST),$(TOP_SDC))

# Pictures of the placed top and of its global route's congestion
picture-top: $(TOP_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	  DEF=$(TOP_RESULTS)/3_place.def PNG=$(BUILD)/$(TOP)/place.png \
	  openroad -no_splash -exit flow/$(TOP)/picture.tcl

congestion-top: $(TOP_RESULTS)/5_1_global_route.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	  DEF=$(TOP_RESULTS)/5_1_global_route.def REPORT=$(BUILD)/$(TOP)/reports/congestion.rpt \
	  PNG=$(BUILD)/$(TOP)/congestion.png openroad -no_splash -gui -exit flow/$(TOP)/congestion.tcl

# Floorplan and scan targets, and early sign-off of the placed top
check-targets-top: $(TOP_RESULTS)/3_place.odb
	SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) \
	  $(call layout_check,$(TOP),scripts/check_targets.tcl,2_floorplan,)
	SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) \
	  $(call layout_check,$(TOP),scripts/check_targets.tcl,3_place,)

early-top-place: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_RESULTS)/3_place.def

clean-top:
	rm -rf $(BUILD)/$(TOP)
