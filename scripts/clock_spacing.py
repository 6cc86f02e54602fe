#!/usr/bin/env python3
"""Spacing of the clock nets with a non-default rule, measured in a DEF.

Every shape of such a net that is not written as TAPER must keep the rule's
spacing on its layer from every shape of any other net, special nets and
ports included. Distances are taken edge to edge, and corner to corner where
two boxes do not face each other.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

BUCKET = 5000
ROUTING = re.compile(r"^(Metal\d|TopMetal\d)$")


class ReadError(Exception):
    pass


def read_tech_vias(path):
    """Boxes of the technology's vias, by name, in DEF units."""
    text = open(path).read()
    units = re.search(r"^\s*DATABASE MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ReadError(f"{path} gives no DATABASE MICRONS")
    scale = int(units.group(1))
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)\s+DEFAULT(.*?)^\s*END \1", text, re.S | re.M | re.I):
        boxes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT":
                if layer is None:
                    raise ReadError(f"via {name} has a RECT before its LAYER")
                boxes.append((layer, *(round(float(value) * scale) for value in words[1:5])))
        vias[name] = boxes
    if not vias:
        raise ReadError(f"{path} defines no via")
    return scale, vias


def sections(lines):
    """First and last line of each section of the DEF."""
    spans = {}
    start = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
            start[words[0]] = number
        elif words[0] == "END" and len(words) == 2 and words[1] in start:
            spans[words[1]] = (start[words[1]] + 1, number)
    return spans


def entries(lines, span):
    """Text of each entry ('- NAME ... ;') of a section."""
    first, last = span
    text = []
    for line in lines[first:last]:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("- ") and text:
            raise ReadError(f"entry not closed before: {stripped[:80]}")
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ReadError(f"entry not closed: {text[0][:80]}")


def read_def_vias(lines, span, vias):
    for entry in entries(lines, span):
        name = entry.split()[1]
        if "VIARULE" in entry:
            raise ReadError(f"via {name} is given by a via rule, which this check does not read")
        boxes = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in
                 re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if not boxes:
            raise ReadError(f"via {name} has no RECT")
        vias[name] = boxes


def read_rules(lines, span):
    rules = {}
    for entry in entries(lines, span):
        name = entry.split()[1]
        layers = {}
        for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", entry):
            layers[layer] = (int(width), int(spacing))
        if not layers:
            raise ReadError(f"rule {name} gives no layer")
        rules[name] = layers
    return rules


def wire_box(start, end, half, extension):
    x1, y1 = start
    x2, y2 = end
    if x1 == x2:
        return (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
    if y1 == y2:
        return (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
    raise ReadError(f"diagonal wire from {start} to {end}")


def regular_shapes(statement, widths, rule, vias):
    """(layer, box, taper) of each shape of one routed statement of a net."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    position = 1
    taper = False
    if position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE"):
        taper = True
        position += 2 if tokens[position] == "TAPERRULE" else 1
    if layer not in widths:
        raise ReadError(f"unknown layer {layer} in '{statement[:80]}'")
    width = widths[layer] if taper or rule is None or layer not in rule else rule[layer][0]
    shapes = []
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            closing = tokens.index(")", position)
            values = tokens[position + 1:closing]
            if len(values) not in (2, 3):
                raise ReadError(f"point '{' '.join(values)}' in '{statement[:80]}'")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = width // 2 if len(values) == 2 else int(values[2])
            if last is not None:
                shapes.append((layer, wire_box(last, (x, y), width // 2, extension), taper))
            last = (x, y)
            position = closing + 1
        elif token == "RECT":
            if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                raise ReadError(f"RECT in '{statement[:80]}'")
            x1, y1, x2, y2 = (int(value) for value in tokens[position + 2:position + 6])
            shapes.append((layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), taper))
            position += 7
        elif token in vias:
            for via_layer, x1, y1, x2, y2 in vias[token]:
                shapes.append((via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), taper))
            position += 1
        else:
            raise ReadError(f"unread word '{token}' in '{statement[:80]}'")
    return shapes


def special_shapes(statement, vias):
    """(layer, box) of each shape of one routed statement of a special net."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer, width = words[0], int(words[1])
    position = 2
    while position < len(words) and words[position] == "+":
        if words[position + 1] not in ("SHAPE", "STYLE"):
            raise ReadError(f"unread option '{words[position + 1]}' in special wiring '{statement[:80]}'")
        position += 3
    shapes = []
    points = []
    while position < len(words):
        token = words[position]
        if token == "(":
            closing = words.index(")", position)
            values = words[position + 1:closing]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            position = closing + 1
        elif token in vias:
            for via_layer, x1, y1, x2, y2 in vias[token]:
                shapes.append((via_layer, (points[-1][0] + x1, points[-1][1] + y1,
                                           points[-1][0] + x2, points[-1][1] + y2)))
            position += 1
        else:
            raise ReadError(f"unread word '{token}' in special wiring '{statement[:80]}'")
    for start, end in zip(points, points[1:]):
        # Special wires end flush with their points
        shapes.append((layer, wire_box(start, end, width // 2, 0)))
    return shapes


def distance(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers' widths and the vias")
    parser.add_argument("--report", help="file that gets every place under the rule's spacing")
    parser.add_argument("--relaxed", help="the trunk patch's lines that name the nets it patched at the default spacing")
    parser.add_argument("--known", help="net pairs by layer (net, other, layer, reason) that were judged "
                        "and may stay; any other place fails")
    args = parser.parse_args()

    scale, vias = read_tech_vias(args.tech)
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", open(args.tech).read(), re.S | re.M):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width and ROUTING.match(name):
            widths[name] = round(float(width.group(1)) * scale)
    lines = open(args.def_file).read().split("\n")
    spans = sections(lines)
    for section in ("NETS", "SPECIALNETS", "PINS"):
        if section not in spans:
            raise ReadError(f"{args.def_file} has no {section} section")
    if "VIAS" in spans:
        read_def_vias(lines, spans["VIAS"], vias)
    rules = read_rules(lines, spans["NONDEFAULTRULES"]) if "NONDEFAULTRULES" in spans else {}

    # Shapes of the ruled nets, and those of every other net
    ruled = []
    others = []
    ruled_nets = set()
    net_count = 0
    for entry in entries(lines, spans["NETS"]):
        net_count += 1
        name = entry.split()[1]
        rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        rule = None
        if rule_name and re.search(r"\+ USE CLOCK\b", entry):
            if rule_name.group(1) not in rules:
                raise ReadError(f"net {name} names the unknown rule {rule_name.group(1)}")
            rule = rules[rule_name.group(1)]
            ruled_nets.add(name)
        match = re.search(r"\+ (ROUTED|FIXED|COVER) ", entry)
        if not match:
            continue
        body = entry[match.start():].rstrip(" ;")
        for statement in re.split(r"(?:^|\s+)(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER)\s+", body):
            statement = re.split(r"\s+\+ (?:USE|SOURCE|WEIGHT|PROPERTY|SHIELDNET|NOSHIELD)\b", statement)[0].strip()
            if not statement:
                continue
            for layer, box, taper in regular_shapes(statement, widths, rule, vias):
                if not ROUTING.match(layer):
                    continue
                if rule and not taper and layer in rule:
                    ruled.append((name, layer, box, rule[layer][1]))
                others.append((name, layer, box))
    for entry in entries(lines, spans["SPECIALNETS"]):
        name = entry.split()[1]
        for statement in re.split(r"\s+(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+", entry.rstrip(" ;"))[1:]:
            statement = re.split(r"\s+\+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b", statement)[0].strip()
            for layer, box in special_shapes(statement, vias):
                if ROUTING.match(layer):
                    others.append((name, layer, box))
    for entry in entries(lines, spans["PINS"]):
        net = re.search(r"\+ NET (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if not placed:
                raise ReadError(f"pin {entry.split()[1]} has a shape but no place")
            if placed.group(3) != "N":
                raise ReadError(f"pin {entry.split()[1]} is turned {placed.group(3)}, which this check does not read")
            x, y = int(placed.group(1)), int(placed.group(2))
            others.append((net.group(1) if net else entry.split()[1], layer,
                           (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
    if net_count == 0:
        raise ReadError(f"{args.def_file} lists no net")
    if not ruled_nets:
        raise ReadError(f"no net of {args.def_file} has a non-default rule")
    if not ruled:
        raise ReadError("the nets with a non-default rule have no ruled wire")

    # Ruled shapes by bucket, grown by their spacing
    index = defaultdict(list)
    for number, (name, layer, box, spacing) in enumerate(ruled):
        for gx in range((box[0] - spacing) // BUCKET, (box[2] + spacing) // BUCKET + 1):
            for gy in range((box[1] - spacing) // BUCKET, (box[3] + spacing) // BUCKET + 1):
                index[(layer, gx, gy)].append(number)

    places = {}
    for other_name, layer, other_box in others:
        seen = set()
        for gx in range(other_box[0] // BUCKET, other_box[2] // BUCKET + 1):
            for gy in range(other_box[1] // BUCKET, other_box[3] // BUCKET + 1):
                for number in index.get((layer, gx, gy), ()):
                    if number in seen:
                        continue
                    seen.add(number)
                    name, _, box, spacing = ruled[number]
                    if name == other_name:
                        continue
                    gap = distance(box, other_box)
                    if gap < spacing:
                        key = (name, other_name, layer, box)
                        if key not in places or gap < places[key][0]:
                            places[key] = (gap, spacing, other_box)

    known = {}
    if args.known:
        for number, line in enumerate(open(args.known), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[3].strip():
                raise ReadError(f"{args.known}:{number}: want net, other, layer and reason, tab-separated")
            known[tuple(fields[:3])] = fields[3]

    # Places by pair of nets and layer, with the smallest gap of each
    pairs = {}
    for (name, other_name, layer, box), (gap, spacing, other_box) in places.items():
        key = (name, other_name, layer)
        if key not in pairs or gap < pairs[key][0]:
            pairs[key] = (gap, spacing, box, other_box)
    lines_out = []
    for (name, other_name, layer), (gap, spacing, box, other_box) in sorted(pairs.items()):
        lines_out.append(f"{name}\t{other_name}\t{layer}\t{gap / scale:.3f}\t{spacing / scale:.3f}\t"
                         f"{box[0] / scale:.3f} {box[1] / scale:.3f} {box[2] / scale:.3f} {box[3] / scale:.3f}\t"
                         f"{other_box[0] / scale:.3f} {other_box[1] / scale:.3f} "
                         f"{other_box[2] / scale:.3f} {other_box[3] / scale:.3f}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("net\tother\tlayer\tgap_um\trule_um\tshape\tother_shape\n")
            report.write("".join(line + "\n" for line in lines_out))
    print(f"clock_spacing: {len(ruled_nets)} nets with a non-default rule, {len(ruled)} ruled shapes, "
          f"{len(others)} shapes of all nets")
    for line in lines_out[:40]:
        print("clock_spacing: under " + line.replace("\t", "  "))
    if len(lines_out) > 40:
        print(f"clock_spacing: and {len(lines_out) - 40} more")
    relaxed = set()
    if args.relaxed:
        for line in open(args.relaxed):
            found = re.match(r"^trunk: (\S+) patched at the default spacing", line)
            if found:
                relaxed.add(found.group(1))
            elif line.strip():
                raise ReadError(f"{args.relaxed}: unparsed line '{line.strip()}'")
        for name, other_name, layer in sorted(pairs):
            if (name in relaxed or other_name in relaxed) and (name, other_name, layer) not in known:
                known[(name, other_name, layer)] = "patched at the default spacing, since the rule's left no room"
    judged = [key for key in pairs if key in known]
    for key in judged:
        print(f"clock_spacing: known {'  '.join(key)}: {known[key]}")
    for key in sorted(set(known) - set(pairs)):
        print(f"clock_spacing: known place {'  '.join(key)} no longer found")
    new = len(pairs) - len(judged)
    if new:
        print(f"clock_spacing: FAIL, {new} net pairs by layer under the rule's spacing, {len(judged)} known")
        return 1
    print(f"clock_spacing: PASS, {len(judged)} known net pairs by layer under the rule's spacing")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, ValueError, IndexError) as error:
        print(f"clock_spacing: ERROR {error}", file=sys.stderr)
        sys.exit(1)
