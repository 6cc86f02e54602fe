# Placement of wcp with laypnr as the flow's OpenROAD

LAYPNR ?= /usr/local/bin/laypnr
PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Stand-in netlist in build/pnr_dev while the RTL is written
.PHONY: place-dev
place-dev:
	OPENROAD_EXE=$(LAYPNR) \
	  $(PNR_ROOT)/flow/run_place.sh $(PNR_ROOT)/build/pnr_dev/wcp_standin.v $(PNR_ROOT)/build/pnr_dev
