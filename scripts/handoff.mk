# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
TOP_VIEWS := $(BUILD)/$(TOP)/top_views
TOP_VIEW_SDC := $(TOP_VIEWS)/$(TOP)_view.sdc
TOP_VIEW_LOGS := $(BUILD)/$(TOP)/logs
COMPARE := $(BUILD)/compare_views

.PHONY: handoff compare-views test-compare-views

# Copy the top's functional constraints without the ports' driving cell, for its views
$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# Write the top's views of the released stage at each corner in a session of its own
$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_RESULTS)/$(TOP_RELEASE_STAGE).odb $(TOP_RESULTS)/6_final.spef $(TOP_VIEW_SDC) $(TOP_STAGE_INPUTS) \
  flow/$(TOP)/views.tcl
	mkdir -p $(TOP_VIEW_LOGS)
	VIEW_CORNER=$* VIEWS_DIR=$(abspath $(TOP_VIEWS)) SDC_FILE=$(abspath $(TOP_VIEW_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	  $(call layout_check,$(TOP),flow/$(TOP)/views.tcl,$(TOP_RELEASE_STAGE),) 2>&1 | tee $(TOP_VIEW_LOGS)/views_$*.log

$(TOP_VIEWS)/$(TOP)_%_insertion.tcl: $(TOP_VIEWS)/$(TOP)_%.lib ;
$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/$(TOP)_SS.lib ;

# Gather a copy of every hand-off file: $(call handoff_file,name in the package,source)
define handoff_file
$(HANDOFF)/$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(1)=$(2)
endef

# Take each level's layout, netlist, parasitics, abstract, timing views and constraints
# One extraction with the kit's one set of RC rules serves every corner, so each level has one SPEF.
# The released stage of a level may be a metal-only ECO after its final stage, whose parasitics it keeps.
define handoff_level
$(eval $(call handoff_file,$(1)/$(1).gds,$(2)/$(4).gds))
$(eval $(call handoff_file,$(1)/$(1).v,$(2)/$(4).v))
$(eval $(call handoff_file,$(1)/$(1).spef,$(2)/6_final.spef))
$(eval $(call handoff_file,$(1)/$(1).lef,$(3)/$(1).lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,$(1)/$(1)_$(corner).lib,$(3)/$(1)_$(corner).lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,$(1)/$(1)_$(corner)_insertion.tcl,$(3)/$(1)_$(corner)_insertion.tcl)))
$(foreach mode,func shift,$(eval $(call handoff_file,$(1)/$(1)_$(mode).sdc,constraints/$(1)/$(mode).sdc)))
endef

$(eval $(call handoff_level,$(SLICE),$(SLICE_RESULTS),$(SLICE_VIEWS),6_final))
$(eval $(call handoff_level,$(TOP),$(TOP_RESULTS),$(TOP_VIEWS),$(TOP_RELEASE_STAGE)))

# List every file with its size, checksum and source
$(HANDOFF)/files.txt: $(addprefix $(HANDOFF)/,$(foreach file,$(HANDOFF_FILES),$(firstword $(subst =, ,$(file)))))
	cd $(HANDOFF) && for pair in $(HANDOFF_FILES); do \
	  name=$${pair%%=*}; \
	  printf '%-34s %11s  %s  %s\n' $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -c1-16) $${pair#*=}; \
	done > files.txt

handoff: $(HANDOFF)/files.txt
	@echo "Hand-off files in $(HANDOFF): name, bytes, start of the SHA-256, source"
	@cat $<
	$(MAKE) --no-print-directory check-outline

# Fail on any abstract or layout shape of a level outside its outline
.PHONY: check-outline test-check-outline
check-outline: $(HANDOFF)/files.txt
	status=0; \
	for level in $(SLICE) $(TOP); do \
	  $(PYTHON_EXE) scripts/check_outline.py --lef $(HANDOFF)/$$level/$$level.lef --macro $$level \
	    --gds $(HANDOFF)/$$level/$$level.gds || status=1; \
	done; \
	exit $$status

# Show that the outline check fails on a slice abstract with one pin moved across its west edge
test-check-outline: $(HANDOFF)/files.txt
	mkdir -p $(HANDOFF)/bad
	awk '/^  PIN / { pin = 1 } pin && /RECT/ && !moved { sub(/RECT[^;]*;/, "RECT -0.5 1.0 0.1 1.2 ;"); moved = 1 } { print }' \
	  $(HANDOFF)/$(SLICE)/$(SLICE).lef > $(HANDOFF)/bad/$(SLICE).lef
	$(call bad_case,$(PYTHON_EXE) scripts/check_outline.py --lef $(HANDOFF)/bad/$(SLICE).lef --macro $(SLICE),\
	  $(HANDOFF)/bad/outline.log,"OUTLINE MISSED: $(SLICE) LEF pin shapes on M[0-9]: 1 reach up to 500 nm")
	@echo "The outline check caught the pin outside the slice"

# Compare each level's view at SS with its own routed timing under the same constraints
# $(call compare_view,level,constraints,views folder,output folder)
define compare_view
COMPARE_SIDE=layout COMPARE_DIR=$(abspath $(4)) SDC_FILE=$(abspath $(2)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  $(call layout_check,$(1),scripts/compare_views.tcl,6_final,) > $(4)/$(1)_layout.log 2>&1 && \
COMPARE_SIDE=view COMPARE_DIR=$(abspath $(4)) SDC_FILE=$(abspath $(2)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  COMPARE_VIEW=$(abspath $(3))/$(1)_SS.lib COMPARE_LEF=$(abspath $(3))/$(1).lef \
  COMPARE_INSERTION=$(abspath $(3))/$(1)_SS_insertion.tcl \
  $(call layout_check,$(1),scripts/compare_views.tcl,6_final,) 2>&1 | tee $(4)/$(1)_view.log
endef

compare-views: $(SLICE_VIEWS)/$(SLICE)_SS.lib $(SLICE_VIEWS)/$(SLICE).lef $(SLICE_VIEWS)/$(SLICE)_SS_insertion.tcl \
  $(TOP_VIEWS)/$(TOP)_SS.lib $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP)_SS_insertion.tcl
	mkdir -p $(COMPARE)
	status=0; \
	$(call compare_view,$(SLICE),$(SLICE_SDC),$(SLICE_VIEWS),$(COMPARE)) || status=1; \
	$(call compare_view,$(TOP),$(TOP_VIEW_SDC),$(TOP_VIEWS),$(COMPARE)) || status=1; \
	exit $$status

# Show that the comparison fails on a top view written from the constraints with the driving cell
test-compare-views: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_VIEW_SDC) $(TOP_SLICE_FILES)
	mkdir -p $(COMPARE)/bad
	VIEW_CORNER=SS VIEWS_DIR=$(abspath $(COMPARE))/bad SDC_FILE=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	  $(call layout_check,$(TOP),flow/$(TOP)/views.tcl,6_final,) > $(COMPARE)/bad/views.log 2>&1
	@if ( $(call compare_view,$(TOP),$(TOP_VIEW_SDC),$(COMPARE)/bad,$(COMPARE)/bad) ) > $(COMPARE)/bad/compare.log 2>&1; then \
	  echo "FAIL: the comparison passed a view written with the driving cell"; exit 1; \
	fi
	@grep "^TARGET MISSED: $(TOP) clock insertion" $(COMPARE)/bad/compare.log \
	  || { echo "FAIL: the comparison stopped without a difference"; exit 1; }
	@echo "The comparison caught the view written with the driving cell"
