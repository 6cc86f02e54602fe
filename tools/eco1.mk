# Tool commands of ECO 1, included by the top Makefile

# Synthesis of the patched RTL, as the design's own
$(ECO1_SYNTH): $(STAMPS)/eco1_synth.sha
	rm -rf $(ECO1)/synth/run
	mkdir -p $(ECO1)/synth/run
	timeout 1800 gatesyn tools/synth.tcl $(ECO1)/synth/run flat $(ECO1_RTL_FILES) > $(ECO1)/synth/synth.log 2>&1
	rm -rf $(ECO1)/synth/stages
	mv $(ECO1)/synth/run/stages $(ECO1)/synth/stages
	mv $(ECO1)/synth/run/wcp.v $@

# Synthesis of the netlist patch, turned into lists for the ECO script
$(ECO1_PATCH): $(STAMPS)/eco1_patch.sha
	rm -rf $(ECO1)/patch/run
	mkdir -p $(ECO1)/patch/run
	timeout 600 gatesyn tools/synth_patch.tcl $(ECO1)/patch/run wcp_eco1_patch eco/wcp_eco1_patch.sdc \
	  eco/wcp_eco1_patch.sv > $(ECO1)/patch/synth.log 2>&1
	python3 eco/patch_to_tcl.py $(ECO1)/patch/run/wcp_eco1_patch.v --top wcp_eco1_patch --out $@

# The ECO's final netlist against the patched RTL
$(BUILD)/equiv/eco1.ok: RTL_FILES = $(ECO1_RTL_FILES)
$(BUILD)/equiv/eco1.ok: $(ECO1)/route.done
	$(call equivalence_job,eco1,$(ECO1_RESULTS)/6_final.v,)
	touch $@
