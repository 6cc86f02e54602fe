#!/usr/bin/env python3
"""Write the pin tables of the integration notes from the routed DEF."""
import argparse
import collections
import csv
import re
import statistics
import sys

START = ".. Pin tables, written by scripts/pin_table.py"
END = ".. End of the pin tables"
MOVED_START = ".. Table of what moved, written by scripts/pin_table.py"
MOVED_END = ".. End of the table of what moved"
EDGES = ["west", "north", "east", "south"]

# Pin groups by interface, as the pin script places them
PIN_GROUPS = [
    ("bf_", r"^bf_"),
    ("clk_core", r"^clk_core$"),
    ("rst_core_n", r"^rst_core_n$"),
    ("rec_", r"^rec_"),
    ("clk_axi, rst_axi_n, axi_", r"^(axi_|clk_axi$|rst_axi_n$)"),
    ("fbus_out_", r"^fbus_out_"),
    ("scan_, test_mode", r"^(scan_|test_mode$)"),
    ("fbus_in_", r"^fbus_in_"),
    ("clk_fbus, fbus_rst_n", r"^(clk_fbus|fbus_rst_n)$"),
]
GROUP_FIELDS = ["group", "edge", "layers", "pins", "first_um", "last_um", "before_first_um", "before_last_um"]


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                                r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry):
            layer = port.group(1)
            x1, y1, x2, y2, x, y = (int(value) for value in port.groups()[1:7])
            if port.group(8) != "N":
                sys.exit(f"pin_table: {name} has orientation {port.group(8)}, which the script does not turn")
            pins.append({"name": name, "direction": direction.lower(), "use": use, "layer": layer,
                         "x": (x + (x1 + x2) / 2) / dbu, "y": (y + (y1 + y2) / 2) / dbu,
                         "width": (x2 - x1) / dbu, "height": (y2 - y1) / dbu})
    return pins, [value / dbu for value in die]


def edge_of(pin, die):
    x_low, y_low, x_high, y_high = die
    distances = {"west": pin["x"] - x_low, "east": x_high - pin["x"], "south": pin["y"] - y_low, "north": y_high - pin["y"]}
    return min(distances, key=distances.get)


def reserved_rule(path):
    with open(path) as handle:
        text = handle.read()
    values = {key: float(re.search(rf"set ::rules_{key} (\S+)", text).group(1))
              for key in ("metal5_pitch", "reserved_every", "reserved_phase")}
    return values["metal5_pitch"], int(values["reserved_every"]), int(values["reserved_phase"])


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def span(name, pins):
    bits = [int(found.group(1)) for found in (re.search(r"\[(\d+)\]$", pin["name"]) for pin in pins) if found]
    if not bits:
        return f"``{name}``"
    return f"``{name}[{max(bits)}:{min(bits)}]``"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines + [""]


def read_outline(path):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [[int(value) / dbu for value in found.groups()]
            for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    if not rows:
        sys.exit(f"pin_table: {path} has no rows, so no core")
    core = [min(row[0] for row in rows), min(row[1] for row in rows)]
    return die, core


def pin_groups(pins, die):
    """Each interface's pins: edge, layers, count and span along the edge."""
    groups = []
    signal = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    claimed = set()
    for label, pattern in PIN_GROUPS:
        members = [pin for pin in signal if re.search(pattern, pin["name"])]
        if not members:
            sys.exit(f"pin_table: no pin of group {label}")
        edges = {edge_of(pin, die) for pin in members}
        if len(edges) != 1:
            sys.exit(f"pin_table: group {label} lies on {', '.join(sorted(edges))}")
        edge = edges.pop()
        along = sorted(pin["y"] if edge in ("west", "east") else pin["x"] for pin in members)
        groups.append({"group": label, "edge": edge, "layers": " ".join(sorted({pin["layer"] for pin in members})),
                       "pins": str(len(members)), "first_um": f"{along[0]:.2f}", "last_um": f"{along[-1]:.2f}"})
        claimed.update(pin["name"] for pin in members)
    loose = sorted({pin["name"] for pin in signal} - claimed)
    if loose:
        sys.exit(f"pin_table: pins in no group: {' '.join(loose[:10])}")
    return groups


def write_moved(args, pins, die):
    """Pin group CSV and the table of what moved since the previous release."""
    groups = pin_groups(pins, die)
    before = {}
    if args.previous:
        old_pins, old_die = read_pins(args.previous)
        for group in pin_groups(old_pins, old_die):
            before[group["group"]] = (group["first_um"], group["last_um"])
    else:
        with open(args.groups) as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                before[row["group"]] = (row["before_first_um"], row["before_last_um"])
    for group in groups:
        if group["group"] not in before:
            sys.exit(f"pin_table: no earlier position of group {group['group']}")
        group["before_first_um"], group["before_last_um"] = before[group["group"]]
    with open(args.groups, "w", newline="") as handle:
        handle.write(f"# Pin groups of run {args.run} and of {args.previous_label}, written by scripts/pin_table.py\n")
        writer = csv.DictWriter(handle, fieldnames=GROUP_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(groups)

    rows = []
    if args.previous:
        (old_die, old_core), (new_die, new_core) = read_outline(args.previous), read_outline(args.def_file)
        rows.append(["die", "", f"{old_die[2]:.2f} x {old_die[3]:.2f}", f"{new_die[2]:.2f} x {new_die[3]:.2f}",
                     f"{new_die[2] - old_die[2]:+.2f}, {new_die[3] - old_die[3]:+.2f}"])
        rows.append(["core origin", "", f"({old_core[0]:.2f}, {old_core[1]:.2f})",
                     f"({new_core[0]:.2f}, {new_core[1]:.2f})",
                     f"{new_core[0] - old_core[0]:+.2f}, {new_core[1] - old_core[1]:+.2f}"])
        old_size = (old_die[2] - 2 * old_core[0], old_die[3] - 2 * old_core[1])
        new_size = (new_die[2] - 2 * new_core[0], new_die[3] - 2 * new_core[1])
        rows.append(["core", "", f"{old_size[0]:.2f} x {old_size[1]:.2f}", f"{new_size[0]:.2f} x {new_size[1]:.2f}",
                     f"{new_size[0] - old_size[0]:+.2f}, {new_size[1] - old_size[1]:+.2f}"])
    for group in groups:
        old_first, old_last = float(group["before_first_um"]), float(group["before_last_um"])
        new_first, new_last = float(group["first_um"]), float(group["last_um"])
        rows.append([f"``{group['group']}`` ({group['pins']})", group["edge"], f"{old_first:.2f} to {old_last:.2f}",
                     f"{new_first:.2f} to {new_last:.2f}", f"{new_first - old_first:+.2f}, {new_last - old_last:+.2f}"])
    return table(f"What moved from {args.previous_label} to run {args.run} (um, pin spans along the edge "
                 "from the die's lower left corner)", ["Item", "Edge", args.previous_label, f"Run {args.run}", "Change"], rows)


def replace_between(document, start, end, lines):
    with open(document) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(start) + ".*?" + re.escape(end), re.S)
    if not pattern.search(text):
        sys.exit(f"pin_table: {document} has no line '{start}' followed by '{end}'")
    with open(document, "w") as handle:
        handle.write(pattern.sub(lambda match: "\n".join([start] + lines + [end]), text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("document")
    parser.add_argument("--run", required=True, help="run that made the DEF")
    parser.add_argument("--rules", default="flow/rules.tcl")
    parser.add_argument("--groups", default="doc/pin_groups.csv", help="pin group spans, read by the floorplan check")
    parser.add_argument("--previous", help="DEF of the previous release; else the CSV keeps its earlier spans")
    parser.add_argument("--previous-label", default="release 2.0", help="name of the previous release's column")
    args = parser.parse_args()

    pins, die = read_pins(args.def_file)
    pitch, every, phase = reserved_rule(args.rules)

    # Signal pins by edge and bus
    groups = collections.defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] == "Metal5" and round(pin["y"] / pitch) % every == phase:
            sys.exit(f"pin_table: {pin['name']} lies on the reserved Metal5 track at y = {pin['y']:.2f} um")
        groups[(edge_of(pin, die), bus_name(pin["name"]), pin["direction"])].append(pin)
    rows = []
    for (edge, name, direction), members in sorted(groups.items(), key=lambda item: (
            EDGES.index(item[0][0]), min(pin["y"] if item[0][0] in ("west", "east") else pin["x"] for pin in item[1]))):
        along = sorted(pin["y"] if edge in ("west", "east") else pin["x"] for pin in members)
        steps = [round(b - a, 3) for a, b in zip(along, along[1:])]
        layers = ", ".join(sorted({pin["layer"] for pin in members}))
        where = f"{along[0]:.2f}" if len(along) == 1 else f"{along[0]:.2f} to {along[-1]:.2f}"
        rows.append([edge, span(name, members), direction, layers, len(members), where,
                     f"{statistics.median(steps):.2f}" if steps else ""])
    lines = [START, f".. Regenerate with: python3 scripts/pin_table.py DEF doc/integration.rst --run RUN", ""]
    lines += table(f"Signal pins, run {args.run} (centre along the edge, um, from the die's lower left corner)",
                   ["Edge", "Port", "Direction", "Layers", "Pins", "Position", "Pitch"], rows)

    # Supply straps
    rows = []
    for net in ("VDD", "VSS"):
        straps = sorted((pin for pin in pins if pin["name"] == net), key=lambda pin: pin["x"])
        if not straps:
            sys.exit(f"pin_table: no {net} pin in {args.def_file}")
        steps = [round(b["x"] - a["x"], 3) for a, b in zip(straps, straps[1:])]
        rows.append([net, ", ".join(sorted({pin["layer"] for pin in straps})), len(straps),
                     f"{straps[0]['width']:.2f}", f"{straps[0]['y'] - straps[0]['height'] / 2:.2f} to {straps[0]['y'] + straps[0]['height'] / 2:.2f}",
                     f"{straps[0]['x']:.2f} to {straps[-1]['x']:.2f}", f"{statistics.median(steps):.2f}" if steps else ""])
    lines += table(f"Supply pins, run {args.run} (um)",
                   ["Net", "Layer", "Straps", "Width", "y", "Centre x", "Pitch"], rows)
    replace_between(args.document, START, END, lines[1:])
    if args.previous or MOVED_START in open(args.document).read():
        moved = write_moved(args, pins, die)
        replace_between(args.document, MOVED_START, MOVED_END,
                        [".. Regenerate with the pin tables; the spans are also in doc/pin_groups.csv", ""] + moved)
    print(f"pin_table: {sum(len(members) for members in groups.values())} signal pins in {len(groups)} groups written to {args.document}")


if __name__ == "__main__":
    main()
