#!/usr/bin/env python3
"""Rebuilds release 5.0's and 5.1's RTL from git and compares one with rtl/ by SHA-256."""

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Release 5.0's commit. Release 5.1 is its rtl/ with its eco/rtl.patch applied.
RELEASE_50 = "c97e99b"


def git(*args):
    return subprocess.run(["git", "-C", str(ROOT), *args], check=True, capture_output=True).stdout


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def write_release_50(folder):
    names = git("ls-tree", "--name-only", f"{RELEASE_50}:rtl").decode().split()
    if not names:
        sys.exit(f"release_rtl: {RELEASE_50} has no rtl/")
    folder.mkdir(parents=True)
    for name in names:
        (folder / name).write_bytes(git("show", f"{RELEASE_50}:rtl/{name}"))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="scratch folder, written anew")
    parser.add_argument("--compare", choices=["5.0", "5.1"], default="5.1",
                        help="release whose RTL must equal rtl/ (default 5.1)")
    parser.add_argument("--write-only", action="store_true", help="write both releases' RTL and compare nothing")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder to compare (default rtl/)")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # Release 5.0 from git, release 5.1 patched from it
    rtl_50 = out / "rtl50"
    write_release_50(rtl_50)
    patch_dir = out / "patch51"
    shutil.copytree(rtl_50, patch_dir / "rtl")
    patch = git("show", f"{RELEASE_50}:eco/rtl.patch")
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                             "-r", "-", "-d", str(patch_dir)], input=patch, capture_output=True)
    if result.returncode != 0:
        sys.exit(f"release_rtl: {RELEASE_50}'s eco/rtl.patch does not apply:\n"
                 + (result.stdout + result.stderr).decode())
    rtl_51 = out / "rtl51"
    (patch_dir / "rtl").rename(rtl_51)
    patch_dir.rmdir()

    if args.write_only:
        print(f"release_rtl: {rtl_50} and {rtl_51} written")
        return

    # File by file, in both directions
    reference = rtl_50 if args.compare == "5.0" else rtl_51
    main_line = Path(args.rtl).resolve()
    if not main_line.is_dir():
        sys.exit(f"release_rtl: no folder {main_line}")
    names = sorted({path.name for path in reference.iterdir()} | {path.name for path in main_line.iterdir()})
    if not names:
        sys.exit("release_rtl: no RTL file to compare")
    lines = []
    differ = 0
    for name in names:
        ours = main_line / name
        theirs = reference / name
        left = sha256(theirs) if theirs.is_file() else "missing"
        right = sha256(ours) if ours.is_file() else "missing"
        verdict = "same" if left == right and left != "missing" else "DIFFERENT"
        differ += verdict != "same"
        lines.append(f"{verdict:9} {name:22} {left[:16]} {right[:16]}")
    header = f"{'verdict':9} {'file':22} {'release ' + args.compare:16} {'compared':16}"
    report = "\n".join([header, *lines, f"rtl compare: {len(names) - differ} same, {differ} different"]) + "\n"
    (out / "compare.txt").write_text(report)
    sys.stdout.write(report)
    if differ:
        sys.exit(f"release_rtl: FAIL, {differ} of {len(names)} files of {main_line} differ from release {args.compare}'s")
    print(f"release_rtl: PASS, {main_line} is release {args.compare}'s RTL ({len(names)} files)")


if __name__ == "__main__":
    main()
