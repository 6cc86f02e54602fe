# Simulator commands of ECO 2's bench, included by the top Makefile

# Release 5.1's RTL and bench are the main line's rtl/ and tb/ with
# eco/rtl.patch and eco/tb.patch applied, in a copy that reads the test
# cases and tools through links. Its design files are the two grades' with
# the ECO's runs added by eco/bench_json.py. ECO2_BENCH_RELEASE=5.0 leaves
# the RTL as release 5.0's, in a folder of its own, to show what the ECO's
# runs find there.
ECO2_BENCH_RELEASE ?= 5.1
ifeq ($(filter 5.0 5.1,$(ECO2_BENCH_RELEASE)),)
$(error ECO2_BENCH_RELEASE must be 5.0 or 5.1)
endif
ECO2_BENCH_NAME := bench$(if $(filter 5.0,$(ECO2_BENCH_RELEASE)),50)
ECO2_BENCH := $(BUILD)/eco2/$(ECO2_BENCH_NAME)
ECO2_BENCH_SRC := $(ECO2_BENCH)/src
ECO2_BENCH_DESIGNS := design.json design125.json
ECO2_BENCH_LINKS := tests tools

.PHONY: eco2-bench eco2-bench-src eco2-bench-verilator eco2-mutants

$(STAMPS)/eco2_$(ECO2_BENCH_NAME)_src.sha: FORCE
	@$(call hash_inputs,$(ECO2_BENCH_DESIGNS) $(RTL_FILES) $(shell find tb -type f | sort) eco/rtl.patch eco/tb.patch eco/bench_json.py)

eco2-bench-src: $(ECO2_BENCH_SRC)/done

$(ECO2_BENCH_SRC)/done: $(STAMPS)/eco2_$(ECO2_BENCH_NAME)_src.sha
	rm -rf $(ECO2_BENCH_SRC)
	mkdir -p $(ECO2_BENCH_SRC)
	cp -r rtl tb $(ECO2_BENCH_SRC)/
	$(if $(filter 5.1,$(ECO2_BENCH_RELEASE)),patch -p1 -s --fuzz=0 -d $(ECO2_BENCH_SRC) < eco/rtl.patch)
	patch -p1 -s --fuzz=0 -d $(ECO2_BENCH_SRC) < eco/tb.patch
	for name in $(ECO2_BENCH_DESIGNS); do python3 eco/bench_json.py $$name $(ECO2_BENCH_SRC)/$$name; done
	for name in $(ECO2_BENCH_LINKS); do ln -s $(CURDIR)/$$name $(ECO2_BENCH_SRC)/$$name; done
	touch $@

# Poppy runs every plusargs entry of each design file at the period of its
# first clock, from the copy's root as sign-off does.
eco2-bench: $(ECO2_BENCH)/bench.txt

$(ECO2_BENCH)/files.f: $(ECO2_BENCH_SRC)/done
	printf '%s\n' +define+FUNCTIONAL $(addprefix $(abspath $(ECO2_BENCH_SRC))/,$(RTL_FILES)) $(SRAM_MODELS) \
	  $(abspath $(ECO2_BENCH_SRC))/tb/models/sg13g2_slgcp_1.v $(addprefix $(abspath $(ECO2_BENCH_SRC))/,$(BENCH_FILES)) > $@

$(ECO2_BENCH)/bench.txt: $(ECO2_BENCH)/files.f
	rm -rf $(ECO2_BENCH)/runs
	mkdir -p $(ECO2_BENCH)/runs
	passed=0; failed=0; number=0; \
	for design in $(ECO2_BENCH_DESIGNS); do \
	  period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(ECO2_BENCH_SRC)/$$design); \
	  while IFS= read -r plusargs; do \
	    number=$$((number + 1)); \
	    log=$(abspath $(ECO2_BENCH))/runs/run$$number.log; \
	    if (cd $(ECO2_BENCH_SRC) && timeout 600 poppy sim -f $(abspath $<) --top $(BENCH_TOP) --seed $$number $$plusargs +period_ns=$$period) > $$log 2>&1 \
	       && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	      passed=$$((passed + 1)); echo "PASS $$period ns $$plusargs"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$period ns $$plusargs ($$log)"; \
	    fi; \
	  done < <(python3 -c 'import json, sys; [print(args) for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(ECO2_BENCH_SRC)/$$design); \
	done; \
	echo "eco2-bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
	touch $@

# Sign-off also runs the bench in Verilator: the same bench built there, and
# the ECO's own entries run at both periods (the build takes about 10 minutes)
eco2-bench-verilator: $(ECO2_BENCH)/verilator.txt

$(ECO2_BENCH)/verilator.txt: $(ECO2_BENCH)/files.f
	rm -rf $(ECO2_BENCH)/verilator $(ECO2_BENCH)/verilator_runs
	mkdir -p $(ECO2_BENCH)/verilator_runs
	timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module $(BENCH_TOP) --Mdir $(ECO2_BENCH)/verilator -o bench -j $(THREADS) $$(tail -n +2 $<) \
	  > $(ECO2_BENCH)/verilator_runs/build.log 2>&1 || { tail -n 20 $(ECO2_BENCH)/verilator_runs/build.log; exit 1; }
	passed=0; failed=0; number=0; \
	for design in $(ECO2_BENCH_DESIGNS); do \
	  period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(ECO2_BENCH_SRC)/$$design); \
	  while IFS= read -r plusargs; do \
	    number=$$((number + 1)); \
	    log=$(abspath $(ECO2_BENCH))/verilator_runs/run$$number.log; \
	    if (cd $(ECO2_BENCH_SRC) && timeout 600 $(abspath $(ECO2_BENCH))/verilator/bench +verilator+quiet $$plusargs +period_ns=$$period) > $$log 2>&1 \
	       && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	      passed=$$((passed + 1)); echo "PASS $$period ns $$plusargs (Verilator)"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$period ns $$plusargs (Verilator, $$log)"; \
	    fi; \
	  done < <(python3 -c 'import json, sys; main = json.load(open(sys.argv[2]))["bench"]["plusargs"]; [print(args) for args in json.load(open(sys.argv[1]))["bench"]["plusargs"] if args not in main]' $(ECO2_BENCH_SRC)/$$design $$design); \
	done; \
	echo "eco2-bench-verilator: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
	touch $@

# Hand mutants of the ECO's row-error logic against the patched bench
# (about 2 minutes)
eco2-mutants: $(ECO2_BENCH_SRC)/done
	$(if $(filter 5.0,$(ECO2_BENCH_RELEASE)),$(error eco2-mutants runs on release 5.1 only))
	eco/hand_mutants.sh
