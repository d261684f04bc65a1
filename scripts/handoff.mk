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

# Write the top's views of the released stage at each corner in a session of its own, on the
# extraction of the top's sign-off run
$(TOP_VIEWS)/model/$(TOP)_%.lib: $(TOP_RESULTS)/$(TOP_RELEASE_STAGE).odb $(SIGNOFF_RUNS)/$(TOP)/parasitics/%.spef $(TOP_VIEW_SDC) \
  $(TOP_STAGE_INPUTS) $(TOP_SIGNOFF_SLICE_FILES) flow/$(TOP)/views.tcl scripts/view_timing.tcl
	mkdir -p $(TOP_VIEW_LOGS)
	VIEW_CORNER=$* VIEWS_DIR=$(abspath $(TOP_VIEWS)) SDC_FILE=$(abspath $(TOP_VIEW_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	  VIEW_SPEF=$(abspath $(SIGNOFF_RUNS)/$(TOP)/parasitics/$*.spef) \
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

# Take each level's layout, netlist, abstract and timing views
define handoff_level
$(eval $(call handoff_file,$(1)/$(1).gds,$(2)/$(4).gds))
$(eval $(call handoff_file,$(1)/$(1).v,$(2)/$(4).v))
$(eval $(call handoff_file,$(1)/$(1).lef,$(3)/$(1).lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,$(1)/$(1)_$(corner).lib,$(3)/$(1)_$(corner).lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,$(1)/$(1)_$(corner)_insertion.tcl,$(3)/$(1)_$(corner)_insertion.tcl)))
endef

$(eval $(call handoff_level,$(SLICE),$(SLICE_RESULTS),$(SLICE_VIEWS),6_final))
$(eval $(call handoff_level,$(TOP),$(TOP_RESULTS),$(TOP_VIEWS),$(TOP_RELEASE_STAGE)))

# Hand off each level's SPEF from its sign-off run, once if the three corners are equal
# The script also holds the netlist to sign-off's, and every name of the SPEF to the netlist, and
# holds the slice's run to the extraction that its views were written on. Its report stays in the
# hand-off folder and names the SPEF files that it copied.
HANDOFF_PARASITICS = $(HANDOFF)/$(1)/$(1)_parasitics.txt

define handoff_parasitics
$(call HANDOFF_PARASITICS,$(1)): $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RUNS)/$(1)/parasitics/$(corner).spef) \
  $(SIGNOFF_RUNS)/$(1)/layout/final.v $(2) $(3) scripts/handoff_parasitics.py
	python3 scripts/handoff_parasitics.py --level $(1) --run $(SIGNOFF_RUNS)/$(1) --netlist $(2) --out $$(@D) $(4)
endef

$(eval $(call handoff_parasitics,$(SLICE),$(SLICE_RESULTS)/6_final.v,$(SLICE_PARASITICS_FILES),--views-run $(SLICE_PARASITICS)))
$(eval $(call handoff_parasitics,$(TOP),$(TOP_RESULTS)/$(TOP_RELEASE_STAGE).v,,))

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
HANDOFF_LIBERTY := $(HANDOFF_CHECK)/liberty
HANDOFF_SEQ_LIBS := $(foreach vt,RVT LVT,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# Time each level on sign-off's layout and its extraction of the corner: $(call handoff_inputs,level,corner)
handoff_inputs = $(SIGNOFF_RUNS)/$(1)/layout/final.def $(SIGNOFF_RUNS)/$(1)/parasitics/$(2).spef $(HANDOFF_SEQ_LIBS) \
  $(if $(filter $(TOP),$(1)),$(TOP_SETUP) $(TOP_SIGNOFF_SLICE_FILES),$(SLICE_SETUP))

# Copy the kit's register libraries without the condition on the clock gates' output arcs
# OpenSTA passes no edge through a clock gate whose enable or scan enable is held at 1, which leaves
# every register behind a gate untimed in shift mode. Sign-off drops the same conditions.
$(HANDOFF_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk '/^[[:space:]]*[a-z_]+ *\(.*\) *\{/ { group = $$1; type = "" } \
	  /^[[:space:]]*timing_type :/ { type = $$3 } \
	  group == "timing" && type ~ /^combinational/ && /^[[:space:]]*when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ { sub(/when.*/, "") } \
	  { print }' $< > $@.partial
	@test "$$(diff $< $@.partial | grep -c '^>')" -gt 0 || { echo "FAIL: no clock gate condition found in $<"; exit 1; }
	mv $@.partial $@

.PHONY: check-handoff-constraints test-handoff-constraints
handoff: check-handoff-constraints

# Run a session on a routed level: $(call handoff_timer,level,script,corner,sdc,output)
define handoff_timer
DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(BUILD)/$(1)/results) \
  HANDOFF_LAYOUT=$(abspath $(SIGNOFF_RUNS)/$(1)/layout/final.def) HANDOFF_SPEF=$(abspath $(SIGNOFF_RUNS)/$(1)/parasitics/$(3).spef) \
  HANDOFF_LIBERTY=$(abspath $(HANDOFF_LIBERTY)) \
  LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) HANDOFF_CORNER=$(3) \
  HANDOFF_SDC=$(abspath $(4)) HANDOFF_SDC_NAME=$(4) HANDOFF_OUTPUT=$(abspath $(5)) $(HANDOFF_TIMER) $(2)
endef

# Resolve one level's constraints and time both versions: $(call handoff_constraints,level,mode,corner)
define handoff_constraints
$(BUILD)/$(1)/handoff_constraints/$(1)_$(2)_$(3).sdc: constraints/$(1)/$(2).sdc $(call handoff_inputs,$(1),$(3)) $(HANDOFF_SESSION) \
  scripts/handoff_constraints.tcl
	mkdir -p $$(@D)
	$$(call handoff_timer,$(1),scripts/handoff_constraints.tcl,$(3),$$<,$$@) > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	@grep -E "^(Resolving|clk at|Wrote)" $$@.log

$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_project.txt: constraints/$(1)/$(2).sdc $(call handoff_inputs,$(1),$(3)) $(HANDOFF_SESSION) scripts/handoff_timing.tcl
	mkdir -p $$(@D)
	$$(call handoff_timer,$(1),scripts/handoff_timing.tcl,$(3),$$<,$$@) > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	@grep -E "^(Timing|Worst)" $$@.log

$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_handoff.txt: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(call handoff_inputs,$(1),$(3)) $(HANDOFF_SESSION) \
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

# Hand-off timing
# Each level and the flat design are timed from the hand-off folder alone, with the kit's views, in
# both modes at SS, TT and FF. A level's worst slack is held to its sign-off run and its ports to
# the project's timing of sign-off's layout. Flat sessions run in the layout tool, as flat timing
# does, because OpenROAD's hierarchical link drops the top's parasitics on 1,290 nets once the
# slices' are read under their instances. The project's side of the flat comparison reads the
# flow's netlists and sign-off's extraction under the same constraints.
.PHONY: check-handoff-timing test-handoff-timing handoff-timing-header
handoff: check-handoff-timing

HANDOFF_ALONE := $(HANDOFF_CHECK)/alone
HANDOFF_TIMING_DESIGNS := $(SLICE) $(TOP) flat
HANDOFF_TIMING_RUNS := $(foreach design,$(HANDOFF_TIMING_DESIGNS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(design)_$(mode)_$(corner))))

# Time one design from a folder: $(call handoff_alone,design,mode,corner,folder,output,other settings)
define handoff_alone
HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(abspath $(4)) HANDOFF_OUTPUT=$(abspath $(5)) \
  HANDOFF_LIBERTY=$(abspath $(HANDOFF_LIBERTY)) $(6) \
  $(if $(filter flat,$(1)),$(call layout_check,$(TOP),scripts/handoff_alone.tcl,6_final,),PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_TIMER) scripts/handoff_alone.tcl) \
  > $(5).log 2>&1 || { tail -n 20 $(5).log; exit 1; }
endef

HANDOFF_LEVEL_FILES = $(HANDOFF)/$(1)/$(1).v $(call HANDOFF_PARASITICS,$(1)) $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
HANDOFF_PROJECT_FLAT = HANDOFF_WBD_NETLIST=$(abspath $(TOP_RESULTS)/$(TOP_RELEASE_STAGE).v) \
  HANDOFF_WBD_SLICE_NETLIST=$(abspath $(SLICE_RESULTS)/6_final.v) \
  HANDOFF_WBD_SPEF=$(abspath $(SIGNOFF_RUNS)/$(TOP)/parasitics/$(2).spef) \
  HANDOFF_WBD_SLICE_SPEF=$(abspath $(SIGNOFF_RUNS)/$(SLICE)/parasitics/$(2).spef) \
  HANDOFF_SDC=$(abspath $(BUILD)/$(TOP)/handoff_constraints/$(TOP)_$(1)_$(2).sdc)

# Time one design in one mode and corner, and print its row: $(call handoff_timing,design,mode,corner)
define handoff_timing
$(HANDOFF_ALONE)/$(1)_$(2)_$(3).txt: $(HANDOFF_SEQ_LIBS) scripts/handoff_alone.tcl \
  $(if $(filter flat,$(1)),$(call HANDOFF_LEVEL_FILES,$(SLICE),$(2),$(3)) $(call HANDOFF_LEVEL_FILES,$(TOP),$(2),$(3)), \
    $(call HANDOFF_LEVEL_FILES,$(1),$(2),$(3)) $(if $(filter $(TOP),$(1)),$(HANDOFF)/$(SLICE)/$(SLICE)_$(3).lib $(HANDOFF)/$(SLICE)/$(SLICE).lef))
	@mkdir -p $$(@D)
	@$$(call handoff_alone,$(1),$(2),$(3),$(HANDOFF),$$@,)

$(if $(filter flat,$(1)),
$(HANDOFF_ALONE)/$(1)_$(2)_$(3)_reference.txt: $(HANDOFF_SEQ_LIBS) scripts/handoff_alone.tcl $(SLICE_RESULTS)/6_final.v \
  $(TOP_RESULTS)/$(TOP_RELEASE_STAGE).v $(SIGNOFF_RUNS)/$(TOP)/parasitics/$(3).spef $(SIGNOFF_RUNS)/$(SLICE)/parasitics/$(3).spef \
  $(BUILD)/$(TOP)/handoff_constraints/$(TOP)_$(2)_$(3).sdc
	@mkdir -p $$(@D)
	@$$(call handoff_alone,$(1),$(2),$(3),$(HANDOFF),$$@,$$(call HANDOFF_PROJECT_FLAT,$(2),$(3)))
,
$(HANDOFF_ALONE)/$(1)_$(2)_$(3)_reference.txt: $(SIGNOFF_RUNS)/$(1)/report.json $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_project.txt \
  scripts/handoff_reference.py
	@mkdir -p $$(@D)
	@python3 scripts/handoff_reference.py --report $(SIGNOFF_RUNS)/$(1)/report.json --ports $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_project.txt \
	  --level $(1) --mode $(2) --corner $(3) --out $$@
)

$(HANDOFF_ALONE)/$(1)_$(2)_$(3).row: $(HANDOFF_ALONE)/$(1)_$(2)_$(3)_reference.txt $(HANDOFF_ALONE)/$(1)_$(2)_$(3).txt \
  scripts/handoff_compare.tcl
	@tclsh scripts/handoff_compare.tcl $(HANDOFF_LIMIT) "$(1) $(2) $(3)" $(HANDOFF_ALONE)/$(1)_$(2)_$(3)_reference.txt \
	  $(HANDOFF_ALONE)/$(1)_$(2)_$(3).txt > $$@.partial || true
	@sed -n '2,$$$$p' $$@.partial | grep -v "^Every comparison\|^FAIL: " > $$@.lines || true
	@grep -q "^$(1) $(2) $(3) " $$@.lines || { cat $$@.partial; echo "UNREADABLE: $(1) $(2) $(3): no comparison row" >> $$@.lines; }
	@cat $$@.lines
	@mv $$@.lines $$@
	@rm -f $$@.partial
endef

$(foreach design,$(HANDOFF_TIMING_DESIGNS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_timing,$(design),$(mode),$(corner))))))

handoff-timing-header:
	@echo "Hand-off files timed alone, against sign-off's worst slack and the project's port slacks (levels)"
	@echo "and against the project's flat files (flat), limit $(HANDOFF_LIMIT) ps; each row reads reference / hand-off"
	@printf '%-22s %21s %21s %6s %9s  %s\n' comparison "worst setup (ps)" "worst hold (ps)" ports "port (ps)" "largest at"

# Compare every design, mode and corner, printing each row as its sessions end
check-handoff-timing: handoff-timing-header $(addprefix $(HANDOFF_ALONE)/,$(addsuffix .row,$(HANDOFF_TIMING_RUNS)))
	@cat $(addprefix $(HANDOFF_ALONE)/,$(addsuffix .row,$(HANDOFF_TIMING_RUNS))) > $(HANDOFF_ALONE)/compare.txt
	@if grep -q "^DIFFERS\|^UNREADABLE" $(HANDOFF_ALONE)/compare.txt; then \
	  echo "FAIL: $$(grep -c '^DIFFERS\|^UNREADABLE' $(HANDOFF_ALONE)/compare.txt) differences over $(HANDOFF_LIMIT) ps or unread reports"; exit 1; \
	fi
	@echo "Every design, mode and corner of the hand-off matches within $(HANDOFF_LIMIT) ps"

# Show that the check fails on a copy of the hand-off with the slice's layout SPEF in place of sign-off's
# On release 1.1 the slice's worst setup at FF moved by 0.73 ps and 1,763 of its port checks by more
# than the limit. On release 1.2 its worst setup and hold move by less than the limit and its ports
# by more (2.8 ps at cmd_credit_return), so any difference of the slice at FF counts.
HANDOFF_TIMING_BAD := $(HANDOFF_ALONE)/bad
HANDOFF_TIMING_BAD_RUNS := $(SLICE)_func_FF flat_func_FF

# One bad run, which must differ from its reference: $(call handoff_timing_bad,design,run)
define handoff_timing_bad
echo "Timing $(1) in func mode at FF on the bad copy"; \
( $(call handoff_alone,$(1),func,FF,$(HANDOFF_TIMING_BAD)/handoff,$(HANDOFF_TIMING_BAD)/$(2).txt,) ) || status=1; \
if tclsh scripts/handoff_compare.tcl $(HANDOFF_LIMIT) "$(1) func FF bad" $(HANDOFF_ALONE)/$(2)_reference.txt \
  $(HANDOFF_TIMING_BAD)/$(2).txt > $(HANDOFF_TIMING_BAD)/$(2).compare; then \
  cat $(HANDOFF_TIMING_BAD)/$(2).compare; echo "FAIL: the check passed the layout's SPEF in $(1)"; status=1; \
fi; \
grep "^DIFFERS" $(HANDOFF_TIMING_BAD)/$(2).compare | head -3;
endef

test-handoff-timing: $(SLICE_RESULTS)/6_final.spef $(foreach run,$(HANDOFF_TIMING_BAD_RUNS),$(HANDOFF_ALONE)/$(run)_reference.txt) \
  $(HANDOFF)/files.txt $(HANDOFF_SEQ_LIBS)
	rm -rf $(HANDOFF_TIMING_BAD)
	mkdir -p $(HANDOFF_TIMING_BAD)/handoff
	cp -rs $(abspath $(HANDOFF))/$(SLICE) $(abspath $(HANDOFF))/$(TOP) $(HANDOFF_TIMING_BAD)/handoff/
	rm -f $(HANDOFF_TIMING_BAD)/handoff/$(SLICE)/$(SLICE)*.spef
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF_TIMING_BAD)/handoff/$(SLICE)/$(SLICE).spef
	@status=0; \
	$(foreach run,$(HANDOFF_TIMING_BAD_RUNS),$(call handoff_timing_bad,$(if $(filter flat_%,$(run)),flat,$(SLICE)),$(run))) \
	exit $$status
	@grep -q "^DIFFERS: $(SLICE) func FF bad: " $(HANDOFF_TIMING_BAD)/$(SLICE)_func_FF.compare \
	  || { echo "FAIL: the check failed without naming a difference of the slice at FF"; exit 1; }
	@echo "The check caught the layout's SPEF in place of sign-off's"

# List every file with its size, checksum and source
HANDOFF_REPORTS := $(foreach level,$(SLICE) $(TOP),$(call HANDOFF_PARASITICS,$(level)))

$(HANDOFF)/files.txt: $(addprefix $(HANDOFF)/,$(foreach file,$(HANDOFF_FILES),$(firstword $(subst =, ,$(file))))) $(HANDOFF_REPORTS)
	spefs=$$(awk '$$1 == "Handed" && $$2 == "off" { print $$3 "=" $$5 }' $(HANDOFF_REPORTS)) && test -n "$$spefs" \
	  || { echo "FAIL: no SPEF named in $(HANDOFF_REPORTS)"; exit 1; }; \
	cd $(HANDOFF) && for pair in $(HANDOFF_FILES) $(foreach report,$(HANDOFF_REPORTS),$(patsubst $(HANDOFF)/%,%,$(report))=scripts/handoff_parasitics.py) \
	  $$spefs; do \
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

# Compare each level's view at every corner and mode with its own routed timing under the same constraints,
# on the extraction that the view was written on
# $(call compare_view,level,views folder,output folder,corner,mode)
COMPARE_CORNERS := SS TT FF
COMPARE_MODES := func shift
COMPARE_SDC := $(foreach level,$(SLICE) $(TOP),$(foreach mode,$(COMPARE_MODES),$(COMPARE)/sdc/$(level)/$(mode).sdc))

define compare_view
COMPARE_SIDE=layout COMPARE_CORNER=$(4) COMPARE_MODE=$(5) COMPARE_DIR=$(abspath $(3)) \
  COMPARE_SPEF=$$(if [ $(1) = $(SLICE) ]; then echo $(abspath $(SLICE_PARASITICS)); else echo $(abspath $(SIGNOFF_RUNS)/$(TOP)); fi)/parasitics/$(4).spef \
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

test-compare-views: $(TOP_RESULTS)/6_final.odb $(SIGNOFF_RUNS)/$(TOP)/parasitics/SS.spef $(TOP_SIGNOFF_SLICE_FILES) $(COMPARE_SDC) \
  $(TOP_VIEWS)/$(TOP).lef $(foreach corner,SS FF,$(TOP_VIEWS)/model/$(TOP)_$(corner).lib $(TOP_VIEWS)/$(TOP)_$(corner)_insertion.tcl) \
  scripts/pad_view.py tests/cases/views_pessimistic_margins.txt
	rm -rf $(COMPARE_BAD)
	mkdir -p $(addprefix $(COMPARE_BAD)/,driving optimistic pessimistic)
	VIEW_CORNER=SS VIEWS_DIR=$(abspath $(COMPARE_BAD))/driving SDC_FILE=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	  VIEW_SPEF=$(abspath $(SIGNOFF_RUNS)/$(TOP)/parasitics/SS.spef) \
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
