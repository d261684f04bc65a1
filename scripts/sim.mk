# Scan shift and four-state simulations

SCAN_SIM := $(BUILD)/scan_sim
X_SIM := $(BUILD)/x_sim
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 1800
SCAN_SLICE_STAGE ?= 6_final
SCAN_TOP_STAGE ?= $(TOP_RELEASE_STAGE)
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MEMORY_MODELS := $(sort $(wildcard rtl/models/*.v))

.PHONY: scan-sim-slice scan-sim-top x-sim

# Trace every chain of a netlist and shift a pattern through it: $(call scan_shift,netlist,folder,options)
# The time and peak memory of each run go to folder.time.
scan_shift = /usr/bin/time -v -o $(2).time tclsh scripts/scan_shift.tcl -netlist $(1) -out $(2) -models $(CELL_MODELS) -memories "$(MEMORY_MODELS)" \
  -simulate "timeout $(SIM_TIMEOUT) $(call simulate,$(2)/files.f,scan_shift_tb,$(SIM_THREADS))" $(3)

# Show the time and peak memory of a run: $(call run_usage,folder)
run_usage = @sed -n -E 's/^\t(Elapsed .*|Maximum resident .*)/  $(notdir $(1)): \1/p' $(1).time

# Simulate the RTL from an unknown state through reset: $(call four_state,folder,options)
four_state = tclsh scripts/four_state.tcl -design design.json -out $(1) -models $(CELL_MODELS) \
  -simulate "timeout $(SIM_TIMEOUT) $(call simulate,$(1)/files.f,four_state_tb,$(SIM_THREADS))" $(2)

# Run a bad case, which must fail and show each planted fault: $(call bad_case,command,log,"pattern" ...)
define bad_case
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then echo "FAIL: the check passed the bad case in $(2)"; exit 1; fi
	@for pattern in $(3); do \
	  grep -m 2 -E "$$pattern" $(2) || { echo "FAIL: $(2) does not show '$$pattern'"; exit 1; }; \
	done
endef

# Slice: the routed netlist, then a copy with chain 3 cut halfway
SCAN_SLICE_NETLIST := $(SLICE_RESULTS)/$(SCAN_SLICE_STAGE).v

scan-sim-slice: $(SLICE_RESULTS)/$(SCAN_SLICE_STAGE).odb
	rm -rf $(SCAN_SIM)/$(SLICE) $(SCAN_SIM)/$(SLICE)_cut
	mkdir -p $(SCAN_SIM)
	$(call scan_shift,$(SCAN_SLICE_NETLIST),$(SCAN_SIM)/$(SLICE),)
	$(call run_usage,$(SCAN_SIM)/$(SLICE))
	@echo "Bad case: chain 3 cut in a copy of the netlist"
	$(call bad_case,$(call scan_shift,$(SCAN_SLICE_NETLIST),$(SCAN_SIM)/$(SLICE)_cut,-cut 3),$(SCAN_SIM)/$(SLICE)_cut.log,\
	  "chain 3 stops" "chain 3: [0-9]+ bits differ")
	$(call run_usage,$(SCAN_SIM)/$(SLICE)_cut)
	@echo "The scan shift check caught the cut chain"

# Top: the routed netlist over the slice's, then a copy with chain 5 cut in the top's own segment
# The top's chains are reordered and get hold buffers after placement, so only the routed netlist shows the released order.
SCAN_TOP_NETLIST := $(TOP_RESULTS)/$(SCAN_TOP_STAGE).v
SCAN_TOP_BLOCK := -block $(SLICE)=$(SCAN_SLICE_NETLIST)

scan-sim-top: $(TOP_RESULTS)/$(SCAN_TOP_STAGE).odb $(SLICE_RESULTS)/$(SCAN_SLICE_STAGE).odb
	rm -rf $(SCAN_SIM)/$(TOP) $(SCAN_SIM)/$(TOP)_cut
	mkdir -p $(SCAN_SIM)
	$(call scan_shift,$(SCAN_TOP_NETLIST),$(SCAN_SIM)/$(TOP),$(SCAN_TOP_BLOCK))
	$(call run_usage,$(SCAN_SIM)/$(TOP))
	@echo "Bad case: chain 5 cut in a copy of the netlist"
	$(call bad_case,$(call scan_shift,$(SCAN_TOP_NETLIST),$(SCAN_SIM)/$(TOP)_cut,$(SCAN_TOP_BLOCK) -cut 5),\
	  $(SCAN_SIM)/$(TOP)_cut.log,"chain 5 stops" "chain 5: [0-9]+ bits differ")
	$(call run_usage,$(SCAN_SIM)/$(TOP)_cut)
	@echo "The scan shift check caught the cut chain"

# RTL from an unknown state, then two copies with one reset removed
x-sim:
	rm -rf $(X_SIM)
	$(call four_state,$(X_SIM)/rtl,)
	@echo "Bad case: the status queue's occupancy without its reset"
	$(call bad_case,$(call four_state,$(X_SIM)/occupancy,-drop-reset rtl/top/wbd_status.v:occupancy),\
	  $(X_SIM)/occupancy.log,"desc_ready is unknown")
	@echo "Bad case: the slice FIFO's word count without its reset"
	$(call bad_case,$(call four_state,$(X_SIM)/stored,-drop-reset rtl/slice/wbd_fifo.v:stored),\
	  $(X_SIM)/stored.log,"u_slice_0.credit_return is unknown")
	@echo "The four-state check caught both missing resets"
