#!/usr/bin/env python3
"""Held routing for a metal-only ECO: the scratch DEF in which only the changed nets can be routed, and the splice of their new wiring into the patched DEF."""

import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def read_nets(path):
    return [line.split()[0] for line in Path(path).read_text().splitlines() if line.strip()]


def sections(lines):
    """Line numbers of the NETS and SPECIALNETS headers and their END lines."""
    found = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["NETS"], ["SPECIALNETS"]) and len(words) == 3:
            found[words[0]] = [number, None]
        elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
            found[words[1]][1] = number
    if "NETS" not in found or found["NETS"][1] is None:
        raise Failure("the DEF has no NETS section")
    return found


def net_blocks(lines, first, last):
    """Each net of a section as (name, lines), in the file's order."""
    blocks = []
    current = None
    for line in lines[first + 1:last]:
        if re.match(r"^\s*- ", line):
            if current is not None:
                raise Failure(f"net {current[0]} does not end before the next one")
            current = (line.split()[1], [])
        if current is None:
            raise Failure(f"text outside a net: {line.strip()}")
        current[1].append(line)
        if line.rstrip().endswith(";"):
            blocks.append(current)
            current = None
    if current is not None:
        raise Failure(f"net {current[0]} has no end")
    return blocks


def split_block(tokens):
    """Connections, options and routing statements of one net's tokens."""
    position = 2
    connections = []
    while tokens[position] == "(":
        end = tokens.index(")", position)
        connections.append(" ".join(tokens[position:end + 1]))
        position = end + 1
    options = []
    routing = None
    while tokens[position] == "+":
        key = tokens[position + 1]
        end = position + 2
        while tokens[end] not in ("+", ";"):
            end += 1
        if key in ("ROUTED", "FIXED", "COVER"):
            # A net can hold wiring of several kinds, each in its own part
            routing = tokens[position + 2:end] if routing is None else routing + ["NEW"] + tokens[position + 2:end]
        else:
            options.append(tokens[position + 1:end])
        position = end
    if tokens[position] != ";":
        raise Failure(f"net {tokens[1]}: unexpected {tokens[position]}")
    return connections, options, routing


class Tech:
    def __init__(self, lef, lines):
        text = Path(lef).read_text()
        self.widths = {}
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                self.widths[name] = float(width.group(1))
        self.via_layers = {}
        for name, body in re.findall(r"^Via\s+(\S+).*?$(.*?)^\s*END\s+\1", text, re.S | re.M | re.I):
            self.via_layers[name] = re.findall(r"LAYER\s+(\S+)\s*;", body)
        for line in lines:
            match = re.match(r"^\s*- (\S+) (.*)", line)
            if match and "+ RECT" in match.group(2):
                self.via_layers[match.group(1)] = re.findall(r"\+ RECT (\S+)", match.group(2))
        step = re.search(r"^MANUFACTURINGGRID\s+([\d.]+)\s*;", text, re.M)
        self.rules = {}
        self.units = 1000
        rule = None
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            if words[:1] == ["NONDEFAULTRULES"]:
                rule = ""
            elif words[:2] == ["END", "NONDEFAULTRULES"]:
                break
            elif rule is not None and words[:1] == ["-"]:
                rule = words[1]
                self.rules[rule] = {}
            elif rule and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                self.rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
        self.grid = max(1, round(float(step.group(1)) * self.units)) if step else 1

    def width(self, layer, rule):
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.widths:
            raise Failure(f"no width for layer {layer}")
        return round(self.widths[layer] * self.units)

    def other_layer(self, via, layer):
        metals = [name for name in self.via_layers.get(via, []) if name in self.widths and not name.startswith("Via")]
        metals = [name for name in dict.fromkeys(metals) if name != layer]
        if len(metals) != 1:
            raise Failure(f"via {via} has no single layer other than {layer}")
        return metals[0]


def special_wiring(name, routing, rule, tech):
    """Regular wiring as special wires of the same shapes: each segment with
    its extensions drawn out, each via at its point, each patch as a path."""
    out = []
    grid = tech.grid
    statements = []
    current = []
    for token in routing:
        if token == "NEW":
            statements.append(current)
            current = []
        else:
            current.append(token)
    statements.append(current)
    for statement in statements:
        layer = statement[0]
        position = 1
        taper = False
        last = None
        joined = False
        while position < len(statement):
            token = statement[position]
            width = tech.width(layer, None if taper else rule)
            if token == "TAPER":
                taper = True
                position += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif token in ("(", "VIRTUAL"):
                start = position + (1 if token == "VIRTUAL" else 0)
                end = statement.index(")", start)
                values = statement[start + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) > 2 else None)
                if joined and token == "(":
                    out.append(segment(layer, width, last, point))
                last = point
                joined = token == "("
                position = end + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in statement[position + 2:position + 6])
                # Grown out to the manufacturing grid with an even number of
                # steps, so that the path's centre line is on the grid too
                x1, y1 = grid * ((last[0] + dx1) // grid), grid * ((last[1] + dy1) // grid)
                x2, y2 = -grid * (-(last[0] + dx2) // grid), -grid * (-(last[1] + dy2) // grid)
                x2 += (x2 - x1) % (2 * grid)
                y2 += (y2 - y1) % (2 * grid)
                if x2 - x1 >= y2 - y1:
                    out.append(f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
                else:
                    out.append(f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
                joined = False
                position += 7
            else:
                out.append(f"{layer} {width} ( {last[0]} {last[1]} ) {token}")
                if position + 1 < len(statement):
                    layer = tech.other_layer(token, layer)
                position += 1
    return out


def segment(layer, width, start, end):
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if y1 == y2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return f"{layer} {width} ( {x1 - e1} {y1} ) ( {x2 + e2} {y1} )"
    if x1 == x2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        return f"{layer} {width} ( {x1} {y1 - e1} ) ( {x1} {y2 + e2} )"
    raise Failure(f"segment ( {x1} {y1} ) ( {x2} {y2} ) on {layer} is not Manhattan")


def hold(args):
    lines = Path(args.def_file).read_text().splitlines()
    changed = set(read_nets(args.nets))
    found = sections(lines)
    tech = Tech(args.tech, lines)
    nets = net_blocks(lines, *found["NETS"])
    names = {name for name, _ in nets}
    missing = changed - names
    if missing:
        raise Failure(f"the DEF has no net {', '.join(sorted(missing))}")

    regular = []
    special = []
    for name, block in nets:
        tokens = " ".join(block).split()
        connections, options, routing = split_block(tokens)
        if name in changed:
            # Wiring taken up, routed again in the scratch session
            text = " ".join(["-", name] + connections + [" ".join(["+"] + option) for option in options])
            regular.append(f"    {text} ;")
            continue
        rule = next((option[1] for option in options if option[0] == "NONDEFAULTRULE"), None)
        use = [" ".join(["+"] + option) for option in options if option[0] == "USE"]
        entry = [f"    - {name} {' '.join(connections)} {' '.join(use)}".rstrip()]
        wires = special_wiring(name, routing, rule, tech) if routing else []
        for number, wire in enumerate(wires):
            entry.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {wire}")
        entry[-1] += " ;"
        special.extend(entry)

    existing = []
    if "SPECIALNETS" in found:
        first, last = found["SPECIALNETS"]
        existing = lines[first + 1:last]
        count = int(lines[first].split()[1])
        start, stop = first, last
    else:
        count = 0
        start = stop = found["NETS"][0]
    held = len(nets) - len(changed)
    text = (lines[:start]
            + [f"SPECIALNETS {count + held} ;"] + existing + special + ["END SPECIALNETS"]
            + lines[stop + 1 if "SPECIALNETS" in found else start:found["NETS"][0]]
            + [f"NETS {len(changed)} ;"] + regular + ["END NETS"]
            + lines[found["NETS"][1] + 1:])
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"splice: {held} nets held as special wiring, {len(changed)} left to route: {', '.join(sorted(changed))}")


def splice(args):
    lines = Path(args.def_file).read_text().splitlines()
    routed_lines = Path(args.routed).read_text().splitlines()
    changed = read_nets(args.nets)
    found = sections(lines)
    routed = dict(net_blocks(routed_lines, *sections(routed_lines)["NETS"]))
    replaced = 0
    text = lines[:found["NETS"][0] + 1]
    for name, block in net_blocks(lines, *found["NETS"]):
        if name in changed:
            if name not in routed:
                raise Failure(f"the routed scratch DEF has no net {name}")
            new = routed[name]
            before, _, _ = split_block(" ".join(block).split())
            after, _, routing = split_block(" ".join(new).split())
            if sorted(before) != sorted(after):
                raise Failure(f"net {name} has other pins in the scratch DEF")
            if not routing:
                raise Failure(f"net {name} was not routed in the scratch session")
            block = new
            replaced += 1
        text.extend(block)
    text.extend(lines[found["NETS"][1]:])
    if replaced != len(changed):
        raise Failure(f"{replaced} of {len(changed)} changed nets found in {args.def_file}")
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"splice: wiring of {replaced} nets taken from the scratch session: {', '.join(changed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold", help="scratch DEF with every other net as special wiring")
    held.add_argument("--def", dest="def_file", required=True)
    held.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    held.add_argument("--tech", required=True, help="technology LEF")
    held.add_argument("--out", required=True)
    joined = commands.add_parser("splice", help="changed nets' wiring from the scratch DEF into the patched DEF")
    joined.add_argument("--def", dest="def_file", required=True)
    joined.add_argument("--routed", required=True)
    joined.add_argument("--nets", required=True)
    joined.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        (hold if args.command == "hold" else splice)(args)
    except (Failure, OSError, ValueError, IndexError) as error:
        sys.exit(f"splice: {error or type(error).__name__}")


if __name__ == "__main__":
    main()
