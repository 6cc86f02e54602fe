# Tool commands of ECO 2, included by the top Makefile

# Synthesis of the patched RTL, as the design's own
$(ECO2_SYNTH): $(STAMPS)/eco2_synth.sha
	rm -rf $(ECO2)/synth/run
	mkdir -p $(ECO2)/synth/run
	timeout 1800 gatesyn tools/synth.tcl $(ECO2)/synth/run flat $(ECO2_RTL_FILES) > $(ECO2)/synth/synth.log 2>&1
	rm -rf $(ECO2)/synth/stages
	mv $(ECO2)/synth/run/stages $(ECO2)/synth/stages
	mv $(ECO2)/synth/run/wcp.v $@

# The ECO stage and the final views of its variant, with laypnr as the flow's
# OpenROAD and its antenna option in the scratch routing
$(ECO2)/route.done: $(STAMPS)/eco2_route.sha $(BUILD)/flow/done
	WCP_ROUTER_ECO_HOOK=$(abspath tools/router_eco2.tcl) eco/run_eco2.sh $(abspath $(BUILD)/flow)
	mkdir -p $(@D)
	touch $@

# The ECO's final netlist against the patched RTL
$(BUILD)/equiv/eco2.ok: EQUIV_RTL_FILES = $(ECO2_RTL_FILES)
$(BUILD)/equiv/eco2.ok: $(ECO2)/route.done $(ECO2_DESIGN)
	$(call equivalence_job,eco2,$(ECO2_RESULTS)/6_final.v,)
	touch $@
