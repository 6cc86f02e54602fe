#!/usr/bin/env python3
"""Patched RTL and bench of ECO 2 in a copy of the project, with its design files for sign-off."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "eco"))
from bench_json import add_runs  # noqa: E402  the ECO's own bench runs

# Folders that are copied and patched, and those the copy reads through links
COPIED = ["rtl", "tb", "tests/config_timing"]
LINKED = ["constraints", "doc", "flow", "model", "scripts", "signoff", "tools", "tests/cases"]


def patched_files(patch):
    return [line.split()[1].split("/", 1)[1] for line in patch.read_text().splitlines() if line.startswith("+++ ")]


def apply(patch, copy):
    # Files that the patch names outside the copied folders are copied first
    for name in patched_files(patch):
        if not (copy / name).exists():
            if not (ROOT / name).is_file():
                sys.exit(f"eco2_design: {patch.name} names {name}, which the project does not have")
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, copy / name)
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-r", "-",
                             "-d", str(copy), "-i", str(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco2_design: {patch.relative_to(ROOT)} does not apply to the release's sources:\n"
                 + result.stdout + result.stderr)
    print(f"eco2_design: {patch.relative_to(ROOT)} applied to {', '.join(patched_files(patch))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the copy, below the project's root")
    args = parser.parse_args()
    prefix = Path(args.copy)
    if prefix.is_absolute() or ".." in prefix.parts:
        sys.exit(f"eco2_design: {args.copy} is not a folder below the project's root")
    copy = ROOT / prefix
    copy.mkdir(parents=True, exist_ok=True)

    for name in COPIED + LINKED + ["design.json", "design125.json"]:
        target = copy / name
        if target.is_symlink() or target.is_file():
            target.unlink()
        elif target.is_dir():
            shutil.rmtree(target)
    for name in COPIED:
        shutil.copytree(ROOT / name, copy / name, symlinks=True)
    for name in LINKED:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        (copy / name).symlink_to(ROOT / name)
    (copy / "build").mkdir(exist_ok=True)
    if not (copy / "build/kit").is_symlink():
        (copy / "build/kit").symlink_to((ROOT / "build/kit").resolve())

    # The RTL patch is part of the release; the bench patch follows it when
    # it is there
    apply(ROOT / "eco/rtl.patch", copy)
    bench_patch = ROOT / "eco/tb.patch"
    if bench_patch.exists():
        apply(bench_patch, copy)
    else:
        print("eco2_design: no eco/tb.patch, the bench is the release's")

    # Design files of both grades, with paths from the project's root
    def moved(name):
        return str(prefix / name) if (copy / name).is_file() and not (copy / name).is_symlink() else name

    for source in ["design.json", "design125.json"]:
        design = json.loads((ROOT / source).read_text())
        design["files"] = [moved(name) for name in design["files"]]
        design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
        if bench_patch.exists():
            add_runs(design)
        for name in design["files"] + design["bench"]["files"]:
            if not (ROOT / name).is_file():
                sys.exit(f"eco2_design: {name} is missing")
        (copy / source).write_text(json.dumps(design, indent=2) + "\n")
    if not re.search(r"row_error_cycle", (copy / "rtl/wcp_ingress.sv").read_text()):
        sys.exit("eco2_design: the patched ingress has no row_error_cycle")
    print(f"eco2_design: {prefix}/design.json and {prefix}/design125.json written")


if __name__ == "__main__":
    main()
