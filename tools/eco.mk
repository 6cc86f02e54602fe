# Tool commands of the metal-only ECO, included by the top Makefile

# laypnr runs the stage as the flow's OpenROAD, with its antenna option in
# the scratch routing
$(ECO_DIR)/route.done eco-regression: export WCP_ROUTER_ECO_HOOK := $(abspath tools/router_eco.tcl)
eco-antenna: export WCP_ROUTER_ECO_SKIP_ANTENNAS := $(abspath tools/router_eco_skip_antennas.tcl)

$(ECO_DIR)/route.done: $(STAMPS)/eco_$(ECO).sha $(ECO_DIR)/links.done
	eco/run_eco.sh $(ECO_CHANGE) $(ECO_START) $(abspath $(ECO_WORK))
	touch $@

# The ECO's final netlist against the RTL
$(BUILD)/equiv/eco_$(ECO).ok: $(ECO_DIR)/route.done
	$(call equivalence_job,eco_$(ECO),$(ECO_RESULTS)/6_final.v,)
	touch $@
