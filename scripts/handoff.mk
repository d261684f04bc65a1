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
$(TOP_VIEWS)/model/$(TOP)_%.lib: $(TOP_RESULTS)/$(TOP_RELEASE_STAGE).odb $(TOP_RESULTS)/6_final.spef $(TOP_VIEW_SDC) \
  $(TOP_STAGE_INPUTS) $(TOP_SIGNOFF_SLICE_FILES) flow/$(TOP)/views.tcl scripts/view_timing.tcl
	mkdir -p $(TOP_VIEW_LOGS)
	VIEW_CORNER=$* VIEWS_DIR=$(abspath $(TOP_VIEWS)) SDC_FILE=$(abspath $(TOP_VIEW_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	  $(call layout_check,$(TOP),flow/$(TOP)/views.tcl,$(TOP_RELEASE_STAGE),) 2>&1 | tee $(TOP_VIEW_LOGS)/views_$*.log

# Raise the written model's tables into the view, so that no arc of it is optimistic
$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_VIEWS)/model/$(TOP)_%.lib scripts/pad_view.py
	python3 scripts/pad_view.py --model $< --margins $(TOP_VIEWS)/model/$(TOP)_$*_margins.txt --out $@

$(TOP_VIEWS)/$(TOP)_%_insertion.tcl: $(TOP_VIEWS)/model/$(TOP)_%.lib ;

# Keep the written models, which make would otherwise delete as intermediate files
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/model/$(TOP)_$(corner).lib $(SLICE_VIEWS)/model/$(SLICE)_$(corner).lib)
$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/model/$(TOP)_SS.lib ;

# Gather a copy of every hand-off file: $(call handoff_file,name in the package,source)
define handoff_file
$(HANDOFF)/$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(1)=$(2)
endef

# Take each level's layout, netlist, parasitics, abstract and timing views
# One extraction with the kit's one set of RC rules serves every corner, so each level has one SPEF.
# The released stage of a level may be a metal-only ECO after its final stage, whose parasitics it keeps.
define handoff_level
$(eval $(call handoff_file,$(1)/$(1).gds,$(2)/$(4).gds))
$(eval $(call handoff_file,$(1)/$(1).v,$(2)/$(4).v))
$(eval $(call handoff_file,$(1)/$(1).spef,$(2)/6_final.spef))
$(eval $(call handoff_file,$(1)/$(1).lef,$(3)/$(1).lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,$(1)/$(1)_$(corner).lib,$(3)/$(1)_$(corner).lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,$(1)/$(1)_$(corner)_insertion.tcl,$(3)/$(1)_$(corner)_insertion.tcl)))
endef

$(eval $(call handoff_level,$(SLICE),$(SLICE_RESULTS),$(SLICE_VIEWS),6_final))
$(eval $(call handoff_level,$(TOP),$(TOP_RESULTS),$(TOP_VIEWS),$(TOP_RELEASE_STAGE)))

# Hand-off constraints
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
HANDOFF_INPUTS_$(TOP) := $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.spef $(TOP_SETUP) $(TOP_SIGNOFF_SLICE_FILES)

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
	awk '/^  PIN / { pin = 1 } pin && $$1 == "RECT" && !moved { sub(/RECT[^;]*;/, "RECT -0.5 1.0 0.1 1.2 ;"); moved = 1 } { print }' \
	  $(HANDOFF)/$(SLICE)/$(SLICE).lef > $(HANDOFF)/bad/$(SLICE).lef
	$(call bad_case,$(PYTHON_EXE) scripts/check_outline.py --lef $(HANDOFF)/bad/$(SLICE).lef --macro $(SLICE),\
	  $(HANDOFF)/bad/outline.log,"OUTLINE MISSED: $(SLICE) LEF pin shapes on M[0-9]: 1 reach up to 500 nm")
	@echo "The outline check caught the pin outside the slice"

# Compare each level's view at every corner and mode with its own routed timing under the same constraints
# $(call compare_view,level,views folder,output folder,corner,mode)
COMPARE_CORNERS := SS TT FF
COMPARE_MODES := func shift
COMPARE_SDC := $(foreach level,$(SLICE) $(TOP),$(foreach mode,$(COMPARE_MODES),$(COMPARE)/sdc/$(level)/$(mode).sdc))

define compare_view
COMPARE_SIDE=layout COMPARE_CORNER=$(4) COMPARE_MODE=$(5) COMPARE_DIR=$(abspath $(3)) \
  SDC_FILE=$(abspath $(COMPARE))/sdc/$(1)/$(5).sdc SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  $(call layout_check,$(1),scripts/compare_views.tcl,6_final,) > $(3)/$(1)_$(4)_$(5)_layout.log 2>&1 && \
COMPARE_SIDE=view COMPARE_CORNER=$(4) COMPARE_MODE=$(5) COMPARE_DIR=$(abspath $(3)) \
  SDC_FILE=$(abspath $(COMPARE))/sdc/$(1)/$(5).sdc SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  COMPARE_VIEW=$(abspath $(2))/$(1)_$(4).lib COMPARE_LEF=$(abspath $(2))/$(1).lef \
  COMPARE_INSERTION=$(abspath $(2))/$(1)_$(4)_insertion.tcl \
  $(call layout_check,$(1),scripts/compare_views.tcl,6_final,) > $(3)/$(1)_$(4)_$(5)_view.log 2>&1
endef

# Copy each level's constraints of a mode without the ports' driving cell, as the views are written
$(COMPARE)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

compare-views: $(COMPARE_SDC) $(SLICE_VIEWS)/$(SLICE).lef $(TOP_VIEWS)/$(TOP).lef \
  $(foreach corner,$(COMPARE_CORNERS),$(SLICE_VIEWS)/$(SLICE)_$(corner).lib $(SLICE_VIEWS)/$(SLICE)_$(corner)_insertion.tcl \
    $(TOP_VIEWS)/$(TOP)_$(corner).lib $(TOP_VIEWS)/$(TOP)_$(corner)_insertion.tcl)
	@mkdir -p $(COMPARE)
	@status=0; \
	for corner in $(COMPARE_CORNERS); do \
	  for mode in $(COMPARE_MODES); do \
	    for pair in $(SLICE):$(SLICE_VIEWS) $(TOP):$(TOP_VIEWS); do \
	      level=$${pair%%:*}; \
	      views=$${pair#*:}; \
	      echo "Comparing the view of $$level at $$corner in $$mode mode"; \
	      if ! ( $(call compare_view,$${level},$${views},$(COMPARE),$${corner},$${mode}) ); then status=1; fi; \
	      grep -h "^TARGET MISSED\|^Error" $(COMPARE)/$${level}_$${corner}_$${mode}_layout.log \
	        $(COMPARE)/$${level}_$${corner}_$${mode}_view.log; \
	      grep -h "^Summary" $(COMPARE)/$${level}_$${corner}_$${mode}_view.log \
	        || { echo "No summary for $$level at $$corner in $$mode mode"; status=1; }; \
	    done; \
	  done; \
	done; \
	exit $$status

# Show that the comparison fails on three bad top views: one written from the constraints with the
# driving cell, the FF model as written (on release 1.0, 3.29 ps optimistic at desc_valid, which a 5 ps
# limit both ways passed; on release 1.1, 0.01 ps optimistic at several inputs from the writer's
# rounding), and the SS view with one check raised by 6 ps
COMPARE_BAD := $(COMPARE)/bad
COMPARE_BAD_CASES := driving:SS:clock+insertion optimistic:FF:.*setup+is+optimistic \
  pessimistic:SS:desc_valid+setup+is+pessimistic

test-compare-views: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_SIGNOFF_SLICE_FILES) $(COMPARE_SDC) \
  $(TOP_VIEWS)/$(TOP).lef $(foreach corner,SS FF,$(TOP_VIEWS)/model/$(TOP)_$(corner).lib $(TOP_VIEWS)/$(TOP)_$(corner)_insertion.tcl) \
  scripts/pad_view.py tests/cases/views_pessimistic_margins.txt
	rm -rf $(COMPARE_BAD)
	mkdir -p $(addprefix $(COMPARE_BAD)/,driving optimistic pessimistic)
	VIEW_CORNER=SS VIEWS_DIR=$(abspath $(COMPARE_BAD))/driving SDC_FILE=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	  $(call layout_check,$(TOP),flow/$(TOP)/views.tcl,6_final,) > $(COMPARE_BAD)/driving/views.log 2>&1
	python3 scripts/pad_view.py --model $(COMPARE_BAD)/driving/model/$(TOP)_SS.lib \
	  --margins $(COMPARE_BAD)/driving/model/$(TOP)_SS_margins.txt --out $(COMPARE_BAD)/driving/$(TOP)_SS.lib
	cp $(TOP_VIEWS)/model/$(TOP)_FF.lib $(TOP_VIEWS)/$(TOP)_FF_insertion.tcl $(TOP_VIEWS)/$(TOP).lef $(COMPARE_BAD)/optimistic
	cat $(TOP_VIEWS)/model/$(TOP)_SS_margins.txt tests/cases/views_pessimistic_margins.txt > $(COMPARE_BAD)/pessimistic/margins.txt
	python3 scripts/pad_view.py --model $(TOP_VIEWS)/model/$(TOP)_SS.lib --margins $(COMPARE_BAD)/pessimistic/margins.txt \
	  --out $(COMPARE_BAD)/pessimistic/$(TOP)_SS.lib
	cp $(TOP_VIEWS)/$(TOP)_SS_insertion.tcl $(TOP_VIEWS)/$(TOP).lef $(COMPARE_BAD)/pessimistic
	@for entry in $(COMPARE_BAD_CASES); do \
	  IFS=: read -r case corner expected <<< "$$entry"; \
	  folder=$(COMPARE_BAD)/$$case; \
	  echo "Bad case $$case at $$corner"; \
	  if ( $(call compare_view,$(TOP),$${folder},$${folder},$${corner},func) ); then \
	    echo "FAIL: the comparison passed the $$case view"; exit 1; \
	  fi; \
	  grep "^TARGET MISSED: $(TOP) $$corner func $${expected//+/ }" $$folder/$(TOP)_$${corner}_func_view.log \
	    || { echo "FAIL: the comparison stopped on the $$case view without the expected miss"; exit 1; }; \
	done
	@echo "The comparison caught every bad view"
