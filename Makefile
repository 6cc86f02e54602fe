# wcp build, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
include flow/grade.mk
REAL_BUILD = $(shell mkdir -p $(BUILD) && realpath $(BUILD))
STAMPS := $(BUILD)/stamps
THREADS ?= 4
SIGNOFF_CONFIG := signoff/wcp.toml
SIGNOFF_CONFIG_125 := signoff/wcp125.toml

read_design = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES := $(call read_design,["files"])
BENCH_TOP := $(call read_design,["bench"]["top"].split())
BENCH_FILES := $(call read_design,["bench"]["files"])
FIRST_PERIOD_NS := $(call read_design,["clocks"][0]["period_ns"].__str__().split())

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/wcp.v
BENCH_DIR := $(BUILD)/bench
BENCH_DIR_125 := $(BUILD)/bench125

# Placed design, as the layout flow leaves it
FLOW_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/wcp/base
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v

include tools/flow.mk

.PHONY: all synth synth-units bench bench125 floorplan place equiv equiv-synth early check-floorplan check-sync-reset signoff-ci signoff-ci125 check signoff views route gds own-checks own-checks-run equiv-final clean FORCE

all: check

# Content stamps
# A stamp holds the hash of its inputs and is written again only when that
# hash changes, so a stage reruns on new content and never on a new date.
hash_inputs = mkdir -p $(@D); sha256sum $(1) | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sha: FORCE
	@$(call hash_inputs,design.json $(RTL_FILES) constraints/wcp_func.sdc flow/grade.mk tools/synth.tcl tools/flow.mk)

# The ECO stage's cases (tests/cases/eco_*) are not read by the bench
$(STAMPS)/bench.sha: FORCE
	@$(call hash_inputs,design.json $(RTL_FILES) $(BENCH_FILES) tb/models/sg13g2_slgcp_1.v $(shell find tests/cases -type f -not -path 'tests/cases/eco_*' | sort) tools/flow.mk)

$(STAMPS)/bench125.sha: FORCE
	@$(call hash_inputs,design125.json $(RTL_FILES) $(BENCH_FILES) tb/models/sg13g2_slgcp_1.v $(shell find tests/cases -type f | sort) tools/flow.mk)

$(STAMPS)/place.sha: $(SYNTH_NETLIST) FORCE
	@$(call hash_inputs,$(SYNTH_NETLIST) constraints/wcp_func.sdc constraints/wcp_shift.sdc $(shell find flow -type f | sort))

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha

synth-units: $(SYNTH_DIR)/units/synth.log

# Simulation
# bench runs design.json's entries at its core period, and bench125 those of
# design125.json at 8 ns.
bench: $(BENCH_DIR)/bench.txt

bench125: $(BENCH_DIR_125)/bench.txt

# Layout through global placement
# The flow scripts live under flow/ and scripts/, and flow/run_place.sh runs
# them up to the placed design.
floorplan place: $(PLACED_DEF)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/place.sha $(SYNTH_NETLIST)
	@if [ ! -x flow/run_place.sh ]; then echo "flow/run_place.sh is missing: the layout flow can't run"; exit 1; fi
	flow/run_place.sh $(abspath $(SYNTH_NETLIST)) $(abspath $(BUILD)/flow)
	@test -s $(PLACED_DEF) && test -s $(PLACED_NETLIST) || { echo "the flow left no $(PLACED_DEF) and $(PLACED_NETLIST)"; exit 1; }

# Fixed outline, written once at RTL freeze from the frozen netlist
.PHONY: outline
outline: $(SYNTH_NETLIST)
	WCP_OUTLINE_OUT=$(abspath flow/outline.mk) flow/run_place.sh $(abspath $(SYNTH_NETLIST)) $(abspath $(BUILD)/flow)

# Equivalence with the RTL
equiv-synth: $(BUILD)/equiv/synth.ok

equiv: $(BUILD)/equiv/placed.ok

# Constraints and taps on the placed design
early: $(BUILD)/signoff-early/done

$(BUILD)/signoff-early/done: $(PLACED_DEF) constraints/wcp_func.sdc constraints/wcp_shift.sdc $(SIGNOFF_CONFIG)
	mkdir -p $(@D)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(@D)
	touch $@

check-sync-reset: $(PLACED_NETLIST)
	python3 scripts/check_sync_reset.py $(PLACED_NETLIST)

check-floorplan: $(PLACED_DEF)
	@if [ ! -f scripts/check_floorplan.py ]; then echo "scripts/check_floorplan.py is missing"; exit 1; fi
	python3 scripts/check_floorplan.py $(PLACED_DEF)

signoff-ci:
	mkdir -p $(BUILD)/signoff-ci
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# The 125 MHz grade's bench at its own period. Coverage and mutants are left
# to the 100 MHz run, since the RTL and the runs are the same.
signoff-ci125:
	mkdir -p $(BUILD)/signoff-ci125
	signoff run $(SIGNOFF_CONFIG_125) --only lock,design,bench --out $(BUILD)/signoff-ci125

# CI set
# Every step runs even when an earlier one fails, and the last line counts them.
CHECK_STEPS := signoff-ci signoff-ci125 synth equiv-synth place equiv early check-floorplan check-sync-reset

check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "check $$step: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "check $$step: FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Layout to GDS
# flow/run_all.sh takes the placed design through the clock trees, routing,
# the timing ECO and the final report; its last result is the ECO variant.
FINAL_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/wcp/eco
VIEWS_DIR := $(BUILD)/views

$(STAMPS)/finish.sha: $(STAMPS)/place.sha FORCE
	@$(call hash_inputs,$(STAMPS)/place.sha tools/pnr_flow.mk $(sort $(wildcard tools/router_*.tcl)))

route gds: $(BUILD)/flow/done

$(BUILD)/flow/done: $(STAMPS)/finish.sha $(SYNTH_NETLIST)
	@if [ ! -x flow/run_all.sh ]; then echo "flow/run_all.sh is missing: the layout can't be built to GDS"; exit 1; fi
	flow/run_all.sh $(abspath $(SYNTH_NETLIST)) $(abspath $(BUILD)/flow)
	touch $@

# Hand-off views
views: $(VIEWS_DIR)/done

$(VIEWS_DIR)/done: $(BUILD)/flow/done
	flow/views.sh $(abspath $(BUILD)/flow) $(abspath $(VIEWS_DIR))
	touch $@

# Own checks beside the sign-off command
# Each line of scripts/own_checks.txt is one command, run once from the
# project's root with the final layout's files in the environment. Each line
# of scripts/own_checks_grade.txt runs once for each speed grade, with
# CORE_PERIOD_NS (10 or 8), WCP_GRADE (100 or 125) and WCP_SIGNOFF_OUT, that
# grade's sign-off folder, added. A missing list or an empty one fails, as
# does any command.
OWN_CHECKS_LIST := scripts/own_checks.txt
GRADE_CHECKS_LIST := scripts/own_checks_grade.txt

equiv-final: $(BUILD)/equiv/final.ok

own-checks: $(BUILD)/flow/done $(VIEWS_DIR)/done
	@$(MAKE) --no-print-directory own-checks-run

# OWN_CHECKS_DIR is the folder the checks run in, and OWN_RESULTS the
# layout's results folder.
OWN_CHECKS_DIR ?= .
OWN_RESULTS ?= $(abspath $(FINAL_RESULTS))

# Core clock period and sign-off folder of each grade
GRADE_RUNS = 10:$(abspath $(SIGNOFF_OUT)) 8:$(abspath $(SIGNOFF_OUT_125))

own-checks-run:
	@for list in $(OWN_CHECKS_LIST) $(GRADE_CHECKS_LIST); do \
	  if [ ! -s $$list ]; then echo "own-checks: $$list lists no check"; exit 1; fi; \
	done
	@export WCP_FINAL_DEF=$(OWN_RESULTS)/6_final.def WCP_FINAL_GDS=$(OWN_RESULTS)/6_final.gds \
	  WCP_FINAL_NETLIST=$(OWN_RESULTS)/6_final.v WCP_FINAL_ODB=$(OWN_RESULTS)/6_final.odb; \
	$(if $(UTILIZATION_NETLIST),export UTILIZATION_NETLIST=$(UTILIZATION_NETLIST);) \
	once=$(abspath $(OWN_CHECKS_LIST)); each=$(abspath $(GRADE_CHECKS_LIST)); cd $(OWN_CHECKS_DIR); \
	passed=0; failed=0; \
	run_list() { \
	  local label=$$1 command; \
	  while IFS= read -r command; do \
	    [ -n "$$command" ] || continue; \
	    if bash -c "$$command" </dev/null; then \
	      passed=$$((passed + 1)); echo "own-checks $$label$$command: passed"; \
	    else \
	      failed=$$((failed + 1)); echo "own-checks $$label$$command: FAILED"; \
	    fi; \
	  done < $$2; \
	}; \
	run_list "" $$once; \
	for grade in $(GRADE_RUNS); do \
	  export CORE_PERIOD_NS=$${grade%%:*} WCP_SIGNOFF_OUT=$${grade#*:}; \
	  export WCP_GRADE=$$((1000 / CORE_PERIOD_NS)); \
	  run_list "at $$WCP_GRADE MHz " $$each; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Whole sign-off, outside CI
# The two grades run side by side, each into its own folder and log, which
# is printed when both have ended. RECORD=1 renews their rows of
# runs/signoff.csv. The own checks run even when a sign-off run fails, and
# any failure fails the target.
SIGNOFF_OUT := $(BUILD)/signoff-full
SIGNOFF_OUT_125 := $(BUILD)/signoff-full125

signoff: views equiv-final
	mkdir -p $(SIGNOFF_OUT) $(SIGNOFF_OUT_125)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(if $(RECORD),--record) > $(SIGNOFF_OUT).log 2>&1 & first=$$!; \
	signoff run $(SIGNOFF_CONFIG_125) --out $(SIGNOFF_OUT_125) $(if $(RECORD),--record) > $(SIGNOFF_OUT_125).log 2>&1 & second=$$!; \
	wait $$first && status=0 || status=$$?; echo $$status > $(SIGNOFF_OUT).status; \
	wait $$second && status=0 || status=$$?; echo $$status > $(SIGNOFF_OUT_125).status; \
	cat $(SIGNOFF_OUT).log $(SIGNOFF_OUT_125).log
	$(MAKE) --no-print-directory own-checks
	@failed=0; \
	for out in $(SIGNOFF_OUT) $(SIGNOFF_OUT_125); do \
	  if [ "$$(cat $$out.status)" != 0 ]; then echo "signoff: the sign-off command failed, see $$out.log"; failed=1; fi; \
	done; \
	$(if $(RECORD),python3 scripts/record_check.py runs/signoff.csv $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT_125)/report.json || failed=1;) \
	[ $$failed -eq 0 ]

# CORDIC checks outside CI: the gated phase path against the ungated
# pipeline by induction (about 2 minutes), and every (I, Q) pair against
# release 1.1's CORDIC by simulation (about 2.5 minutes on 8 processes)
.PHONY: cordic-formal cordic-exhaustive

cordic-formal:
	tests/formal/run.sh $(BUILD)/cordic/formal

cordic-exhaustive:
	tests/cordic_exhaustive/run.sh $(BUILD)/cordic/exhaustive

# Every bench run traced on an earlier release's RTL (TRACE_RELEASE, 2.0 or
# 1.1) and on this RTL, compared signal by signal outside CI (about 5
# minutes). It compares releases of one function and runs at release 6.0's
# commit, fbc62e4; release 7.0 changes what the ports show.
.PHONY: trace-compare
TRACE_RELEASE ?= 2.0

trace-compare:
	tests/trace_compare/run.sh $(BUILD)/trace_compare/$(TRACE_RELEASE) "" $(TRACE_RELEASE)

# Port tests of release 7.0's rules on rtl/ and on release 6.0's RTL
# (commit fbc62e4, taken from git) at 10 and 8 ns, outside CI: each test must
# pass on rtl/ and fail on release 6.0's (about 30 seconds)
.PHONY: port-faults

port-faults:
	scripts/port_faults_release.sh $(BUILD)/port_faults fbc62e4

# Cells of the final layout by kind and by the stage that added them, with
# their power on the workload at 100 MHz when power_corners.sh has run (run A0)
.PHONY: cell-origin

cell-origin: $(VIEWS_DIR)/done
	scripts/cell_origin.sh $(BUILD)/flow/results/ihp-sg13g2/wcp $(SYNTH_NETLIST) $(BUILD)/cell_origin $(wildcard $(BUILD)/power/100)

# Proofs that the two surviving mutants of the sign-off draw change no port
# of their unit, outside CI (about 1 minute on 4 threads)
.PHONY: mutants-formal

mutants-formal:
	tests/formal_mutants/run.sh $(BUILD)/formal_mutants

# The reader's latency check seen to fire on copies of the RTL with one
# more and one fewer stage in the data path (about 3 minutes)
.PHONY: reader-latency

reader-latency:
	tests/reader_latency/run.sh $(BUILD)/reader_latency

# Long testbench runs of tb/long_runs.sh at one speed grade (GRADE=100 or
# 125), outside CI. The script reads the period from design.json, so the
# 125 MHz runs use a scratch tree whose design.json is design125.json.
.PHONY: long-runs
GRADE ?= 100

long-runs:
	scripts/long_runs_grade.sh $(GRADE) $(BUILD)/long_runs/$(GRADE)

# Release 6.0 against releases 5.0 and 5.1, outside CI. These hold for
# release 6.0's RTL and run at its commit, fbc62e4; from release 7.0 on
# rtl/ differs from release 5.1's, and the locked bench's row_error_reset
# places R at release 7.0's edge, one later than release 6.0's.
# release-rtl-src rebuilds release 5.0's RTL from its commit, and release
# 5.1's from it with that commit's eco/rtl.patch. release-rtl compares rtl/
# with the RTL of RELEASE_COMPARE file by file, and release-equiv proves
# that RTL against the synthesized netlist of rtl/, which equiv-synth proves
# against rtl/ (each under a minute on 4 threads; against release 5.0's RTL
# the job ends without an answer after about 36 minutes). row-error-bench runs the
# test row_error_reset on release 5.0's RTL, where it must fail in the
# erratum's case alone, and on rtl/, where it must pass, at 10 and 8 ns.
RELEASE_RTL := $(BUILD)/release_rtl
RELEASE_COMPARE ?= 5.1
ifeq ($(filter 5.0 5.1,$(RELEASE_COMPARE)),)
$(error RELEASE_COMPARE must be 5.0 or 5.1)
endif
RELEASE_COMPARE_RTL = $(patsubst rtl/%,$(RELEASE_RTL)/rtl$(subst .,,$(RELEASE_COMPARE))/%,$(RTL_FILES))

.PHONY: release-rtl-src release-rtl release-equiv row-error-bench

release-rtl-src:
	python3 scripts/release_rtl.py $(RELEASE_RTL) --write-only

release-rtl:
	python3 scripts/release_rtl.py $(RELEASE_RTL) --compare $(RELEASE_COMPARE)

release-equiv: release-rtl-src

row-error-bench: release-rtl-src
	scripts/row_error_bench.sh $(BUILD)/row_error_bench $(RELEASE_RTL)/rtl50

# Metal-only ECO on a release's routed layout
# ECO names the change script eco/changes/$(ECO).tcl, with the ECO's own
# sign-off goals beside it in eco/changes/$(ECO).toml, and ECO_START the
# release's results folder, which make never rebuilds: after the ECO's RTL
# change a rebuilt layout would not be the release's. The ECO's folder
# build/eco/$(ECO) reads the project through links, so that the own checks
# find the ECO's layout and views where they look for the release's.
ECO ?=
ECO_CHANGE ?= eco/changes/$(ECO).tcl
ECO_GOALS ?= $(ECO_CHANGE:.tcl=.toml)
ECO_START ?= $(FINAL_RESULTS)
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_WORK := $(ECO_DIR)/build/flow
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/wcp/eco
ECO_VIEWS := $(ECO_DIR)/build/views
ECO_LINKS := constraints design.json design125.json doc flow model rtl scripts signoff tb tests tools
ECO_CONFIG := signoff/wcp_eco.toml
ECO_CONFIG_125 := signoff/wcp125_eco.toml
ECO_SIGNOFF_OUT := $(ECO_DIR)/signoff-full
ECO_SIGNOFF_OUT_125 := $(ECO_DIR)/signoff-full125

.PHONY: eco eco-route eco-views eco-equiv eco-own-checks eco-signoff eco-regression eco-antenna eco-cases eco-name

eco-name:
	@if [ -z "$(ECO)" ]; then echo "name the ECO: make $(MAKECMDGOALS) ECO=NAME"; exit 1; fi
	@if [ ! -s $(ECO_CHANGE) ]; then echo "no change script $(ECO_CHANGE)"; exit 1; fi
	@if [ ! -s $(ECO_GOALS) ]; then echo "no goals $(ECO_GOALS) beside the change script"; exit 1; fi

$(STAMPS)/eco_$(ECO).sha: eco-name FORCE
	@$(call hash_inputs,$(ECO_CHANGE) $(ECO_START)/6_final.def $(ECO_START)/6_1_fill.sdc $(wildcard eco/*.tcl eco/*.py eco/*.sh eco/*.txt) \
	  constraints/wcp_func.sdc constraints/wcp_shift.sdc flow/rules.tcl flow/hooks/fastroute.tcl flow/report_timing.tcl \
	  tools/router_check.tcl tools/router_eco.tcl)

eco-route: $(ECO_DIR)/route.done

$(ECO_DIR)/links.done: | eco-name
	@test -d $(BUILD)/kit || { echo "no $(BUILD)/kit: the release's layout flow builds it"; exit 1; }
	mkdir -p $(ECO_DIR)/build
	for name in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$name $(ECO_DIR)/$$name; done
	ln -sfn $(realpath $(BUILD)/kit) $(ECO_DIR)/build/kit
	ln -sfn $(abspath $(SYNTH_DIR)) $(ECO_DIR)/build/synth
	touch $@

# Hand-off views of the ECO by the release's script
eco-views: $(ECO_VIEWS)/done

$(ECO_VIEWS)/done: $(ECO_DIR)/route.done
	flow/views.sh $(abspath $(ECO_WORK)) $(abspath $(ECO_VIEWS))
	touch $@

eco: eco-name $(ECO_DIR)/route.done $(ECO_VIEWS)/done

eco-equiv: eco-name $(BUILD)/equiv/eco_$(ECO).ok

# Own checks on the ECO's layout at both grades, run in the ECO's folder
eco-own-checks: eco-name $(ECO_DIR)/route.done $(ECO_VIEWS)/done
	@$(MAKE) --no-print-directory own-checks-run OWN_CHECKS_DIR=$(ECO_DIR) OWN_RESULTS=$(abspath $(ECO_RESULTS)) \
	  OWN_CHECKS_LIST=eco/own_checks.txt GRADE_CHECKS_LIST=eco/own_checks_grade.txt \
	  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SIGNOFF_OUT_125=$(ECO_SIGNOFF_OUT_125)

# Sign-off of the ECO at both grades, side by side as for the release
eco-signoff: eco eco-equiv
	mkdir -p $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_OUT_125)
	signoff run $(ECO_CONFIG) -D eco=$(ECO) -D goals=$(ECO_GOALS) --out $(ECO_SIGNOFF_OUT) $(if $(RECORD),--record) > $(ECO_SIGNOFF_OUT).log 2>&1 & first=$$!; \
	signoff run $(ECO_CONFIG_125) -D eco=$(ECO) -D goals=$(ECO_GOALS) --out $(ECO_SIGNOFF_OUT_125) $(if $(RECORD),--record) > $(ECO_SIGNOFF_OUT_125).log 2>&1 & second=$$!; \
	wait $$first && status=0 || status=$$?; echo $$status > $(ECO_SIGNOFF_OUT).status; \
	wait $$second && status=0 || status=$$?; echo $$status > $(ECO_SIGNOFF_OUT_125).status; \
	cat $(ECO_SIGNOFF_OUT).log $(ECO_SIGNOFF_OUT_125).log
	$(MAKE) --no-print-directory eco-own-checks
	@failed=0; \
	for out in $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_OUT_125); do \
	  if [ "$$(cat $$out.status)" != 0 ]; then echo "eco-signoff: the sign-off command failed, see $$out.log"; failed=1; fi; \
	done; \
	$(if $(RECORD),python3 scripts/record_check.py runs/signoff.csv $(ECO_SIGNOFF_OUT)/report.json $(ECO_SIGNOFF_OUT_125)/report.json || failed=1;) \
	[ $$failed -eq 0 ]

# The flow's own cases, outside CI, on release 5.0's routed layout
# (ECO_CASE_START, its results folder), both built from commit c97e99b:
# ECO 2's change run again must give release 5.1's spare, nets and wires
# (ECO_REFERENCE, release 5.1's final DEF), and a long driverless net must
# stop the stage (about 3 minutes and 1 minute).
eco-regression eco-antenna: eco-cases
eco-cases:
	@if [ -z "$(ECO_CASE_START)" ]; then echo "set ECO_CASE_START to release 5.0's results folder"; exit 1; fi

eco-regression:
	@if [ -z "$(ECO_REFERENCE)" ]; then echo "set ECO_REFERENCE to release 5.1's final DEF"; exit 1; fi
	tests/cases/eco_row_error/run.sh $(ECO_CASE_START) $(ECO_REFERENCE) $(BUILD)/eco_cases/row_error

eco-antenna:
	tests/cases/eco_antenna/run.sh $(ECO_CASE_START) $(BUILD)/eco_cases/antenna

include tools/eco.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/bench $(BUILD)/bench125 $(BUILD)/equiv $(BUILD)/stamps $(BUILD)/flow $(BUILD)/signoff-ci $(BUILD)/signoff-ci125 $(BUILD)/signoff-early $(BUILD)/cordic $(BUILD)/trace_compare $(BUILD)/formal_mutants $(BUILD)/reader_latency $(BUILD)/cell_origin $(BUILD)/release_rtl $(BUILD)/row_error_bench $(BUILD)/long_runs $(BUILD)/eco $(BUILD)/eco_cases
