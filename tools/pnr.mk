# Placement of wcp with laypnr as the flow's OpenROAD

LAYPNR ?= /usr/local/bin/laypnr
PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: place place-dev
place:
	OPENROAD_EXE=$(LAYPNR) $(PNR_ROOT)/flow/run_place.sh

# Stand-in netlist in build/pnr_dev while the RTL is written
place-dev:
	OPENROAD_EXE=$(LAYPNR) WCP_WORK=$(PNR_ROOT)/build/pnr_dev \
	  WCP_NETLIST=$(PNR_ROOT)/build/pnr_dev/wcp_standin.v \
	  SDC_FILE=$(PNR_ROOT)/build/pnr_dev/wcp_dev.sdc \
	  $(PNR_ROOT)/flow/run_place.sh
