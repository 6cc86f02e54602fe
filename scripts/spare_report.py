#!/usr/bin/env python3
"""Spare cells of a wcp layout by kind: count, area, distance from the other cells, and their rules."""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
NAME = re.compile(r"^spare_(\d{3})_(?:(tielo|tiehi)|([a-z0-9]+)_(\d+))$")
TIES = {"tielo": ("sg13g2_tielo", "lo"), "tiehi": ("sg13g2_tiehi", "hi")}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def module_kinds():
    """Kind of spare and its master, as flow/spares.tcl builds them"""
    text = (ROOT / "flow/spares.tcl").read_text()
    match = re.search(r"^set ::spare_modules \{(.*?)^\}", text, re.S | re.M)
    if not match:
        sys.exit("spare_report: no module list in flow/spares.tcl")
    masters = {}
    for kind, master in re.findall(r"^\s+([a-z0-9]+) (sg13g2_\w+) (?:lo|hi|-)$", match[1], re.M):
        if masters.setdefault(kind, master) != master:
            sys.exit(f"spare_report: flow/spares.tcl gives the kind {kind} two masters")
    return masters


def read_cells(path):
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or "record" not in rows[0]:
        sys.exit(f"spare_report: {path} holds no cells")
    cells = {row["instance"]: row for row in rows if row["record"] == "cell"}
    pins = collections.defaultdict(list)
    for row in rows:
        if row["record"] == "pin":
            pins[row["instance"]].append(row)
    return cells, pins


def table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    lines = ["  ".join(header.ljust(width) if index == 0 else header.rjust(width)
                       for index, (header, width) in enumerate(zip(headers, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cells.tsv of spare_report.tcl")
    parser.add_argument("--fanout-limit", type=int, required=True, help="the kit's default max_fanout")
    arguments = parser.parse_args()
    masters = module_kinds()
    cells, pins = read_cells(arguments.cells)
    faults = []

    # Names, masters and placement
    spares = {name: row for name, row in cells.items() if name.startswith("spare_")}
    modules = collections.defaultdict(dict)
    for name, row in sorted(spares.items()):
        match = NAME.match(name)
        if not match:
            faults.append(f"{name} starts with spare_ but breaks the naming rule")
            continue
        number, tie, kind = match[1], match[2], match[3] or match[2]
        expected = TIES[tie][0] if tie else masters.get(kind)
        if row["master"] != expected:
            faults.append(f"{name} is a {row['master']}, not a {expected or 'spare kind'}")
        if row["status"] not in ("FIRM", "LOCKED"):
            faults.append(f"{name} is {row['status']}, not fixed")
        if row["master"].startswith("sg13g2_sdf"):
            faults.append(f"{name} is a scan flop")
        modules[number][name] = kind

    # Tie nets and pins. An unused spare has every input on its module's ties
    # and its outputs open; a spare that an ECO took up has other nets.
    used = set()
    for number, members in sorted(modules.items()):
        for tie, (master, suffix) in TIES.items():
            name = f"spare_{number}_{tie}"
            if name not in members:
                faults.append(f"module {number} has no {name}")
                continue
            outputs = [pin for pin in pins[name] if pin["direction"] == "OUTPUT"]
            if len(outputs) != 1 or outputs[0]["net"] != f"spare_{number}_{suffix}":
                faults.append(f"{name} does not drive spare_{number}_{suffix}")
            elif int(outputs[0]["net_pins"]) - 1 > arguments.fanout_limit:
                faults.append(f"spare_{number}_{suffix} holds {int(outputs[0]['net_pins']) - 1} pins, "
                              f"over the fanout limit of {arguments.fanout_limit}")
        for name, kind in members.items():
            if kind in TIES:
                continue
            for pin in pins[name]:
                if pin["direction"] == "INPUT" and pin["net"] == "-":
                    faults.append(f"{name}/{pin['pin']} is left open")
                elif pin["direction"] == "INPUT" and pin["net"] not in (f"spare_{number}_lo", f"spare_{number}_hi"):
                    used.add(name)
                elif pin["direction"] == "OUTPUT" and pin["net"] != "-" and int(pin["net_pins"]) > 1:
                    used.add(name)
    if not spares:
        faults.append("the layout holds no spare cell")

    # Count and area by kind
    count = collections.Counter()
    area = collections.Counter()
    for name, row in spares.items():
        match = NAME.match(name)
        kind = (match[3] or match[2]) if match else "misnamed"
        count[kind] += 1
        area[kind] += float(row["area_um2"])

    # Manhattan distance from every other cell to the nearest unused spare of each kind
    others = [row for name, row in cells.items()
              if not name.startswith("spare_") and row["type"].startswith("CORE") and not PHYSICAL.match(row["master"])
              and not row["type"].startswith("CORE_SPACER")]
    points = np.array([[float(row["x_um"]), float(row["y_um"])] for row in others])
    distance_rows = []
    for kind in masters:
        if kind in TIES:
            continue
        targets = np.array([[float(spares[name]["x_um"]), float(spares[name]["y_um"])]
                            for name in spares if name not in used and NAME.match(name)
                            and (NAME.match(name)[3] or NAME.match(name)[2]) == kind])
        if not len(targets) or not len(points):
            faults.append(f"no unused spare of the kind {kind}")
            continue
        nearest = np.full(len(points), np.inf)
        for start in range(0, len(targets), 64):
            block = targets[start:start + 64]
            step = np.abs(points[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1)
            nearest = np.minimum(nearest, step)
        distance_rows.append([kind, masters[kind], count[kind], f"{area[kind]:.1f}", f"{nearest.max():.0f}",
                              f"{nearest.mean():.0f}", f"{np.percentile(nearest, 95):.0f}"])
        print(f"FIGURE spare_distance_{kind}_max_um {nearest.max():.0f}")
        print(f"FIGURE spare_distance_{kind}_mean_um {nearest.mean():.0f}")
        print(f"FIGURE spare_distance_{kind}_p95_um {np.percentile(nearest, 95):.0f}")
    for tie, (master, _) in TIES.items():
        distance_rows.append([tie, master, count[tie], f"{area[tie]:.1f}", "", "", ""])

    register_modules = sum(1 for members in modules.values() if "dff" in members.values())
    print(f"FIGURE spare_modules {len(modules)}")
    print(f"FIGURE spare_modules_register {register_modules}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_cells_used {len(used)}")
    print(f"FIGURE spare_area_um2 {sum(area.values()):.0f}")
    print()
    print(f"Spare cells: {len(modules)} modules ({register_modules} with flops), {len(spares)} cells, "
          f"{sum(area.values()):.0f} um2, {len(used)} taken up by an ECO; distances are Manhattan, from the "
          f"centre of each of {len(points)} other cells to the nearest unused spare of the kind")
    print()
    print(table(["kind", "master", "cells", "area um2", "max um", "mean um", "95% um"], distance_rows))
    for fault in faults[:40]:
        print(f"spare_report: FAIL {fault}")
    if faults:
        print(f"spare_report: FAIL {len(faults)} faults")
        return 1
    print("spare_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
