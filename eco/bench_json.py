#!/usr/bin/env python3
"""Adds ECO 2's bench runs to a design file: bench_json.py IN OUT"""

import json
import sys
from pathlib import Path

# Row errors in the last two clk_core cycles before a core reset, at both
# clk_axi phases, with and without the AXI reset, and around a clear of
# ROW_ERROR
RUNS = [
    "+test=row_error_reset +seed=16",
]

def add_runs(design):
    plusargs = design["bench"]["plusargs"]
    for run in RUNS:
        if run not in plusargs:
            plusargs.append(run)
    return design


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bench_json.py IN OUT")
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    design = add_runs(json.loads(source.read_text()))
    out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
