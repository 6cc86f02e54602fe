#!/usr/bin/env python3
"""Write the pin tables of the integration notes from the routed DEF."""
import argparse
import collections
import re
import statistics
import sys

START = ".. Pin tables, written by scripts/pin_table.py"
END = ".. End of the pin tables"
EDGES = ["west", "north", "east", "south"]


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("document")
    parser.add_argument("--run", required=True, help="run that made the DEF")
    parser.add_argument("--rules", default="flow/rules.tcl")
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
    lines.append(END)

    with open(args.document) as handle:
        document = handle.read()
    pattern = re.compile(re.escape(START) + ".*?" + re.escape(END), re.S)
    if not pattern.search(document):
        sys.exit(f"pin_table: {args.document} has no line '{START}' followed by '{END}'")
    with open(args.document, "w") as handle:
        handle.write(pattern.sub(lambda match: "\n".join(lines), document))
    print(f"pin_table: {sum(len(members) for members in groups.values())} signal pins in {len(groups)} groups written to {args.document}")


if __name__ == "__main__":
    main()
