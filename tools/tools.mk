# Tool commands

THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Slow-corner libraries of the thresholds in use, for synthesis and equivalence
CELL_LIBRARIES := $(foreach vt,RVT LVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

# Synthesis: $(call synthesize,top,folder,files,sdc,macros,parameters,black boxes)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_FILES="$(abspath $(3))" SYNTH_SDC=$(abspath $(4)) \
	SYNTH_MACROS="$(5)" SYNTH_PARAMS="$(6)" SYNTH_LIBS="$(CELL_LIBRARIES)" SYNTH_BLACKBOXES="$(7)" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	gatesyn --run-record $(abspath $(2))/run.json tools/synth.tcl 2>&1 | tee $(2)/synth.log
endef

# Procs around the layout tool's own commands, read by every layout run
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Layout: $(call layout,block,stage,netlist,sdc)
define layout
	mkdir -p $(BUILD)/$(1)/results $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(abspath $(3)) SDC_FILE=$(abspath $(4)) LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) \
	RESULTS_DIR=$(abspath $(BUILD)/$(1)/results) REPORTS_DIR=$(abspath $(BUILD)/$(1)/reports) \
	laypnr -threads $(THREADS) -no_splash -exit flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef

# Layout of a check script on a saved stage: $(call layout_check,block,script,stage,arguments)
define layout_check
	DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(BUILD)/$(1)/results) \
	CHECK_STAGE=$(3) CHECK_ARGUMENTS="$(4)" LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) \
	laypnr -threads $(THREADS) -no_splash -exit $(2)
endef

# Simulator
SIMULATE = poppy sim

# Simulation in four states from an unknown start: $(call simulate,file list,top,threads)
# The cell models run without their specify blocks, so a netlist simulates with zero delay.
simulate = $(SIMULATE) --threads $(3) --build-threads $(3) -nospecify -f $(1) --top $(2)

# Equivalence of a netlist with the RTL
# $(call prove,top,folder,rtl files,netlist,stages,removed ports,constants,macros,parameters,black boxes)
# The checker refuses paths through links, so it runs in the folder's real path.
define prove
	rm -rf $(2) && mkdir -p $(2)/ref
	gatesyn ref --top $(1) $(addprefix -G,$(9)) $(addprefix --blackbox ,$(10)) \
	  $(addprefix --lib ,$(CELL_LIBRARIES) $(foreach macro,$(8),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)) \
	  $(addprefix --remove-port ,$(6)) -o $(2)/ref/ref.v --findings $(2)/ref/findings.txt $(3)
	THREADS=$(THREADS) tclsh tools/eqcheck_job.tcl "$$(realpath $(2))" $(1) $(4) $(5) "$(6)" "$(7)" \
	  $(CELL_LIBRARIES) $(foreach macro,$(8),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
	cd "$$(realpath $(2))" && eqcheck --config job.yaml 2>&1 | tee run.log
endef

# Hold repair trial on the top's global routes: the layout tool's default repair against one that
# pads only the ends under the margin, each from the clock stage's database
.PHONY: hold-repair-trial
hold-repair-trial:
	mkdir -p $(BUILD)/checks
	for trial in default missed_only; do \
	  TRIAL=$$trial SDC_FILE=$(abspath $(TOP_SDC)) REPORTS_DIR=$(abspath $(BUILD)/checks) \
	  SLICE_VIEWS=$(abspath $(TOP_BUDGET_VIEWS)) $(call layout_check,$(TOP),tools/logs/hold_repair_trial.tcl,4_cts,) \
	    > $(BUILD)/checks/hold_repair_$$trial.log 2>&1 || exit 1; \
	  grep -E "^Trial|RSZ-0032" $(BUILD)/checks/hold_repair_$$trial.log; \
	done
