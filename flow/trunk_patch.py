#!/usr/bin/env python3
"""Pin stacks of the clock trunks on the routed wcp, patched in its DEF.

The router reaches a trunk pin on Metal2 or Metal3 wherever the Metal4 track
it chose for the trunk lies beside the pin, because it will not step across
tracks on Metal4. We take those steps up to Metal4: every pin of a trunk net
gets Via1, Via2 and Via3 straight above the point where the router entered
it, the net's Metal2 and Metal3 wire off those stacks is removed, and the
stacks are joined to where that wire reached Metal4 by Metal4 jogs. Where
another trunk's Metal4 or the power grid blocks a jog, the stack is joined
over Metal5 instead, on a free track between the reserved ones, or it moves
to another point of the same pin and is joined from there. A jog or a patch
that would come within spacing of another net is not drawn, and that net
keeps its wire and is listed. Where another trunk's routed Metal4 takes the
place of a stack, that trunk keeps only its own pin stacks and the router
routes it again around the completed stack. Trunk nets are written back as fixed wiring,
so that routing the nets taken up again leaves them as they are. Signal nets
that the router has brought within a ruled trunk's spacing are taken up too,
and where such a net already has the rule, the trunk is routed again.
"""

import argparse
import re
import sys
from collections import defaultdict

LOWER = ("Metal1", "Metal2", "Metal3")
CHECKED = ("Metal2", "Metal3", "Metal4", "Metal5")
# The macros block Metal1 to Metal4 and leave Metal5 to the routing above them
MACRO_LAYERS = ("Metal2", "Metal3", "Metal4")
SPACING = 210
BUCKET = 4000
# Longest Metal4 jog of a ruled net that may be drawn tapered, as pin access
ACCESS_LENGTH = 1000
# Signal nets that may be taken up and routed again to make room for a stack
RIP_LIMIT = 60
# Stacks moved within their pin: the manufacturing grid, the reach of the
# Via1 enclosure past the pin, and the number of points tried
GRID = 5
OVERHANG = 30
MOVE_TRIES = 20000
# Anchor pairs tried for a Metal4 jog before a stack is moved
JOIN_TRIES = 12
# Joins over Metal5: the tracks tried on either side of the anchor and the
# routes tried in all. Points of its pin that a stack is moved to and joined
# from before the next stack is tried.
LIFT_TRACKS = 6
LIFT_ROUTES = 40
MOVE_JOINS = 8


class PatchError(Exception):
    pass


# Technology: wire widths, minimum areas and via boxes

def read_tech(path):
    text = open(path).read()
    widths = {}
    areas = {}
    wide = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        area = re.search(r"^\s*AREA\s+([\d.]+)\s*;", body, re.M)
        if width:
            widths[name] = round(float(width.group(1)) * 1000)
        if area:
            areas[name] = round(float(area.group(1)) * 1e6)
        # Spacing table rows by wire width, each at its longest parallel run
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body, re.M)
        if table:
            rows = re.findall(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1))
            if not rows:
                raise PatchError(f"unread spacing table of {name}")
            wide[name] = [(round(float(row) * 1000), round(max(map(float, values.split())) * 1000))
                          for row, values in rows]
    vias = {}
    for name, body in re.findall(r"^Via\s+(\S+)\s+DEFAULT(.*?)^\s*END \1", text, re.S | re.M | re.I):
        vias[name] = via_boxes(body)
    return widths, areas, vias, wide


def table_spacing(wide, layer, box):
    """Spacing that a shape of the box's width needs at a long parallel run."""
    width = min(box[2] - box[0], box[3] - box[1])
    spacing = SPACING
    for row_width, row_spacing in wide.get(layer, ()):
        if width >= row_width:
            spacing = max(spacing, row_spacing)
    return spacing


def via_boxes(body):
    boxes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            boxes.append((layer, x1, y1, x2, y2))
    return boxes


def read_def_vias(lines, vias):
    inside = False
    entry = ""
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if not inside:
            continue
        entry += " " + line.strip()
        if entry.rstrip().endswith(";"):
            words = entry.split()
            name = words[1]
            boxes = []
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                boxes.append((layer, int(x1), int(y1), int(x2), int(y2)))
            if "VIARULE" in entry:
                raise PatchError(f"via {name} is written as a via rule, which this script does not read")
            vias[name] = boxes
            entry = ""


# Routing statements

def parse_statement(text, widths, rule_width):
    """Elements of one routed statement: segments, vias and patches."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    position = 1
    taper = False
    if position < len(tokens) and tokens[position] == "TAPER":
        taper = True
        position += 1
    elif position < len(tokens) and tokens[position] == "TAPERRULE":
        raise PatchError(f"TAPERRULE in '{text}'")
    width = widths.get(layer, 0) if taper or rule_width is None else rule_width.get(layer, widths.get(layer, 0))
    elements = []
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            closing = tokens.index(")", position)
            values = tokens[position + 1:closing]
            if len(values) != 2:
                raise PatchError(f"point with an extension in '{text}'")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                elements.append(("segment", layer, last, (x, y), taper, width))
            last = (x, y)
            position = closing + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[position + 2:position + 6]]
            elements.append(("rect", layer, last, tuple(values), taper))
            position += 7
        elif token in ("MASK", "VIRTUAL", "STYLE"):
            raise PatchError(f"{token} in '{text}'")
        else:
            elements.append(("via", layer, last, token, taper))
            position += 1
    return elements


def element_text(element):
    kind, layer, point = element[:3]
    if kind == "segment":
        taper = " TAPER" if element[4] else ""
        (x1, y1), (x2, y2) = element[2], element[3]
        return f"{layer}{taper} ( {x1} {y1} ) ( {x2} {y2} )"
    if kind == "rect":
        taper = " TAPER" if element[4] else ""
        return f"{layer}{taper} ( {point[0]} {point[1]} ) RECT ( {' '.join(str(v) for v in element[3])} )"
    taper = " TAPER" if element[4] else ""
    return f"{layer}{taper} ( {point[0]} {point[1]} ) {element[3]}"


def segment_box(start, end, width, extension=None):
    half = width // 2
    extension = half if extension is None else extension
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]) - extension, start[0] + half, max(start[1], end[1]) + extension)
    if start[1] != end[1]:
        raise PatchError(f"diagonal wire from {start} to {end}")
    return (min(start[0], end[0]) - extension, start[1] - half, max(start[0], end[0]) + extension, start[1] + half)


def element_boxes(element, vias):
    kind = element[0]
    if kind == "segment":
        return [(element[1], *segment_box(element[2], element[3], element[5]))]
    if kind == "rect":
        x, y = element[2]
        x1, y1, x2, y2 = element[3]
        return [(element[1], x + x1, y + y1, x + x2, y + y2)]
    x, y = element[2]
    if element[3] not in vias:
        raise PatchError(f"unknown via {element[3]}")
    return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in vias[element[3]]]


def via_cut(name, vias):
    for layer, *_ in vias[name]:
        if layer.startswith("Via"):
            return layer
    return None


# Spatial index of everything on Metal2 to Metal4

class Index:
    def __init__(self):
        self.cells = defaultdict(list)
        self.keys = defaultdict(set)
        self.ripped = set()
        self.taken = []
        self.strict = True

    def rip(self, owner):
        self.ripped.add(owner)
        self.taken.append(owner)

    def near(self, owner, layer, box, spacing):
        """Other owners closer than the spacing, edge to edge, or corner to
        corner where the two shapes do not face each other."""
        x1, y1, x2, y2 = box
        found = set()
        for gx in range((x1 - spacing) // BUCKET, (x2 + spacing) // BUCKET + 1):
            for gy in range((y1 - spacing) // BUCKET, (y2 + spacing) // BUCKET + 1):
                for other, (ox1, oy1, ox2, oy2), _, _ in self.cells.get((layer, gx, gy), ()):
                    if other == owner or other in found:
                        continue
                    dx = max(ox1 - x2, x1 - ox2, 0)
                    dy = max(oy1 - y2, y1 - oy2, 0)
                    if dx * dx + dy * dy < spacing * spacing:
                        found.add(other)
        return found

    def mark(self):
        return len(self.taken)

    def undo(self, mark):
        while len(self.taken) > mark:
            self.ripped.discard(self.taken.pop())

    def add(self, owner, layer, box, spacing=SPACING, wide=False):
        """A shape and the spacing it needs. A wide shape's spacing comes from
        the layer's spacing table and holds at the default spacing too."""
        if layer not in CHECKED:
            return
        x1, y1, x2, y2 = box
        for gx in range((x1 - spacing) // BUCKET, (x2 + spacing) // BUCKET + 1):
            for gy in range((y1 - spacing) // BUCKET, (y2 + spacing) // BUCKET + 1):
                self.cells[(layer, gx, gy)].append((owner, box, spacing, wide))
                self.keys[owner].add((layer, gx, gy))

    def remove(self, owner):
        """Every shape of one owner, taken out of the index."""
        for key in self.keys.pop(owner, ()):
            self.cells[key] = [entry for entry in self.cells[key] if entry[0] != owner]

    def clash(self, owner, layer, box, spacing=SPACING):
        """First other net within the larger of the two shapes' spacings."""
        x1, y1, x2, y2 = box
        for gx in range((x1 - spacing) // BUCKET, (x2 + spacing) // BUCKET + 1):
            for gy in range((y1 - spacing) // BUCKET, (y2 + spacing) // BUCKET + 1):
                for other, (ox1, oy1, ox2, oy2), other_spacing, wide in self.cells.get((layer, gx, gy), ()):
                    if other == owner or other in self.ripped:
                        continue
                    gap = max(spacing, other_spacing) if self.strict or wide else spacing
                    if x1 < ox2 + gap and ox1 < x2 + gap and y1 < oy2 + gap and oy1 < y2 + gap:
                        return other
        return None


# DEF sections

def split_entries(lines, section):
    """(first line index, last line index, text) of each entry of a section."""
    entries = []
    start = None
    inside = False
    for number, line in enumerate(lines):
        if line.startswith(section + " "):
            inside = True
            continue
        if line.startswith("END " + section):
            break
        if not inside:
            continue
        if start is None and line.strip().startswith("- "):
            start = number
        if start is not None and line.rstrip().endswith(";"):
            entries.append((start, number, " ".join(part.strip() for part in lines[start:number + 1])))
            start = None
    return entries


def net_routing(text):
    """Name, header and routed statements of a NETS entry."""
    name = text.split()[1]
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if not match:
        return name, text.rstrip(" ;"), []
    other = re.search(r"\+ (COVER|NOSHIELD) ", text)
    if other:
        raise PatchError(f"net {name} has {other.group(1)} wiring")
    header = text[:match.start()].rstrip()
    body = text[match.end():].rstrip().rstrip(";").strip()
    return name, header, [part.strip() for part in re.split(r"\s+(?:NEW|\+ ROUTED|\+ FIXED)\s+", body)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--pins", required=True, help="trunk nets and the Metal1 shapes of their pins")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reroute", required=True, help="nets taken up, to be routed again")
    args = parser.parse_args()

    widths, areas, vias, wide = read_tech(args.tech)
    lines = open(args.def_in).read().split("\n")
    read_def_vias(lines, vias)

    trunk = {}
    with open(args.pins) as listing:
        for line in listing:
            words = line.split()
            if words and words[0] == "NET":
                trunk[words[1]] = []
            elif words and words[0] == "PIN":
                trunk[words[1]].append((words[2], *map(int, words[3:7])))
    if not trunk:
        raise PatchError(f"{args.pins} names no trunk net")

    rules = {}
    for _, _, text in split_entries(lines, "NONDEFAULTRULES"):
        name = text.split()[1]
        rules[name] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                       re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)}
        if not rules[name]:
            raise PatchError(f"rule {name} gives no layer width and spacing")

    # Everything on Metal2 to Metal4, by owner
    index = Index()
    nets = {}
    ruled = {}
    retapered = set()
    for first, last, text in split_entries(lines, "NETS"):
        name, header, statements = net_routing(text)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        if rule and rule.group(1) not in rules:
            raise PatchError(f"net {name} names the unknown rule {rule.group(1)}")
        rule = rules[rule.group(1)] if rule else None
        rule_width = {layer: values[0] for layer, values in rule.items()} if rule else None
        elements = []
        for statement in statements:
            elements += parse_statement(statement, widths, rule_width)
        if rule and name in trunk:
            ruled[name] = rule
            tapered = taper_stacks(elements, trunk[name], vias)
            if tapered != elements:
                retapered.add(name)
            elements = tapered
        for element in elements:
            for layer, *box in element_boxes(element, vias):
                index.add(name, layer, tuple(box), shape_spacing(element, layer, rule))
        nets[name] = (first, last, header, elements)
    for _, _, text in split_entries(lines, "SPECIALNETS"):
        name = text.split()[1]
        for statement in re.split(r"\s+(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+", text)[1:]:
            words = statement.replace(";", " ").split()
            layer, width = words[0], int(words[1])
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", statement)]
            if len(points) != statement.count("("):
                raise PatchError(f"unread point in special wiring '{statement[:80]}'")
            via = words[-1] if not words[-1].startswith(")") and words[-1] in vias else None
            if via:
                for via_layer, x1, y1, x2, y2 in vias[via]:
                    box = (points[0][0] + x1, points[0][1] + y1, points[0][0] + x2, points[0][1] + y2)
                    index.add(name, via_layer, box, table_spacing(wide, via_layer, box), True)
            else:
                # Special wires end flush with their points
                for start, end in zip(points, points[1:]):
                    box = segment_box(start, end, width, 0)
                    index.add(name, layer, box, table_spacing(wide, layer, box), True)
    # Routing obstructions, the reserved Metal5 tracks among them
    obstructions = 0
    for _, _, text in split_entries(lines, "BLOCKAGES"):
        layer = re.match(r"- LAYER (\S+)", text)
        if not layer:
            continue
        if "POLYGON" in text or "DESIGNRULEWIDTH" in text:
            raise PatchError(f"obstruction that this script does not read: '{text[:80]}'")
        spacing = re.search(r"\+ SPACING (\d+)", text)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            index.add("OBSTRUCTION", layer.group(1), tuple(map(int, box)),
                      int(spacing.group(1)) if spacing else SPACING, True)
            obstructions += layer.group(1) == "Metal5"
    port_layers = defaultdict(set)
    port_shapes = defaultdict(list)
    for _, _, text in split_entries(lines, "PINS"):
        name = text.split()[1]
        net = re.search(r"\+ NET (\S+)", text)
        for layer in re.findall(r"\+ LAYER (\S+)", text):
            port_layers[net.group(1) if net else name].add(layer)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            x, y = int(placed.group(1)), int(placed.group(2))
            box = (x + min(int(x1), -int(x2)), y + min(int(y1), -int(y2)),
                   x + max(int(x2), -int(x1)), y + max(int(y2), -int(y1)))
            index.add("PIN " + name, layer, box)
            port_shapes[net.group(1) if net else name].append((layer, box))
    for line in open(args.pins):
        words = line.split()
        if words and words[0] == "MACRO":
            box = tuple(map(int, words[2:6]))
            for layer in MACRO_LAYERS:
                index.add("MACRO " + words[1], layer, box)

    # Metal5 tracks for joins over Metal5, used only where the reserved ones
    # carry their obstructions
    tracks = None
    for line in lines:
        track = re.match(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (?:\S+ )*Metal5 ", line)
        if track and obstructions:
            tracks = tuple(map(int, track.groups()))

    index.rippable = {name for name, (_, _, header, _) in nets.items()
                      if name not in trunk and "+ SPECIAL" not in header}
    patched = {}
    left = []
    relaxed = []
    counts = defaultdict(int)
    def attempt(name):
        """Patch one trunk net: None when it is patched or needs nothing,
        else the reason it is left."""
        first, last, header, elements = nets[name]
        pins = trunk[name]
        mark, counts_before = index.mark(), dict(counts)
        result = patch_net(name, pins, elements, vias, widths, areas, index, counts, ruled.get(name), tracks=tracks,
                           ports=port_shapes.get(name, []))
        if result is None:
            if name in retapered:
                patched[name] = (first, last, header, elements)
                counts["tapered"] += 1
            return None
        if isinstance(result, str) and name in ruled:
            # Last resort: the default spacing alone, as the patch drew before
            # the rule was kept. The spacing check then lists the place.
            index.undo(mark)
            counts.clear()
            counts.update(counts_before)
            index.strict = False
            result = patch_net(name, pins, elements, vias, widths, areas, index, counts, ruled[name], SPACING, tracks,
                               port_shapes.get(name, []))
            index.strict = True
            if not isinstance(result, str):
                relaxed.append(name)
        if isinstance(result, str):
            index.undo(mark)
            counts.clear()
            counts.update(counts_before)
            return result
        patched[name] = (first, last, header, result)
        return None

    def index_elements(name, elements):
        for element in elements:
            for layer, *box in element_boxes(element, vias):
                index.add(name, layer, tuple(box), shape_spacing(element, layer, ruled.get(name)))

    blocked = []
    for name in trunk:
        if name not in nets:
            raise PatchError(f"trunk net {name} is not in the DEF")
        low_ports = port_layers.get(name, set()) & set(LOWER)
        if low_ports:
            left.append(f"{name}: its port is on {', '.join(sorted(low_ports))}")
            continue
        reason = attempt(name)
        if reason is not None:
            blocked.append((name, reason))

    # A stack whose place another trunk's routed Metal4 takes, as where a
    # trunk runs over the pin of the next trunk cell down the tree: the
    # other trunk keeps only its own pin stacks, the stack is completed and
    # fixed, and the router then routes the other trunk again around it, on
    # Metal4 and Metal5 as in the first routing. The next round patches it.
    retraced = {}
    for name, reason in blocked:
        match = re.fullmatch(r"no room for .* \((\S+) on Metal4\)", reason)
        other = match.group(1) if match else None
        if other is None or other == name or other not in trunk or other not in nets \
                or port_layers.get(other, set()) & set(LOWER):
            left.append(f"{name}: {reason}")
            continue
        fresh = other not in retraced
        if fresh:
            routed = (patched[other] if other in patched else nets[other])[3]
            stacks = pin_stacks(routed, trunk[other], vias)
            index.remove(other)
            index_elements(other, stacks)
        again = attempt(name)
        if again is None:
            if fresh:
                retraced[other] = stacks
                if other in patched:
                    counts["tapered"] -= patched[other][3] is nets[other][3]
                    del patched[other]
                if other in relaxed:
                    relaxed.remove(other)
            continue
        if fresh:
            index.remove(other)
            index_elements(other, routed)
        left.append(f"{name}: {reason}")

    # Signal nets that the router left within a ruled trunk's spacing are
    # taken up and routed again with that spacing. A net that already has a
    # rule was routed so and is not taken up again, so the rounds end.
    crowding = set()
    crowded = set()
    crowded_trunks = 0
    free_nets = {name for name in index.rippable if "+ NONDEFAULTRULE" not in nets[name][2]}
    for name, rule in ruled.items():
        if name in relaxed or name in retraced:
            continue
        for element in (patched[name] if name in patched else nets[name])[3]:
            if element[4]:
                continue
            for layer, *box in element_boxes(element, vias):
                if layer not in rule:
                    continue
                for other in index.near(name, layer, tuple(box), rule[layer][1]):
                    if other in free_nets and other not in index.ripped and len(index.ripped) < RIP_LIMIT:
                        index.rip(other)
                        crowding.add(other)
                    elif other in index.rippable and other not in free_nets and other not in index.ripped:
                        crowded.add(name)

    # A net routed with the rule can still come closer than it to a fixed
    # trunk, where the router draws a piece of it at the default rule (the
    # first 0.29 um of Metal4 above a Via3, in runs W7 and TP2). Routing it
    # again gives the same, so the trunk keeps only its pin stacks and the
    # router routes the trunk again with its rule around that net instead.
    for name in sorted(crowded):
        if name in port_layers or name not in trunk:
            continue
        retraced[name] = pin_stacks((patched[name] if name in patched else nets[name])[3], trunk[name], vias)
        if name in patched:
            counts["tapered"] -= patched[name][3] is nets[name][3]
            del patched[name]
        crowded_trunks += 1

    out = []
    skip_until = -1
    by_first = {value[0]: (key, value) for key, value in patched.items()}
    ripped_first = {nets[name][0]: name for name in index.ripped}
    retraced_first = {nets[name][0]: name for name in retraced}
    # Loaded as routed wiring, a trunk whose stack or jog comes closer to a
    # neighbour than the clock's non-default spacing is routed again by the
    # router, set_dont_touch or not, and gets its steps on Metal2 and Metal3
    # back. Fixed wiring is routed around and kept.
    trunk_lines = {number for name in trunk for number in range(nets[name][0], nets[name][1] + 1)}
    for number, line in enumerate(lines):
        if number <= skip_until:
            continue
        if number in ripped_first:
            first, last, header, _ = nets[ripped_first[number]]
            out.append(f"    {header} ;")
            skip_until = last
            continue
        if number in retraced_first:
            name = retraced_first[number]
            first, last, header, _ = nets[name]
            elements = retraced[name]
            if not elements:
                out.append(f"    {header} ;")
            else:
                out.append(f"    {header}")
                for position, element in enumerate(elements):
                    keyword = "+ ROUTED" if position == 0 else "NEW"
                    end = " ;" if position == len(elements) - 1 else ""
                    out.append(f"      {keyword} {element_text(element)}{end}")
            skip_until = last
            continue
        if number in by_first:
            name, (first, last, header, elements) = by_first[number]
            out.append(f"    {header}")
            for position, element in enumerate(elements):
                keyword = "+ FIXED" if position == 0 else "NEW"
                end = " ;" if position == len(elements) - 1 else ""
                out.append(f"      {keyword} {element_text(element)}{end}")
            skip_until = last
            continue
        if number in trunk_lines:
            line = line.replace("+ ROUTED ", "+ FIXED ")
        out.append(line)
    with open(args.out, "w") as output:
        output.write("\n".join(out))
    with open(args.reroute, "w") as output:
        output.write("".join(f"{name}\n" for name in sorted(index.ripped | set(retraced))))

    print(f"trunk: {len(trunk)} trunk nets, {len(patched) - counts['tapered']} patched, {counts['stacks']} stacks completed, "
          f"{counts['moved']} moved within their pins, {counts['jogs']} Metal4 jogs, {counts['fills']} notches filled, {counts['removed']} shapes below "
          f"Metal4 removed, {len(index.ripped)} signal nets taken up ({len(crowding)} for a ruled trunk's spacing), "
          f"{len(left)} left as routed, "
          f"{counts['tapered']} more ruled nets with their pin stacks tapered, {counts['access']} ruled jogs tapered as pin access, "
          f"{counts['dead']} dead ends trimmed, {counts['lifts']} joins over Metal5, "
          f"{len(retraced) - crowded_trunks} trunk nets taken up for another trunk's pin stack, "
          f"{crowded_trunks} for a ruled net within their rule's spacing")
    if tracks is None:
        print("trunk: no Metal5 tracks with the reserved tracks' obstructions in the DEF, so nothing is joined over Metal5")
    for name in sorted(retraced):
        cause = "a ruled net within its spacing" if name in crowded else "another trunk's pin stack"
        print(f"trunk: taken up {name}, routed again around {cause}")
    for entry in left:
        print(f"trunk: left {entry}")
    for name in relaxed:
        print(f"trunk: {name} patched at the default spacing, since its rule's spacing left no room")
    return 0


def pin_stacks(elements, pins, vias):
    """A trunk's pin stacks alone: Via1 to Via3 above a point of one of its
    pins, and the Metal2 and Metal3 patches that touch them."""
    stacks = [element for element in elements if element[0] == "via" and element[2] is not None
              and via_cut(element[3], vias) in ("Via1", "Via2", "Via3")
              and any(inside(element[2], pin[1:]) for pin in pins)]
    boxes = [(layer, box) for element in stacks for layer, *box in element_boxes(element, vias)]
    patches = [element for element in elements if element[0] == "rect" and element[1] in ("Metal2", "Metal3")
               and any(layer == element[1] and touching(box, other)
                       for layer, box in boxes for _, *other in element_boxes(element, vias))]
    return stacks + patches


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def shape_spacing(element, layer, rule):
    """Spacing that a shape must keep: its rule's, unless it is tapered."""
    if rule is None or element[4] or layer not in rule:
        return SPACING
    return rule[layer][1]


def taper_stacks(elements, pins, vias):
    """Pin stacks of a ruled net written as TAPER: Via1 to Via3 and the
    patches on Metal2 and Metal3 above a point of one of its pins. Pins of one
    cell lie closer than the rule's spacing, so the rule starts at Metal4."""
    result = []
    for element in elements:
        point = element[2]
        at_pin = point is not None and any(inside(point, pin[1:]) for pin in pins)
        stack = at_pin and (element[0] == "via" and via_cut(element[3], vias) in ("Via1", "Via2", "Via3")
                            or element[0] == "rect" and element[1] in ("Metal2", "Metal3"))
        if stack and not element[4]:
            element = element[:4] + (True,) + element[5:]
        result.append(element)
    return result


def patch_net(name, pins, elements, vias, widths, areas, index, counts, rule=None, wire_spacing=None, tracks=None,
              ports=()):
    """The net's new elements, None if it needs nothing, or the reason it was left.
    A wire spacing given keeps the rule's wire width and writes it as ruled,
    but draws at that spacing. Joins over Metal5 use the tracks given (first,
    count, step), and none is drawn without them."""
    via_at = defaultdict(dict)
    for element in elements:
        if element[0] == "via":
            cut = via_cut(element[3], vias)
            via_at[element[2]][cut] = element
    stacks = {}
    for point, cuts in via_at.items():
        if "Via1" in cuts and any(inside(point, pin[1:]) for pin in pins):
            stacks[point] = cuts

    def at_stack(element):
        point = element[2]
        if point not in stacks:
            return False
        if element[0] == "via":
            cut = via_cut(element[3], vias)
            prefix = []
            for level in ("Via1", "Via2", "Via3"):
                if level in stacks[point]:
                    prefix.append(level)
                else:
                    break
            return cut in prefix
        if element[0] == "rect" and element[1] in ("Metal2", "Metal3"):
            # Patches of a stack that changes go with the wire they served
            complete = all(level in stacks[point] for level in ("Via1", "Via2", "Via3"))
            x1, y1, x2, y2 = element[3]
            return complete and (x2 - x1) * (y2 - y1) <= areas[element[1]]
        return False

    off = []
    for element in elements:
        if element[0] == "segment" and element[1] in LOWER:
            off.append(element)
        elif element[0] == "rect" and element[1] in LOWER and not at_stack(element):
            off.append(element)
        elif element[0] == "via" and via_cut(element[3], vias) in ("Via1", "Via2", "Via3") and not at_stack(element):
            off.append(element)
    partial = [point for point, cuts in stacks.items() if not all(level in cuts for level in ("Via1", "Via2", "Via3"))]
    if not off and not partial:
        return None
    if any(element[1] == "Metal1" and element[0] == "segment" for element in off):
        return "Metal1 wire"
    if any(element[0] == "via" and via_cut(element[3], vias) == "Via1" for element in off):
        return "a Via1 off its pins"

    # Groups of stacks and removed shapes that touch below Metal4
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def union(a, b):
        parent[find(a)] = find(b)

    points = set(stacks)
    for element in off:
        points.add(element[2])
        if element[0] == "segment":
            points.add(element[3])
    for element in off:
        if element[0] == "segment":
            start, end = element[2], element[3]
            union(start, end)
            for point in points:
                if min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and \
                   min(start[1], end[1]) <= point[1] <= max(start[1], end[1]):
                    union(point, start)
    groups = defaultdict(list)
    for point in points:
        groups[find(point)].append(point)

    kept = [element for element in elements if element not in off]
    added = []
    # Points where the net's Metal4 lost the via below it
    dropped = {element[2] for element in off if element[0] == "via" and via_cut(element[3], vias) == "Via3"}
    moves = {}
    origins = {}
    clashes = []

    # Metal4 jogs and notch fills are wire of the net, so they keep its rule
    relaxed = wire_spacing is not None
    if not relaxed:
        wire_spacing = rule["Metal4"][1] if rule and "Metal4" in rule else SPACING
    metal5_spacing = rule["Metal5"][1] if rule and "Metal5" in rule and not relaxed else SPACING

    def free(layer, box, rip=False, spacing=SPACING):
        other = index.clash(name, layer, box, spacing)
        while other and rip and other in index.rippable and len(index.ripped) < RIP_LIMIT:
            index.rip(other)
            other = index.clash(name, layer, box, spacing)
        if other:
            clashes.append(f"{other} on {layer}")
            return False
        return True

    def via_room(option, point, rips=(False, True)):
        boxes = [(layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                 for layer, x1, y1, x2, y2 in vias[option] if layer in CHECKED]
        for rip in rips:
            mark = index.mark()
            if all(free(layer, tuple(box), rip) for layer, *box in boxes):
                return True
            index.undo(mark)
        return False

    def complete_stack(point, cuts):
        if "Via2" not in cuts:
            chosen = next((option for option in ("Via2_YX_s", "Via2_YY_s") if via_room(option, point)), None)
            if chosen is None:
                return f"no room for Via2 at {point} ({clashes[-1]})"
            metal2 = [element for element in kept if element[2] == point and element[1] == "Metal2"]
            via1 = cuts["Via1"]
            if not metal2 and not via1[3].endswith("_s"):
                longer = via1[3] + "_s"
                if longer not in vias:
                    return f"no long form of {via1[3]}"
                boxes = [(layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                         for layer, x1, y1, x2, y2 in vias[longer] if layer == "Metal2"]
                if not all(free(layer, tuple(box), True) for layer, *box in boxes):
                    return f"no room for Metal2 at {point} ({clashes[-1]})"
                kept[kept.index(via1)] = ("via", via1[1], point, longer, True)
            added.append(("via", "Metal2", point, chosen, True))
        if "Via3" not in cuts:
            metal3 = [element for element in kept if element[2] == point and element[1] == "Metal3"]
            via2 = cuts.get("Via2")
            if via2 is not None and not metal3 and not via2[3].endswith("_s"):
                longer = via2[3] + "_s"
                if longer not in vias:
                    return f"no long form of {via2[3]}"
                boxes = [(layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                         for layer, x1, y1, x2, y2 in vias[longer] if layer == "Metal3"]
                if not all(free(layer, tuple(box), True) for layer, *box in boxes):
                    return f"no room for Metal3 at {point} ({clashes[-1]})"
                kept[kept.index(via2)] = ("via", via2[1], point, longer, True)
            chosen = next((option for option in ("Via3_XY_s", "Via3_YX_s", "Via3_XY") if via_room(option, point)),
                          None)
            if chosen is None:
                return f"no room for Via3 at {point} ({clashes[-1]})"
            added.append(("via", "Metal3", point, chosen, True))
            counts["stacks"] += 1
        return None

    def stack_moves(point):
        """A whole stack at another point of the same pin, in place of the
        stack at point, one point after the other. Points on the routing
        grid come first, then the nearest points on the manufacturing grid,
        and the Via1 enclosure may reach past the pin as far as for the
        stacks drawn before routing. The caller takes back a move that it
        does not keep before it asks for the next."""
        owner = next(pin[0] for pin in pins if inside(point, pin[1:]))
        candidates = {}
        for via1 in ("Via1_XY_s", "Via1_YY_s"):
            cut, metal1 = ([box for layer, *box in vias[via1] if layer == kind][0] for kind in ("Via1", "Metal1"))
            for pin in pins:
                if pin[0] != owner:
                    continue
                x1, y1, x2, y2 = pin[1:]
                # The Via1 cut inside the pin, its Metal1 at most OVERHANG past it
                x_first = -(-max(x1 - cut[0], x1 - OVERHANG - metal1[0]) // GRID) * GRID
                y_first = -(-max(y1 - cut[1], y1 - OVERHANG - metal1[1]) // GRID) * GRID
                for x in range(x_first, min(x2 - cut[2], x2 + OVERHANG - metal1[2]) + 1, GRID):
                    for y in range(y_first, min(y2 - cut[3], y2 + OVERHANG - metal1[3]) + 1, GRID):
                        if (x, y) == point:
                            continue
                        beyond = not (x + metal1[0] >= x1 and y + metal1[1] >= y1 and x + metal1[2] <= x2
                                      and y + metal1[3] <= y2)
                        key = (x % 480 != 0 or y % 420 != 0, beyond, abs(x - point[0]) + abs(y - point[1]))
                        if key < candidates.get(((x, y), via1), (True, True, float("inf"))):
                            candidates[((x, y), via1)] = key
        ordered = sorted(candidates, key=candidates.get)
        offered = set()
        for rip in (False, True):
            for target, via1 in ordered[:MOVE_TRIES]:
                if target in offered:
                    continue
                mark = index.mark()
                chosen = [via1] if via_room(via1, target, (rip,)) else []
                for options in (("Via2_YX_s", "Via2_YY_s"), ("Via3_XY_s", "Via3_YX_s", "Via3_XY")):
                    if chosen:
                        option = next((option for option in options if via_room(option, target, (rip,))), None)
                        chosen = chosen + [option] if option else []
                if not chosen:
                    index.undo(mark)
                    continue
                for element in [element for element in kept if element[2] == point and
                                (element[0] == "rect" or element[0] == "via"
                                 and via_cut(element[3], vias) in ("Via1", "Via2", "Via3"))]:
                    kept.remove(element)
                    counts["removed"] += 1
                # A stack moved before leaves no vias behind
                added[:] = [element for element in added if element[2] != point or element[0] != "via"
                            or via_cut(element[3], vias) not in ("Via1", "Via2", "Via3")]
                added.extend([("via", layer, target, option, True)
                              for layer, option in zip(("Metal1", "Metal2", "Metal3"), chosen)])
                if point in stacks:
                    counts["stacks"] += 1
                    counts["moved"] += 1
                offered.add(target)
                yield target

    def move_stack(point):
        return next(stack_moves(point), None)

    for members in groups.values():
        up = [point for point in members if point in stacks and "Via3" in stacks[point]]
        up += [element[2] for element in off if element[0] == "via" and via_cut(element[3], vias) == "Via3"
               and element[2] in members]
        stack_points = [point for point in members if point in stacks]
        if stack_points and not up and len(stack_points) < 2:
            return "a pin joined below Metal4 only"
        anchors = sorted(set(up) | set(stack_points))
        # Complete each stack, or move it to another point of its pin
        for point in stack_points:
            kept_before, added_before, mark = list(kept), list(added), index.mark()
            reason = complete_stack(point, stacks[point])
            if reason is None:
                continue
            kept[:], added[:] = kept_before, added_before
            index.undo(mark)
            moved = move_stack(point)
            if moved is None:
                return reason
            anchors[anchors.index(point)] = moved
            dropped.add(point)
            moves[point] = moved
            origins[moved] = point
        # Join the group on Metal4, nearest anchor first. Anchors that the
        # net's own Metal4 and Metal5 wire already joins count as one, since
        # a jog between them would close a ring.
        upper = upper_components(anchors, kept, vias)
        parts = upper_parts(anchors, kept, vias)
        joined_wire = [(element[2], element[3], parts[("Metal4", element[2])]) for element in kept
                       if element[0] == "segment" and element[1] == "Metal4"]
        # The joined part starts on the net's own Metal4 wire, so that a stack
        # moved or completed off it is joined to that wire's nearest point
        wired = {root for _, _, root in joined_wire}
        seed = next((point for point in anchors if upper[point] in wired), anchors[0])
        joined = [point for point in anchors if upper[point] == upper[seed]]

        def targets(point):
            """Joined anchors, and the nearest point of each Metal4 wire of the
            joined part: a jog that ran on to an anchor past such a wire would
            cross it and close a ring."""
            roots = {upper[member] for member in joined if member in upper}
            found = list(joined)
            for start, end, root in joined_wire:
                if root not in roots:
                    continue
                x = min(max(point[0], min(start[0], end[0])), max(start[0], end[0]))
                y = min(max(point[1], min(start[1], end[1])), max(start[1], end[1]))
                found.append((x, y))
            return list(dict.fromkeys(found))

        waiting = [point for point in anchors if point not in joined]
        width = widths["Metal4"]
        tried_moves = set()

        def jog(point, other, distance):
            routes = [[point, other]] if point[0] == other[0] or point[1] == other[1] else \
                [[point, (other[0], point[1]), other], [point, (point[0], other[1]), other]]
            # A jog of pin access length that can't keep the rule is drawn
            # tapered, as the router draws its own way into a pin
            tries = [(rip, rule is None, wire_spacing) for rip in (False, True)]
            if rule is not None and not relaxed and distance <= ACCESS_LENGTH:
                tries += [(rip, True, SPACING) for rip in (False, True)]
            for rip, taper, spacing in tries:
                for route in routes:
                    segments = [("segment", "Metal4", start, end, taper, width)
                                for start, end in uncovered(route, kept + added)]
                    mark = index.mark()
                    if all(free("Metal4", segment_box(segment[2], segment[3], width), rip, spacing)
                           for segment in segments):
                        if rule is not None and taper:
                            counts["access"] += 1
                        return segments
                    index.undo(mark)
            return None

        def lift(point):
            """Elements that join a waiting anchor to the joined part over
            Metal5: Metal4 along the anchor's column to a free Metal5 track,
            Via4, Metal5 along the track, and Via4 down onto the joined part,
            or onto its own Metal5, with Metal4 along that column if needed."""
            if tracks is None:
                return None
            present = kept + added
            parts = upper_parts(joined + waiting, present, vias)
            roots = {parts[("Metal4", anchor)] for anchor in joined}
            columns = [(x, y, y) for x, y in joined]
            rows = []
            for element in present:
                if element[0] == "segment" and element[1] in ("Metal4", "Metal5") \
                   and parts.get((element[1], element[2])) in roots:
                    (x1, y1), (x2, y2) = element[2], element[3]
                    if element[1] == "Metal4" and x1 == x2:
                        columns.append((x1, min(y1, y2), max(y1, y2)))
                    elif element[1] == "Metal4":
                        columns += [(x1, y1, y1), (x2, y2, y2)]
                    elif y1 == y2:
                        rows.append((y1, min(x1, x2), max(x1, x2)))
                    else:
                        rows += [(y1, x1, x1), (y2, x2, x2)]
                elif element[0] == "via" and via_cut(element[3], vias) == "Via4" \
                        and parts.get(("Metal4", element[2])) in roots:
                    columns.append((element[2][0], element[2][1], element[2][1]))
                    rows.append((element[2][1], element[2][0], element[2][0]))
            first, count, step = tracks
            nearest = round((point[1] - first) / step)
            routes = []
            for number in range(max(0, nearest - LIFT_TRACKS), min(count, nearest + LIFT_TRACKS + 1)):
                level = first + number * step
                rise = abs(level - point[1])
                for y, low, high in rows:
                    if y == level:
                        reach = min(max(point[0], low), high)
                        routes.append((rise + abs(reach - point[0]), level, reach, None))
                for x, low, high in columns:
                    if x != point[0]:
                        drop = min(max(level, low), high)
                        routes.append((rise + abs(x - point[0]) + abs(drop - level), level, x, drop))
            routes.sort(key=lambda route: route[:3])
            via4s = {element[2] for element in present if element[0] == "via" and via_cut(element[3], vias) == "Via4"}
            taper = rule is None
            for rip in (False, True):
                for _, level, x, drop in routes[:LIFT_ROUTES]:
                    shapes = [("segment", "Metal4", start, end, taper, width)
                              for start, end in uncovered([point, (point[0], level)], present)]
                    shapes.append(("via", "Metal4", (point[0], level), "Via4_YX", taper))
                    shapes += [("segment", "Metal5", start, end, taper, widths["Metal5"])
                               for start, end in uncovered([(point[0], level), (x, level)], present, "Metal5")]
                    if drop is not None:
                        shapes.append(("via", "Metal4", (x, level), "Via4_YX", taper))
                        shapes += [("segment", "Metal4", start, end, taper, width)
                                   for start, end in uncovered([(x, level), (x, drop)], present)]
                    shapes = [shape for shape in shapes if shape[0] != "via" or shape[2] not in via4s]
                    mark = index.mark()
                    if all(free(layer, tuple(box), rip, metal5_spacing if layer == "Metal5" else wire_spacing)
                           for shape in shapes for layer, *box in element_boxes(shape, vias)):
                        counts["lifts"] += 1
                        return shapes
                    index.undo(mark)
            return None

        def join(point):
            """Metal4 jog or Metal5 run from a waiting anchor to the joined part."""
            pairs = sorted((abs(point[0] - other[0]) + abs(point[1] - other[1]), point, other)
                           for other in targets(point))
            for distance, _, other in pairs[:JOIN_TRIES]:
                chosen = jog(point, other, distance)
                if chosen is not None:
                    return chosen
            return lift(point)

        while waiting:
            # Nearest pair first, then the others, then over Metal5, then a
            # stack moved to another point of its pin and joined from there
            pairs = sorted((abs(point[0] - other[0]) + abs(point[1] - other[1]), point, other)
                           for point in waiting for other in targets(point))
            chosen = None
            for distance, point, other in pairs[:JOIN_TRIES]:
                chosen = jog(point, other, distance)
                if chosen is not None:
                    break
            if chosen is None:
                for point in dict.fromkeys(point for _, point, _ in pairs):
                    chosen = lift(point)
                    if chosen is not None:
                        break
            if chosen is None:
                _, point, other = pairs[0]
                reason = f"no room for a Metal4 jog from {point} to {other} ({clashes[-1] if clashes else 'nothing named'})"
                # Only a stack of this net's own lists can move: a target
                # on wire that is kept has no entry in either list
                movable = [candidate for _, point, other in pairs for candidate in (point, other)
                           if (candidate in stacks or candidate in origins) and candidate not in tried_moves
                           and (candidate in waiting or candidate in joined)]
                for candidate in dict.fromkeys(movable):
                    tried_moves.add(candidate)
                    before = list(kept), list(added), list(joined), list(waiting), dict(counts), index.mark()
                    for number, moved in enumerate(stack_moves(candidate)):
                        if candidate in joined:
                            joined.remove(candidate)
                            if not joined:
                                joined.append(waiting.pop(0))
                        else:
                            waiting.remove(candidate)
                        chosen = join(moved)
                        if chosen is not None or number + 1 >= MOVE_JOINS:
                            break
                        kept[:], added[:], joined[:], waiting[:] = (list(values) for values in before[:4])
                        counts.clear()
                        counts.update(before[4])
                        index.undo(before[5])
                    if chosen is not None:
                        break
                    kept[:], added[:], joined[:], waiting[:] = (list(values) for values in before[:4])
                    counts.clear()
                    counts.update(before[4])
                    index.undo(before[5])
                if chosen is None:
                    return reason
                tried_moves.add(moved)
                upper[moved] = ("moved", moved)
                dropped.add(candidate)
                origin = origins.pop(candidate, candidate)
                moves[origin] = moved
                origins[moved] = origin
                point = moved
            else:
                waiting.remove(point)
            added += chosen
            counts["jogs"] += sum(1 for element in chosen if element[0] == "segment" and element[1] == "Metal4")
            joined.append(point)
            for member in [member for member in waiting if upper[member] == upper[point]]:
                joined.append(member)
                waiting.remove(member)

    result = kept + added
    trim_stubs(result, dropped, vias)
    counts["dead"] += trim_dead_ends(result, vias, ports)
    # Minimum area of the Metal2 to Metal4 left at each stack and of the
    # Metal5 at each Via4 drawn, with the vias in their long form where that
    # is short
    places = [(moves.get(point, point), layer, cut) for point in stacks
              for layer, cut in (("Metal2", "Via1"), ("Metal3", "Via2"), ("Metal4", "Via3"))]
    places += [(element[2], "Metal5", "Via4") for element in result
               if element[0] == "via" and via_cut(element[3], vias) == "Via4" and element in added]
    for point, layer, cut in places:
        if layer_area(result, vias, layer, point) >= areas[layer]:
            continue
        via = next((element for element in result if element[0] == "via" and element[2] == point
                    and via_cut(element[3], vias) == cut), None)
        longer = via[3] + "_s" if via is not None and not via[3].endswith("_s") else None
        if longer is None or longer not in vias:
            return f"{layer} under its minimum area at {point}"
        boxes = [(point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                 for via_layer, x1, y1, x2, y2 in vias[longer] if via_layer == layer]
        spacing = SPACING if via[4] else metal5_spacing if layer == "Metal5" else wire_spacing
        if not all(free(layer, box, spacing=spacing) for box in boxes):
            return f"no room for {layer} at {point} ({clashes[-1]})"
        result[result.index(via)] = ("via", via[1], point, longer, via[4] or cut != "Via4")
        if layer_area(result, vias, layer, point) < areas[layer]:
            return f"{layer} under its minimum area at {point}"

    # Notches on Metal4 and Metal5 where a jog or a join meets the net's own
    # shapes. A fill that closes against a tapered shape, such as a jog of pin
    # access length, lies between that shape and the other one and is pin
    # access too: it is tapered and keeps the default spacing.
    for layer, spacing in (("Metal4", wire_spacing), ("Metal5", metal5_spacing)):
        own = [(tuple(box), element[4]) for element in result
               for shape_layer, *box in element_boxes(element, vias) if shape_layer == layer]
        changed = [(tuple(box), element[4]) for element in added
                   for shape_layer, *box in element_boxes(element, vias) if shape_layer == layer]
        filled = set()
        while changed:
            box, box_taper = changed.pop()
            for other, other_taper in list(own):
                fill = notch_fill(box, other)
                if fill is None or fill in filled:
                    continue
                filled.add(fill)
                if len(filled) > 20:
                    return f"{layer} notches that do not close"
                taper = rule is None or box_taper or other_taper
                if not free(layer, fill, spacing=SPACING if taper else spacing):
                    return f"no room to fill a {layer} notch at {fill[:2]} ({clashes[-1]})"
                x, y = fill[0], fill[1]
                result.append(("rect", layer, (x, y), (0, 0, fill[2] - x, fill[3] - y), taper))
                own.append((fill, taper))
                changed.append((fill, taper))
                counts["fills"] += 1

    # The joins follow centre lines, but an enclosure or a fill can still
    # reach wire of the net that is joined to it elsewhere
    tie = metal_tie(result, vias)
    if tie is not None:
        return f"touching {tie[0]} closes a ring at {tie[1]}"

    # A stack moved within its pin whose join failed can leave the old way
    # down as dead ends, and their trimming then takes the whole trunk wire
    # between the stacks (clknet_3_0__f__00419_ in run L1). Such a net keeps
    # its routed wire.
    apart = pins_apart(result, pins, vias, ports)
    if apart:
        return f"its patched wire leaves {', '.join(apart)} apart"

    counts["removed"] += len(off)
    for element in result:
        for layer, *box in element_boxes(element, vias):
            index.add(name, layer, tuple(box), shape_spacing(element, layer, rule))
    return result


def pins_apart(result, pins, vias, ports=()):
    """Pins of the net that no one connected part of its wire and ports
    reaches, or an empty list when one part reaches them all."""
    shapes = [element_boxes(element, vias) for element in result] + [[(layer, *box)] for layer, box in ports]
    parent = list(range(len(shapes)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def touch(a, b):
        return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]

    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if any(layer == other_layer and touch(box, other)
                   for layer, *box in shapes[first] for other_layer, *other in shapes[second]):
                parent[find(first)] = find(second)
    reached = defaultdict(set)
    names = sorted({pin[0] for pin in pins})
    for pin in pins:
        for number, boxes in enumerate(shapes):
            if any(layer == "Metal1" and touch(box, pin[1:]) for layer, *box in boxes):
                reached[find(number)].add(pin[0])
    if any(len(found) == len(names) for found in reached.values()):
        return []
    best = max(reached.values(), key=len, default=set())
    return [name for name in names if name not in best]


def upper_components(anchors, elements, vias):
    """Each anchor's connected part of the net's wire on Metal4 and Metal5."""
    parts = upper_parts(anchors, elements, vias)
    return {point: parts[("Metal4", point)] for point in anchors}


def upper_parts(anchors, elements, vias):
    """Connected part of every node (layer and point) of the net's wire on
    Metal4 and Metal5: anchors, segment ends and Via4 points."""
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    segments = [(element[1], element[2], element[3]) for element in elements
                if element[0] == "segment" and element[1] in ("Metal4", "Metal5")]
    nodes = {("Metal4", point) for point in anchors}
    for element in elements:
        if element[0] == "via" and via_cut(element[3], vias) == "Via4":
            nodes.add(("Metal4", element[2]))
            nodes.add(("Metal5", element[2]))
            parent[find(("Metal4", element[2]))] = find(("Metal5", element[2]))
    for layer, start, end in segments:
        nodes.add((layer, start))
        nodes.add((layer, end))
    for layer, start, end in segments:
        for node in nodes:
            point = node[1]
            if node[0] == layer and min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and \
               min(start[1], end[1]) <= point[1] <= max(start[1], end[1]):
                parent[find(node)] = find((layer, start))
    return {node: find(node) for node in nodes}


def uncovered(route, elements, layer="Metal4"):
    """Pieces of a route that the net's own wire on its layer does not
    already run along, since wire drawn twice is a fault to the checker."""
    pieces = []

    def piece(axis, across, low, high):
        start, end = [0, 0], [0, 0]
        start[axis], end[axis] = low, high
        start[1 - axis] = end[1 - axis] = across
        pieces.append((tuple(start), tuple(end)))

    for start, end in zip(route, route[1:]):
        if start == end:
            continue
        axis = 1 if start[0] == end[0] else 0
        across = start[1 - axis]
        low, high = sorted((start[axis], end[axis]))
        spans = sorted(sorted((element[2][axis], element[3][axis])) for element in elements
                       if element[0] == "segment" and element[1] == layer
                       and element[2][1 - axis] == across and element[3][1 - axis] == across)
        for span_low, span_high in spans:
            if span_high <= low or span_low >= high:
                continue
            if span_low > low:
                piece(axis, across, low, span_low)
            low = max(low, span_high)
            if low >= high:
                break
        if low < high:
            piece(axis, across, low, high)
    return pieces


def trim_dead_ends(result, vias, ports=()):
    """Metal4 and Metal5 wire, patches and Via4 cuts with an end that meets
    nothing else of the net, taken out until none is left. A stack moved
    along its pin can leave the old way down from Metal5 so."""
    removed = 0
    while True:
        boxes = [element_boxes(element, vias) for element in result] + [[(layer, *box) for layer, box in ports]]

        def meets(layer, area, own):
            return any(number != own and other_layer == layer and box[0] <= area[2] and area[0] <= box[2]
                       and box[1] <= area[3] and area[1] <= box[3]
                       for number, shapes in enumerate(boxes) for other_layer, *box in shapes)

        dead = None
        for number, element in enumerate(result):
            if element[0] == "segment" and element[1] in ("Metal4", "Metal5"):
                ends = [(element[1], point + point) for point in (element[2], element[3])]
            elif element[0] == "via" and via_cut(element[3], vias) == "Via4":
                ends = [(layer, element[2] + element[2]) for layer in ("Metal4", "Metal5")]
            elif element[0] == "rect" and element[1] in ("Metal4", "Metal5"):
                layer, *box = boxes[number][0]
                ends = [(layer, tuple(box))]
            else:
                continue
            if not all(meets(layer, area, number) for layer, area in ends):
                dead = number
                break
        if dead is None:
            return removed
        del result[dead]
        removed += 1


def trim_stubs(result, dropped, vias):
    """Metal4 wire cut back from the points where its via down was removed,
    to the nearest via or wire of the net on its centre line. The checker
    joins wires at those points only, and takes the rest for a dead end."""
    waiting = set(dropped)
    while waiting:
        point = waiting.pop()
        for position, element in enumerate(result):
            if element[0] != "segment" or element[1] != "Metal4" or point not in (element[2], element[3]):
                continue
            far = element[3] if point == element[2] else element[2]
            axis = 1 if point[0] == far[0] else 0
            low, high = sorted((point[axis], far[axis]))
            stub = segment_box(point, far, element[5])
            reached = []
            touching = False
            for number, other in enumerate(result):
                if number == position or other[0] == "rect":
                    continue
                boxes = [box for layer, *box in element_boxes(other, vias) if layer == "Metal4"]
                touching = touching or any(box[0] <= stub[2] and stub[0] <= box[2] and box[1] <= stub[3]
                                           and stub[1] <= box[3] for box in boxes)
                if not boxes:
                    continue
                if other[0] == "via":
                    if other[2][1 - axis] == point[1 - axis] and low <= other[2][axis] <= high:
                        reached.append(other[2][axis])
                    continue
                start, end = other[2], other[3]
                if start[1 - axis] == end[1 - axis] == point[1 - axis]:
                    span = sorted((start[axis], end[axis]))
                    if span[1] >= low and span[0] <= high:
                        reached.append(min(max(point[axis], span[0], low), span[1], high))
                elif start[axis] == end[axis] and low <= start[axis] <= high and \
                        min(start[1 - axis], end[1 - axis]) <= point[1 - axis] <= max(start[1 - axis], end[1 - axis]):
                    reached.append(start[axis])
            if point[axis] in reached:
                continue
            if not reached:
                if touching:
                    continue
                del result[position]
                waiting.add(far)
            else:
                nearest = min(reached, key=lambda value: abs(value - point[axis]))
                if nearest == far[axis]:
                    del result[position]
                    waiting.add(far)
                else:
                    cut = list(point)
                    cut[axis] = nearest
                    result[position] = element[:2] + (tuple(cut), far) + element[4:]
            waiting.add(point)
            break


def layer_area(elements, vias, layer, point, reach=1000):
    """Area of the union of a layer's shapes near a point."""
    boxes = []
    for element in elements:
        for box_layer, *box in element_boxes(element, vias):
            if box_layer == layer and box[0] < point[0] + reach and box[2] > point[0] - reach \
               and box[1] < point[1] + reach and box[3] > point[1] - reach:
                boxes.append(box)
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def metal_tie(elements, vias):
    """Layer and point where touching metal of the net joins two parts of its
    wire that the wire on that layer does not join, or None. The router's
    wiring check faults such a tie as a ring, or as a joint by metal alone."""
    for layer in CHECKED:
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        # Parts of the wire on the layer, by centre lines and via points
        points = {point for element in elements if element[0] == "segment" and element[1] == layer
                  for point in (element[2], element[3])}
        points |= {element[2] for element in elements if element[0] == "via"
                   and any(box[0] == layer for box in vias[element[3]])}
        for element in elements:
            if element[0] == "segment" and element[1] == layer:
                (x1, y1), (x2, y2) = element[2], element[3]
                for point in points:
                    if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2):
                        parent[find(point)] = find(element[2])

        # Pieces of touching metal, each of which must hold one part only
        shapes = [(("shape", number), tuple(box), element[2] if element[0] != "rect" else None)
                  for number, element in enumerate(elements)
                  for box_layer, *box in element_boxes(element, vias) if box_layer == layer]
        for position, (node, box, _) in enumerate(shapes):
            for other, other_box, _ in shapes[position + 1:]:
                if box[0] <= other_box[2] and other_box[0] <= box[2] and box[1] <= other_box[3] \
                   and other_box[1] <= box[3]:
                    parent[find(node)] = find(other)
        held = {}
        for node, _, point in shapes:
            if point is None:
                continue
            piece = find(node)
            if held.setdefault(piece, find(point)) != find(point):
                return layer, point
    return None


def notch_fill(first, second):
    """Box that closes a gap under the spacing between two boxes of one net."""
    if first[0] < second[2] and second[0] < first[2]:
        low, high = max(first[0], second[0]), min(first[2], second[2])
        gap = max(second[1] - first[3], first[1] - second[3])
        if 0 < gap < SPACING:
            return (low, min(first[3], second[3]), high, max(first[1], second[1]))
    if first[1] < second[3] and second[1] < first[3]:
        low, high = max(first[1], second[1]), min(first[3], second[3])
        gap = max(second[0] - first[2], first[0] - second[2])
        if 0 < gap < SPACING:
            return (min(first[2], second[2]), low, max(first[0], second[0]), high)
    return None


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"trunk: ERROR {error}", file=sys.stderr)
        sys.exit(1)
