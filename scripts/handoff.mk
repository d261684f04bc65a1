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

# Write the top's views at each corner in a session of its own
$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_VIEW_SDC) $(TOP_STAGE_INPUTS) \
  flow/$(TOP)/views.tcl
	mkdir -p $(TOP_VIEW_LOGS)
	VIEW_CORNER=$* VIEWS_DIR=$(abspath $(TOP_VIEWS)) SDC_FILE=$(abspath $(TOP_VIEW_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	  $(call layout_check,$(TOP),flow/$(TOP)/views.tcl,6_final,) 2>&1 | tee $(TOP_VIEW_LOGS)/views_$*.log

$(TOP_VIEWS)/$(TOP)_%_insertion.tcl: $(TOP_VIEWS)/$(TOP)_%.lib ;
$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/$(TOP)_SS.lib ;

# Gather a copy of every hand-off file: $(call handoff_file,name in the package,source)
define handoff_file
$(HANDOFF)/$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(1)=$(2)
endef

# Take each level's layout, netlist, parasitics, abstract and timing views
# One extraction with the kit's one set of RC rules serves every corner, so each level has one SPEF.
define handoff_level
$(eval $(call handoff_file,$(1)/$(1).gds,$(2)/6_final.gds))
$(eval $(call handoff_file,$(1)/$(1).v,$(2)/6_final.v))
$(eval $(call handoff_file,$(1)/$(1).spef,$(2)/6_final.spef))
$(eval $(call handoff_file,$(1)/$(1).lef,$(3)/$(1).lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,$(1)/$(1)_$(corner).lib,$(3)/$(1)_$(corner).lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,$(1)/$(1)_$(corner)_insertion.tcl,$(3)/$(1)_$(corner)_insertion.tcl)))
endef

$(eval $(call handoff_level,$(SLICE),$(SLICE_RESULTS),$(SLICE_VIEWS)))
$(eval $(call handoff_level,$(TOP),$(TOP_RESULTS),$(TOP_VIEWS)))

# ==== Hand-off constraints ====
# Each level's constraints with the helper's reference register resolved, one file for each mode
# and corner. The helper picks a different register at SS, TT and FF, so one file can't hold them.
# Sessions run in openroad, as sign-off's timing does, because the layout tool takes the helper's
# other branch and picks another register from the same layout.
HANDOFF_MODES := func shift
HANDOFF_TIMER := openroad -threads $(THREADS) -no_splash -no_init -exit
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_CHECK_CORNERS := SS TT FF
HANDOFF_LIMIT := 0.5
HANDOFF_SESSION := scripts/handoff_session.tcl
HANDOFF_INPUTS_$(SLICE) := $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.spef $(SLICE_SETUP)
HANDOFF_INPUTS_$(TOP) := $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.spef $(TOP_SETUP) $(TOP_SLICE_FILES)

$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/6_final.odb ;

.PHONY: check-handoff-constraints test-handoff-constraints
handoff: check-handoff-constraints

# Run a session on a routed level: $(call handoff_timer,level,script,corner,sdc,output)
define handoff_timer
DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(BUILD)/$(1)/results) \
  LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) HANDOFF_CORNER=$(3) \
  HANDOFF_SDC=$(abspath $(4)) HANDOFF_SDC_NAME=$(4) HANDOFF_OUTPUT=$(abspath $(5)) $(HANDOFF_TIMER) $(2)
endef

# Resolve one level's constraints and time both versions: $(call handoff_constraints,level,mode,corner)
define handoff_constraints
$(BUILD)/$(1)/handoff_constraints/$(1)_$(2)_$(3).sdc: constraints/$(1)/$(2).sdc $(HANDOFF_INPUTS_$(1)) $(HANDOFF_SESSION) \
  scripts/handoff_constraints.tcl
	mkdir -p $$(@D)
	$$(call handoff_timer,$(1),scripts/handoff_constraints.tcl,$(3),$$<,$$@) > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	@grep -E "^(Resolving|clk at|Wrote)" $$@.log

$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_project.txt: constraints/$(1)/$(2).sdc $(HANDOFF_INPUTS_$(1)) $(HANDOFF_SESSION) scripts/handoff_timing.tcl
	mkdir -p $$(@D)
	$$(call handoff_timer,$(1),scripts/handoff_timing.tcl,$(3),$$<,$$@) > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	@grep -E "^(Timing|Worst)" $$@.log

$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_handoff.txt: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_INPUTS_$(1)) $(HANDOFF_SESSION) \
  scripts/handoff_timing.tcl
	mkdir -p $$(@D)
	$$(call handoff_timer,$(1),scripts/handoff_timing.tcl,$(3),$$<,$$@) > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	@grep -E "^(Timing|Worst)" $$@.log

$(eval $(call handoff_file,$(1)/$(1)_$(2)_$(3).sdc,$(BUILD)/$(1)/handoff_constraints/$(1)_$(2)_$(3).sdc))
endef

$(foreach level,$(SLICE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

HANDOFF_COMPARISONS := $(foreach level,$(SLICE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
  $(level):$(mode):$(corner))))
handoff_report = $(HANDOFF_CHECK)/$(subst :,_,$(1))_$(2).txt

# Compare the worst and every port's slack under both versions of the constraints
check-handoff-constraints: $(foreach run,$(HANDOFF_COMPARISONS),$(call handoff_report,$(run),project) $(call handoff_report,$(run),handoff))
	@echo "Slack under the project's constraints against the hand-off's, limit $(HANDOFF_LIMIT) ps"
	@tclsh scripts/handoff_compare.tcl $(HANDOFF_LIMIT) \
	  $(foreach run,$(HANDOFF_COMPARISONS),"$(subst :, ,$(run))" $(call handoff_report,$(run),project) $(call handoff_report,$(run),handoff)) \
	  > $(HANDOFF_CHECK)/compare.txt; status=$$?; cat $(HANDOFF_CHECK)/compare.txt; exit $$status

# Show that the comparison fails on a hand-off copy with one port delay changed by 1 ps
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
test-handoff-constraints: $(HANDOFF_CHECK)/$(SLICE)_func_SS_project.txt $(HANDOFF)/$(SLICE)/$(SLICE)_func_SS.sdc
	mkdir -p $(HANDOFF_BAD)
	rm -f $(HANDOFF_BAD)/handoff.txt
	sed 's/-max 280 \[get_ports mirror\]$$/-max 281 [get_ports mirror]/' $(HANDOFF)/$(SLICE)/$(SLICE)_func_SS.sdc \
	  > $(HANDOFF_BAD)/$(SLICE)_func_SS.sdc
	@test "$$(diff $(HANDOFF)/$(SLICE)/$(SLICE)_func_SS.sdc $(HANDOFF_BAD)/$(SLICE)_func_SS.sdc | grep -c '^>')" = 1 \
	  || { echo "FAIL: the bad case does not change exactly one line"; exit 1; }
	$(call handoff_timer,$(SLICE),scripts/handoff_timing.tcl,SS,$(HANDOFF_BAD)/$(SLICE)_func_SS.sdc,$(HANDOFF_BAD)/handoff.txt) \
	  > $(HANDOFF_BAD)/handoff.log 2>&1 || { tail -n 20 $(HANDOFF_BAD)/handoff.log; exit 1; }
	@if tclsh scripts/handoff_compare.tcl $(HANDOFF_LIMIT) "$(SLICE) func SS bad" \
	  $(HANDOFF_CHECK)/$(SLICE)_func_SS_project.txt $(HANDOFF_BAD)/handoff.txt > $(HANDOFF_BAD)/compare.txt 2>&1; then \
	  cat $(HANDOFF_BAD)/compare.txt; echo "FAIL: the comparison passed a changed port delay"; exit 1; \
	fi
	@cat $(HANDOFF_BAD)/compare.txt
	@grep -q "^DIFFERS: $(SLICE) func SS bad: mirror setup" $(HANDOFF_BAD)/compare.txt \
	  || { echo "FAIL: the comparison failed without naming mirror"; exit 1; }
	@echo "The comparison caught the changed delay at mirror"
# ==== End of hand-off constraints ====

# List every file with its size, checksum and source
$(HANDOFF)/files.txt: $(addprefix $(HANDOFF)/,$(foreach file,$(HANDOFF_FILES),$(firstword $(subst =, ,$(file)))))
	cd $(HANDOFF) && for pair in $(HANDOFF_FILES); do \
	  name=$${pair%%=*}; \
	  printf '%-34s %11s  %s  %s\n' $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -c1-16) $${pair#*=}; \
	done > files.txt

handoff: $(HANDOFF)/files.txt
	@echo "Hand-off files in $(HANDOFF): name, bytes, start of the SHA-256, source"
	@cat $<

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
