	$(call layout,$(TOP),finish,$(TOP_NETLIST),$(TOP_SDC))

# Cut the M9 strap ends back to the die on the routed top, a metal-only ECO of release 1.0.1
# The straps ran 9 nm past the die at both ends. The ECO moves no cell and touches no signal
# wire, so the final stage's netlist and parasitics stay valid for its database.
TOP_RELEASE_STAGE := 6_1_eco

$(BUILD)/$(TOP)/eco.sha: $(TOP_RESULTS)/6_final.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(TOP_SETUP) flow/$(TOP)/eco.tcl

$(TOP_RESULTS)/6_1_eco.odb: export ECO_START = 6_final
$(TOP_RESULTS)/6_1_eco.odb: export ECO_NAME = 6_1_eco
$(TOP_RESULTS)/6_1_eco.odb: $(BUILD)/$(TOP)/eco.sha
	$(call layout,$(TOP),eco,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_RESULTS)/6_1_eco.def $(TOP_RESULTS)/6_1_eco.v: $(TOP_RESULTS)/6_1_eco.odb ;

eco-top: $(TOP_RESULTS)/6_1_eco.odb

