#!/usr/bin/env python3
"""Design file of an ECO copy for sign-off, whose paths start at the project's root."""

import json
import sys
from pathlib import Path

copy, out = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads((copy / "design.json").read_text())


def moved(name):
    return str(copy / name) if (copy / name).is_file() and not (copy / name).is_symlink() else name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
for name in design["files"] + design["bench"]["files"]:
    if not Path(name).is_file():
        sys.exit(f"design_json: {name} is missing")
out.write_text(json.dumps(design, indent=2) + "\n")
