#!/usr/bin/env python3
"""Holds the placed wcp and the flow settings to the floorplan and scan targets."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
CHAINS = 8
CHAIN_SPREAD = 0.10
METAL5_PITCH = 0.42
RESERVED_EVERY = 4
RESERVED_PHASE = 2
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
# The core clock's trunk may use only Metal4 and Metal5 from its port on
CLOCK_PIN_LAYERS = {"clk_core": {"Metal5"}}
CORRIDOR_SHARE = 560.0 / 1470.0
CORRIDOR_WIDTH = 140.0
SYNCHRONIZER_FIRST_STAGE = re.compile(r"^u_rst_(core|axi)[./](stage1_n|stage_n\\?\[0\\?\])")

# Pin groups of the integration notes' table of what moved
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
PIN_SPAN_TOLERANCE = 0.005
# Pins that the pin script puts ahead of a group's sorted bus, and after it
PIN_GROUP_FIRST = {"clk_axi, rst_axi_n, axi_": ["clk_axi", "rst_axi_n"], "clk_fbus, fbus_rst_n": ["clk_fbus", "fbus_rst_n"]}
PIN_GROUP_LAST = {"scan_, test_mode": ["test_mode"]}


def pin_order_key(name):
    """Control bits first, then bus bits by name and index, as the pin script sorts."""
    found = re.fullmatch(r"([^\[]*)(?:\[(\d+)\])?", name)
    bit = found.group(2)
    return (bit is not None, found.group(1), int(bit) if bit is not None else -1)

PIN_SIDES = [
    (r"^bf_", "west"),
    (r"^(clk_core|rst_core_n)$", "west"),
    (r"^rec_", "east"),
    (r"^(axi_|clk_axi$|rst_axi_n$)", "south"),
    (r"^(scan_|test_mode$)", "south"),
    (r"^fbus_out_", "south"),
    (r"^(fbus_in_|fbus_rst_n$|clk_fbus$)", "north"),
]


class CheckError(Exception):
    pass


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        raise CheckError("no macro sizes in the LEF files")
    return sizes


def netlist_cell_area(path, sizes):
    area = 0.0
    cells = 0
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+\S")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            master = match.group(1)
            if master not in sizes:
                raise CheckError(f"netlist cell {master} has no LEF size")
            width, height = sizes[master]
            area += width * height
            cells += 1
    if cells == 0:
        raise CheckError(f"no standard cells found in {path}")
    return cells, area


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "vias": {}, "nets": {},
              "special": [], "die": None, "units": None, "tracks": []}
    section = None
    current = None
    text = re.sub(r"(?m)^\s*END\s+(\w+)\s*$", r"END \1 ;", Path(path).read_text())
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if section is None:
            key = words[0]
            if key == "UNITS":
                design["units"] = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers[:4]
            elif key == "TRACKS":
                design["tracks"].append(words)
            elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "NETS", "SPECIALNETS"):
                section = key
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[0] == "END":
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            location = None
            orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    location = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
            design["components"][name] = (master, location, orient)
        elif section == "PINS":
            name = words[1]
            layers = []
            shape = None
            location = None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layers.append(words[index + 1])
                    shape = [int(words[index + k]) for k in (3, 4, 7, 8)]
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    x, y = int(words[index + 2]), int(words[index + 3])
                    location = (x + shape[0], y + shape[1], x + shape[2], y + shape[3]) if shape else None
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            design["pins"].setdefault(name, []).append((layers, location, use))
        elif section == "BLOCKAGES":
            if words[1] == "LAYER":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["blockages"].append((words[2], numbers[:4]))
        elif section == "VIAS":
            rects = []
            for index, word in enumerate(words):
                if word == "RECT":
                    layer = words[index + 1]
                    numbers = [int(words[index + k]) for k in (3, 4, 7, 8)]
                    rects.append((layer, numbers))
            design["vias"][words[1]] = rects
        elif section == "NETS":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][words[1]] = connections
            if "TopMetal2" in statement:
                design["special"].append(("net", words[1], "TopMetal2"))
        elif section == "SPECIALNETS":
            design["special"].append(("special", words[1], statement))
    for key in ("units", "die"):
        if design[key] is None:
            raise CheckError(f"{path}: no {key.upper()} statement")
    if not design["components"]:
        raise CheckError(f"{path}: no components")
    return design


def special_shapes(statement, vias):
    """Rectangles of one special net's wiring, by layer, in database units."""
    shapes = []
    for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        words = segment.split()
        if len(words) < 2:
            continue
        layer = words[0]
        width = int(words[1])
        points = []
        via = None
        tokens = iter(words[2:])
        for token in tokens:
            if token == "(":
                x = next(tokens)
                y = next(tokens)
                next(tokens)
                px = points[-1][0] if x == "*" else int(x)
                py = points[-1][1] if y == "*" else int(y)
                points.append((px, py))
            elif token in vias:
                via = token
        if via:
            x, y = points[-1]
            for via_layer, (x1, y1, x2, y2) in vias[via]:
                shapes.append((via_layer, (x + x1, y + y1, x + x2, y + y2)))
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                shapes.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
            else:
                shapes.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
    return shapes


def check(args):
    failures = []

    def fail(message):
        failures.append(message)

    # The outline is fixed in the flow settings since RTL freeze. The
    # floorplan step's own sizing of a smaller netlist comes second, so it
    # never moves the core that the layout uses.
    settings = read_settings([args.floorplan, args.outline, args.config])
    fixed = read_settings([args.outline])
    stepped = read_settings([args.floorplan])
    for key in ("DIE_AREA", "CORE_AREA"):
        if key not in fixed:
            raise CheckError(f"{key} is not set in {args.outline}")
        if [float(v) for v in stepped.get(key, "").split()] != [float(v) for v in fixed[key].split()]:
            fail(f"the floorplan step's {key} ({stepped.get(key, 'none')}) is not the fixed outline ({fixed[key]})")
    lef_dir = Path(args.lef_dir)
    lef_files = sorted(lef_dir.glob("*.lef"))
    if not lef_files:
        raise CheckError(f"no LEF files in {lef_dir}")
    sizes = read_lef_sizes(lef_files)
    design = read_def(args.def_file)
    dbu = design["units"]
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    die = [float(v) for v in fixed["DIE_AREA"].split()]
    if any(abs(a - b / dbu) > 1e-6 for a, b in zip(die, design["die"])):
        fail(f"die {[v / dbu for v in design['die']]} is not the fixed outline {die}")

    # Utilization at the floorplan
    if "CORE_AREA" not in settings:
        raise CheckError("CORE_AREA is not set in the flow settings")
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    cells, cell_area = netlist_cell_area(args.netlist, sizes)
    macros = {name: item for name, item in design["components"].items() if item[0].startswith("RM_IHPSG13")}
    if len(macros) != 9:
        fail(f"expected 9 SRAM macros, found {len(macros)}")
    macro_area = sum(sizes[item[0]][0] * sizes[item[0]][1] for item in macros.values())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"utilization at the floorplan {100 * utilization:.1f}% ({cells} cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, core {core_width:.2f} x {core_height:.2f} um)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {100 * utilization:.1f}% is not within 1 point of 52%")

    # Macros: orientation, inside the core, corridor and halos clear
    halo = float(settings.get("MACRO_PLACE_HALO", "20 20").split()[0])
    corridor_x1 = core[0] + round(core_width * CORRIDOR_SHARE)
    corridor_x2 = corridor_x1 + CORRIDOR_WIDTH
    boxes = {}
    for name, (master, location, orient) in macros.items():
        if location is None:
            fail(f"macro {name} is not placed")
            continue
        width, height = sizes[master]
        x1, y1 = location[0] / dbu, location[1] / dbu
        box = (x1, y1, x1 + width, y1 + height)
        boxes[name] = box
        if orient not in ("N", "FS"):
            fail(f"macro {name} has orientation {orient}, only N and FS are allowed")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail(f"macro {name} is not inside the core")
        if box[2] > corridor_x1 and box[0] < corridor_x2:
            fail(f"macro {name} is in the corridor x {corridor_x1:.1f} to {corridor_x2:.1f}")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] + 2 * halo and b[0] < a[2] + 2 * halo and a[1] < b[3] + 2 * halo and b[1] < a[3] + 2 * halo:
                fail(f"macros {first} and {second} are closer than their halos")
    intruders = 0
    for name, (master, location, orient) in design["components"].items():
        if master.startswith("RM_IHPSG13") or location is None or master not in sizes:
            continue
        width, height = sizes[master]
        x1, y1 = location[0] / dbu, location[1] / dbu
        for box in boxes.values():
            if x1 < box[2] + halo and x1 + width > box[0] - halo and y1 < box[3] + halo and y1 + height > box[1] - halo:
                intruders += 1
                break
    if intruders:
        fail(f"{intruders} cells inside macro halos")

    # Pins by side and layer
    signal_pins = {name: entries for name, entries in design["pins"].items()
                   if entries[0][2] not in ("POWER", "GROUND")}
    for name, entries in signal_pins.items():
        layers, location, use = entries[0]
        if location is None:
            fail(f"pin {name} is not placed")
            continue
        x1, y1, x2, y2 = location
        x = (x1 + x2) / 2
        if x1 == die_x1:
            side = "west"
        elif x2 == die_x2:
            side = "east"
        elif y1 == die_y1:
            side = "south"
        elif y2 == die_y2:
            side = "north"
        else:
            side = "inside"
        expected = [wanted for pattern, wanted in PIN_SIDES if re.search(pattern, name)]
        if not expected:
            fail(f"pin {name} belongs to no interface")
        elif side != expected[0]:
            fail(f"pin {name} is on the {side} side, expected {expected[0]}")
        if name.startswith("fbus_in_") or name.startswith("fbus_out_"):
            if not corridor_x1 <= x / dbu <= corridor_x2:
                fail(f"pin {name} is outside the corridor")
        for layer in layers:
            if layer not in CLOCK_PIN_LAYERS.get(name, PIN_LAYERS):
                fail(f"pin {name} is on {layer}")
            if layer == "Metal5":
                pitch = round(METAL5_PITCH * dbu)
                center = (y1 + y2) // 2
                if center % pitch or (center // pitch) % RESERVED_EVERY == RESERVED_PHASE:
                    fail(f"pin {name} is off the Metal5 tracks or on a reserved one")
    # The foreign bus enters north and leaves south on the same columns
    for name, entries in signal_pins.items():
        if not name.startswith("fbus_in_") or entries[0][1] is None:
            continue
        partner = signal_pins.get(name.replace("fbus_in_", "fbus_out_", 1))
        if partner is None or partner[0][1] is None:
            fail(f"pin {name} has no placed fbus_out_ partner")
        elif (entries[0][1][0] + entries[0][1][2]) != (partner[0][1][0] + partner[0][1][2]):
            fail(f"pin {name} and its fbus_out_ partner are on different columns")

    # Pin groups against the integration notes' table
    expected_groups = {}
    with open(args.pin_groups) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            expected_groups[row["group"]] = row
    if [label for label, _ in PIN_GROUPS] != list(expected_groups):
        raise CheckError(f"{args.pin_groups} lists groups {list(expected_groups)}")
    for label, pattern in PIN_GROUPS:
        members = [(name, entries[0]) for name, entries in signal_pins.items()
                   if re.search(pattern, name) and entries[0][1] is not None]
        row = expected_groups[label]
        if not members:
            fail(f"pin group {label} has no placed pin")
            continue
        sides = set()
        along = []
        layers = set()
        for name, (pin_layers, (x1, y1, x2, y2), use) in members:
            side = ("west" if x1 == die_x1 else "east" if x2 == die_x2 else
                    "south" if y1 == die_y1 else "north" if y2 == die_y2 else "inside")
            sides.add(side)
            along.append((y1 + y2) / 2 / dbu if side in ("west", "east") else (x1 + x2) / 2 / dbu)
            layers.update(pin_layers)
        first = PIN_GROUP_FIRST.get(label, [])
        last = PIN_GROUP_LAST.get(label, [])
        names = [name for name, _ in members]
        expected_order = first + sorted((name for name in names if name not in first + last), key=pin_order_key) + last
        placed_order = [name for _, name in sorted(zip(along, names))]
        if placed_order != expected_order:
            wrong = next(index for index, (a, b) in enumerate(zip(placed_order, expected_order)) if a != b)
            fail(f"pin group {label}: pin {wrong} along the edge is {placed_order[wrong]}, "
                 f"the pin order wants {expected_order[wrong]}")
        found = {"edge": " ".join(sorted(sides)), "layers": " ".join(sorted(layers)), "pins": str(len(members))}
        for key, value in found.items():
            if value != row[key]:
                fail(f"pin group {label}: {key} {value}, the table says {row[key]}")
        for key, value in (("first_um", min(along)), ("last_um", max(along))):
            if abs(value - float(row[key])) > PIN_SPAN_TOLERANCE:
                fail(f"pin group {label}: {key} {value:.3f}, the table says {row[key]}")

    for name, entries in design["pins"].items():
        for layers, location, use in entries:
            if use in ("POWER", "GROUND") and any(layer != "TopMetal1" for layer in layers):
                fail(f"supply pin {name} is not on TopMetal1")

    # Scan flops and chains
    # Spare flops (plan, section Spare cells) stay off the chains by design
    spares = {name for name, item in design["components"].items()
              if name.startswith("spare_") and re.match(r"sg13g2_s?df", item[0])}
    flops = {name: item[0] for name, item in design["components"].items()
             if re.match(r"sg13g2_s?df", item[0]) and name not in spares}
    scan = [name for name, master in flops.items() if master.startswith("sg13g2_sdf")]
    print(f"flops {len(flops)}, scan flops {len(scan)}, spare flops off the chains {len(spares)}")
    if not flops or len(scan) != len(flops):
        fail(f"{len(flops) - len(scan)} flops are not scan flops")
    loads = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            loads.setdefault(net, []).append((component, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    def successors(net, chain, seen):
        """Scan cells and the chain's output behind a net, through buffers."""
        found = []
        if net is None or net in seen:
            return found
        seen.add(net)
        for component, pin in loads.get(net, []):
            if component == "PIN":
                if pin == f"scan_out[{chain}]":
                    found.append(("port", pin))
                continue
            master = design["components"].get(component, ("",))[0]
            if pin == "SCD" or (pin == "D" and master.startswith("sg13g2_dllr")):
                found.append(("cell", component))
            elif pin == "A" and (master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate")):
                found.extend(successors(net_of.get((component, "X")), chain, seen))
        return found

    lengths = []
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        count = 0
        ended = False
        last = None
        visited = set()
        while net is not None:
            found = successors(net, chain, visited)
            if len(found) != 1:
                break
            kind, item = found[0]
            if kind == "port":
                ended = True
                break
            if design["components"][item][0].startswith("sg13g2_sdf"):
                count += 1
                last = item
            net = net_of.get((item, "Q"))
        if not ended:
            fail(f"chain {chain} does not reach scan_out[{chain}] ({count} flops traced)")
        elif last and SYNCHRONIZER_FIRST_STAGE.match(last):
            fail(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(count)
    print(f"chains {' '.join(str(n) for n in lengths)}")
    if min(lengths) == 0 or max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
        fail("chain lengths differ by more than 10%")
    if sum(lengths) != len(scan):
        fail(f"chains hold {sum(lengths)} of {len(scan)} scan flops")

    # Routing layers, TopMetal2 and the reserved Metal5 tracks
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        fail(f"routing layers {low}-{high} are not within Metal1-Metal5")
    for words in design["tracks"]:
        if words[-1] in ("TopMetal1", "TopMetal2"):
            fail(f"tracks on {words[-1]}")
    for kind, name, payload in design["special"]:
        if kind == "net":
            fail(f"net {name} is routed on TopMetal2")
    for layer, numbers in design["blockages"]:
        if layer == "TopMetal2":
            fail("blockage on TopMetal2")
    pitch = round(METAL5_PITCH * dbu)
    reserved = set(range(pitch * RESERVED_PHASE, die_y2, pitch * RESERVED_EVERY))
    obstructed = set()
    for layer, (x1, y1, x2, y2) in design["blockages"]:
        if layer == "Metal5" and x1 <= die_x1 and x2 >= die_x2:
            obstructed.add((y1 + y2) // 2)
    missing = reserved - obstructed
    print(f"reserved Metal5 tracks {len(reserved)}, obstructed {len(reserved & obstructed)}")
    if missing:
        fail(f"{len(missing)} reserved Metal5 tracks have no obstruction, first at y {min(missing) / dbu:.2f} um")
    half_track = round(0.105 * dbu)
    on_track = 0
    for kind, name, statement in design["special"]:
        if kind != "special":
            continue
        for layer, (x1, y1, x2, y2) in special_shapes(statement, design["vias"]):
            if layer in ("TopMetal2", "TopVia2"):
                fail(f"supply net {name} has a shape on {layer}")
            if layer != "Metal5":
                continue
            first = math.ceil((y1 - half_track - pitch * RESERVED_PHASE) / (pitch * RESERVED_EVERY))
            track = pitch * RESERVED_PHASE + first * pitch * RESERVED_EVERY
            if track - half_track < y2 and track + half_track > y1:
                on_track += 1
    if on_track:
        fail(f"{on_track} supply shapes on Metal5 cover a reserved track")

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=ROOT / "build/flow/results/ihp-sg13g2/wcp/base/3_place.def")
    parser.add_argument("--config", default=ROOT / "flow/config.mk")
    parser.add_argument("--outline", default=ROOT / "flow/outline.mk", help="the fixed outline")
    parser.add_argument("--pin-groups", default=ROOT / "doc/pin_groups.csv", help="pin group spans of the integration notes")
    parser.add_argument("--floorplan", help="sizes written by the floorplan step; found beside the DEF's run by default")
    parser.add_argument("--netlist", default=ROOT / "build/synth/wcp.v")
    parser.add_argument("--lef-dir", default=ROOT / "build/kit/ihp-sg13g2/lef")
    args = parser.parse_args()
    if args.floorplan is None:
        folders = list(Path(args.def_file).resolve().parents)[:5]
        found = [folder / "floorplan.mk" for folder in folders if (folder / "floorplan.mk").is_file()]
        args.floorplan = found[0] if found else Path(args.def_file).resolve().parent / "floorplan.mk"
    try:
        failures = check(args)
    except (OSError, CheckError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"check_floorplan: cannot run: {error}", file=sys.stderr)
        return 2
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL ... and {len(failures) - 40} more")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
