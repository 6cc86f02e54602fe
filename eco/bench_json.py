#!/usr/bin/env python3
"""Adds ECO 2's bench test to a design file: bench_json.py IN OUT"""

import json
import sys
from pathlib import Path

# Row errors in the last two clk_core cycles before a core reset, at both
# clk_axi phases, with and without the AXI reset, and around a clear of
# ROW_ERROR. The limits allow 12 bench runs, which the release's design
# files already hold, so the ECO's test joins the AXI and foreign bus run
# (each test of a run starts from a reset).
JOINED = {
    "+test=axi,fbus +seed=11": "+test=axi,fbus,row_error_reset +seed=11",
}


def add_runs(design):
    plusargs = design["bench"]["plusargs"]
    for run, joined in JOINED.items():
        if joined in plusargs:
            continue
        if run not in plusargs:
            sys.exit(f"bench_json: the design file has no run '{run}' for the ECO's test to join")
        plusargs[plusargs.index(run)] = joined
    return design


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bench_json.py IN OUT")
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    design = add_runs(json.loads(source.read_text()))
    out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
