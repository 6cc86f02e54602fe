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

if len(sys.argv) != 3:
    sys.exit("usage: bench_json.py IN OUT")
source, out = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads(source.read_text())
plusargs = design["bench"]["plusargs"]
for run in RUNS:
    if run not in plusargs:
        plusargs.append(run)
out.write_text(json.dumps(design, indent=2) + "\n")
