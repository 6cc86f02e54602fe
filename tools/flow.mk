# Tool commands of the wcp flow, included by the top Makefile

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CORNER_SLOW := slow_1p08V_125C
SRAMS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_SLOW).lib \
             $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(CORNER_SLOW).lib)
SRAM_MODELS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Layout runs on laypnr through the OpenROAD flow scripts
OPENROAD_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE
export SYNTH_NETLIST_FILES := $(abspath $(SYNTH_NETLIST))

# Synthesis
# gatesyn refuses to write over what it read, so each run starts in a fresh folder.
$(SYNTH_NETLIST):
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	timeout 1800 gatesyn tools/synth.tcl $(SYNTH_DIR)/run flat $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1
	gatesyn counts $(addprefix --lib ,$(SLOW_LIBS)) --top wcp -o $(SYNTH_DIR)/cells.txt $(SYNTH_DIR)/run/wcp.v
	rm -rf $(SYNTH_DIR)/stages
	mv $(SYNTH_DIR)/run/stages $(SYNTH_DIR)/stages
	mv $(SYNTH_DIR)/run/wcp.v $@

$(SYNTH_DIR)/units/synth.log: $(STAMPS)/synth.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	timeout 1800 gatesyn tools/synth.tcl $(@D) units $(RTL_FILES) > $@.part 2>&1
	mv $@.part $@

# Simulation
# One run of the testbench for each plusargs entry of a design file, with the
# period of its first clock added last as sign-off does.
# $(1) design file, $(2) output folder
design_list = python3 -c 'import json, sys; [print(item) for item in json.load(open(sys.argv[1]))$(2)]' $(1)

define bench_runs
	rm -rf $(2)/runs
	mkdir -p $(2)/runs
	printf '%s\n' +define+FUNCTIONAL $$($(call design_list,$(1),["files"])) $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v \
	  $$($(call design_list,$(1),["bench"]["files"])) > $(2)/files.f
	top=$$($(call design_list,$(1),["bench"]["top"].split())); \
	period=$$($(call design_list,$(1),["clocks"][0]["period_ns"].__str__().split())); \
	echo "bench of $(1) at $$period ns"; \
	passed=0; failed=0; number=0; \
	while IFS= read -r plusargs; do \
	  number=$$((number + 1)); \
	  log=$(2)/runs/run$$number.log; \
	  if timeout 600 poppy sim -f $(2)/files.f --top $$top --seed $$number $$plusargs +period_ns=$$period > $$log 2>&1 \
	     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "PASS $$plusargs"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$plusargs ($$log)"; \
	  fi; \
	done < <($(call design_list,$(1),["bench"]["plusargs"])); \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

$(BENCH_DIR)/bench.txt: $(STAMPS)/bench.sha
	$(call bench_runs,design.json,$(BENCH_DIR))
	touch $@

$(BENCH_DIR_125)/bench.txt: $(STAMPS)/bench125.sha
	$(call bench_runs,design125.json,$(BENCH_DIR_125))
	touch $@

# Equivalence
# The scan outputs leave both designs: the reference by gatesyn ref, and a
# copy of the netlist, where the port becomes a plain wire.
define strip_scan_out_text
import re, sys
text = open(sys.argv[1]).read()
text, found = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s*scan_out\s*;", r"wire\1 scan_out;", text)
text = re.sub(r"(module\s+wcp\s*\()([^;]*?)\)\s*;", lambda m: m[1] + re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", m[2]) + ");", text, count=1, flags=re.S)
if found != 1:
    sys.exit("scan_out is not declared once in " + sys.argv[1])
sys.stdout.write(text)
endef
export strip_scan_out := $(strip_scan_out_text)

# The RTL that an equivalence job proves against. A job of another RTL sets it
# for its own target alone: a target-specific RTL_FILES would reach the
# release's synthesis through the job's prerequisites.
EQUIV_RTL_FILES = $(RTL_FILES)

# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real build folder with its inputs one level below.
# $(1) job name, $(2) netlist, $(3) folder of synthesis stages or empty
define equivalence_job
	rm -rf $(REAL_BUILD)/equiv/$(1)
	mkdir -p $(REAL_BUILD)/equiv/$(1)/in
	timeout 1800 gatesyn ref --top wcp $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(REAL_BUILD)/equiv/$(1)/in/ref.v --findings $(REAL_BUILD)/equiv/$(1)/in/findings.txt $(EQUIV_RTL_FILES) \
	  > $(REAL_BUILD)/equiv/$(1)/ref.log 2>&1
	python3 -c "$$strip_scan_out" $(2) > $(REAL_BUILD)/equiv/$(1)/in/netlist.v
	$(if $(3),cp -r $(3) $(REAL_BUILD)/equiv/$(1)/in/stages)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'wcp'"; \
	  echo "verilog_design2_top: 'wcp'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_axi', 'clk_fbus']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_axi_n: 0, fbus_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "settle_on: each_clock"; \
	  $(if $(3),echo "hints: ['in/stages']";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3000"; \
	} > $(REAL_BUILD)/equiv/$(1)/job.yaml
	cd $(REAL_BUILD)/equiv/$(1) && timeout 3600 eqcheck --config job.yaml > eq.log 2>&1 || { tail -n 20 eq.log; exit 1; }
	tail -n 1 $(REAL_BUILD)/equiv/$(1)/eq.log
endef

# An x of the RTL must match either value unless this is set to dont_care.
EQUIV_GOLDEN_X ?= free

comma := ,
space := $(empty) $(empty)

$(BUILD)/equiv/synth.ok: $(SYNTH_NETLIST)
	$(call equivalence_job,synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

$(BUILD)/equiv/placed.ok: $(PLACED_NETLIST)
	$(call equivalence_job,placed,$(PLACED_NETLIST),)
	touch $@

# An earlier release's RTL, rebuilt by the top Makefile, against the netlist
# of rtl/. eqcheck refuses a reference of gatesyn ref as the candidate
# ("parameters on an instance", exit 3), so the proof of rtl/ against that
# RTL goes through this netlist, which equiv-synth proves against rtl/.
release-equiv: EQUIV_RTL_FILES = $(RELEASE_COMPARE_RTL)
release-equiv: $(SYNTH_NETLIST)
	$(call equivalence_job,release_$(RELEASE_COMPARE),$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)

# The final netlist, after clock trees, repair and the ECO stage
$(BUILD)/equiv/final.ok: $(BUILD)/flow/done
	$(call equivalence_job,final,$(FINAL_RESULTS)/6_final.v,)
	touch $@
