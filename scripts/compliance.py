#!/usr/bin/env python3
"""Manufacturability compliance of the routed wcp, from its DEF and its GDS."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/wcp/eco"
KIT = ROOT / "build/kit/ihp-sg13g2"

# Every fourth Metal5 track, index 4j+2 from the die origin, is the chip's
RESERVED_EVERY = 4
RESERVED_PHASE = 2
TRUNK_LAYERS = {"Metal4", "Metal5"}
CORNER = "slow_1p08V_125C"


class Failure(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if status != 0:
        raise Failure(f"{command[0]} exited with {status}, see {log}")


def metal5_rules(tech_lef):
    """Pitch, minimum width and spacing table of Metal5 from the technology LEF."""
    text = Path(tech_lef).read_text()
    match = re.search(r"^LAYER Metal5\s*$(.*?)^END Metal5", text, re.S | re.M)
    if not match:
        raise Failure(f"no Metal5 in {tech_lef}")
    body = match.group(1)
    pitch = float(re.search(r"\bPITCH\s+([\d.]+)", body).group(1))
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
    if not table:
        raise Failure(f"no Metal5 spacing table in {tech_lef}")
    lengths = [float(value) for value in table.group(1).split()]
    rows = []
    for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
        values = [float(value) for value in row.split()]
        rows.append((values[0], values[1:]))
    return pitch, width, lengths, rows


def required_spacing(rules, width, run_length):
    _, _, lengths, rows = rules
    spacings = rows[0][1]
    for row_width, row_spacings in rows:
        if width > row_width:
            spacings = row_spacings
    column = 0
    for index, length in enumerate(lengths):
        if run_length > length:
            column = index
    return spacings[column]


def read_shapes(path):
    shapes = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise Failure(f"{path}:{number}: unreadable line")
            shapes.append((fields[0], fields[1], fields[2], *map(int, fields[3:])))
    return shapes


def track_check(shapes, rules, die_y, source, report, figures):
    """Metal5 shapes on a reserved track, or closer to one than the spacing rule allows."""
    pitch, wire_width, _, _ = rules
    pitch_nm = round(pitch * 1000)
    half_nm = round(wire_width * 500)
    first = RESERVED_PHASE * pitch_nm
    step = RESERVED_EVERY * pitch_nm
    on_track = []
    too_close = []
    nearest = None
    metal5 = 0
    for kind, owner, layer, x1, y1, x2, y2 in shapes:
        if layer != "Metal5":
            continue
        metal5 += 1
        width = min(x2 - x1, y2 - y1) / 1000.0
        spacing = round(required_spacing(rules, max(width, wire_width), (x2 - x1) / 1000.0) * 1000)
        low = max(0, (y1 - half_nm - spacing - first) // step)
        high = (y2 + half_nm + spacing - first) // step + 1
        for index in range(low, high + 1):
            track = first + index * step
            if track <= die_y[0] or track >= die_y[1]:
                continue
            gap = max(y1 - (track + half_nm), (track - half_nm) - y2)
            if gap < 0:
                on_track.append((kind, owner, x1, y1, x2, y2, track))
            elif gap < spacing:
                too_close.append((kind, owner, x1, y1, x2, y2, track, gap, spacing))
            if nearest is None or gap < nearest:
                nearest = gap
    figures[f"compliance_{source}_metal5_shapes"] = metal5
    figures[f"compliance_{source}_metal5_on_reserved"] = len(on_track)
    figures[f"compliance_{source}_metal5_within_spacing_of_reserved"] = len(too_close)
    if nearest is not None:
        figures[f"compliance_{source}_metal5_reserved_clearance_um"] = f"{nearest / 1000:.3f}"
    for kind, owner, x1, y1, x2, y2, track in on_track[:20]:
        report.append(f"  MISS {source}: {kind} {owner} Metal5 ({x1 / 1000:.3f} {y1 / 1000:.3f}) "
                      f"({x2 / 1000:.3f} {y2 / 1000:.3f}) on the reserved track at y {track / 1000:.3f}")
    for kind, owner, x1, y1, x2, y2, track, gap, spacing in too_close[:20]:
        report.append(f"  MISS {source}: {kind} {owner} Metal5 ({x1 / 1000:.3f} {y1 / 1000:.3f}) "
                      f"({x2 / 1000:.3f} {y2 / 1000:.3f}) {gap / 1000:.3f} um from the reserved track at "
                      f"y {track / 1000:.3f}, under the {spacing / 1000:.3f} um spacing")
    return len(on_track) + len(too_close)


def read_facts(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "END":
        raise Failure(f"{path} is incomplete")
    facts = {}
    for line in lines[:-1]:
        key, _, value = line.partition(" ")
        facts.setdefault(key, []).append(value)
    return facts


def check_database(args, out, rules, report, figures):
    sram_lefs = [str(KIT / f"lef/{macro}.lef") for macro in args.macros]
    sram_libs = [str(KIT / f"lib/{macro}_{CORNER}.lib") for macro in args.macros]
    lefs = [str(KIT / "lef/sg13g2_tech.lef"), str(KIT / "lef/sg13g2_stdcell.lef")] + sram_lefs
    libs = [str(KIT / f"lib/sg13g2_stdcell_{CORNER}.lib")] + sram_libs
    for path in [args.def_file] + lefs + libs:
        if not Path(path).is_file():
            raise Failure(f"missing {path}")
    env = dict(os.environ, COMPLIANCE_DEF=str(Path(args.def_file).resolve()), COMPLIANCE_LEFS=" ".join(lefs),
               COMPLIANCE_LIBS=" ".join(libs), COMPLIANCE_OUT=str(out))
    for stale in ("facts.txt", "shapes.tsv"):
        (out / stale).unlink(missing_ok=True)
    run(["openroad", "-no_init", "-exit", "-threads", "4", str(ROOT / "scripts/compliance_db.tcl")],
        out / "database.log", 1800, env)
    facts = read_facts(out / "facts.txt")
    shapes = read_shapes(out / "shapes.tsv")
    die = [int(value) for value in facts["DIE"][0].split()]
    misses = 0

    report.append(f"Layout database {args.def_file}")
    report.append("Reserved Metal5 tracks and TopMetal2 (routing, power grid, pins, fill, cell and macro views)")
    misses += track_check(shapes, rules, (die[1], die[3]), "def", report, figures)
    topmetal2 = [shape for shape in shapes if shape[2] == "TopMetal2"]
    figures["compliance_def_topmetal2_shapes"] = len(topmetal2)
    for kind, owner, layer, x1, y1, x2, y2 in topmetal2[:20]:
        report.append(f"  MISS def: {kind} {owner} on TopMetal2 at ({x1 / 1000:.3f} {y1 / 1000:.3f})")
    misses += len(topmetal2)
    masters = facts.get("MASTER_ON_CHECKED_LAYERS", [])
    report.append(f"  cell or macro views drawing on Metal5 or TopMetal2: {', '.join(masters) or 'none'}")
    report.append(f"  routing obstructions on those layers (not drawn, not judged): "
                  f"{facts['OBSTRUCTIONS_CHECKED_LAYERS'][0]}")

    report.append("Core clock trunk (clk_core port to the last buffer level)")
    report.append("  A pin stack (Via1, Via2 and Via3 straight above a cell's Metal1 pin, their enclosures and "
                  "minimum-area patches on Metal2 and Metal3 at the stack) is the pin's connection. Every other "
                  "shape of a trunk net below Metal4 is trunk wire.")
    trunk = int(facts["TRUNK_NETS"][0])
    figures["compliance_trunk_nets"] = trunk
    figures["compliance_leaf_nets"] = int(facts["LEAF_NETS"][0])
    ports = facts.get("TRUNK_PORT_LAYER", [])
    if not ports:
        raise Failure("the clk_core port has no pin shape")
    for entry in ports:
        layer, *box = entry.split()
        x1, y1, x2, y2 = (int(value) / 1000 for value in box)
        verdict = "" if layer in TRUNK_LAYERS else "MISS "
        report.append(f"  {verdict}port clk_core on {layer} at ({x1:.3f} {y1:.3f}) ({x2:.3f} {y2:.3f})")
        if verdict:
            misses += 1
    figures["compliance_trunk_port_layer"] = ports[0].split()[0]

    by_net = {}
    by_layer = {}
    for entry in facts.get("TRUNK_WIRE", []):
        net, layer, length = entry.rsplit(" ", 2)
        by_net.setdefault(net, {})[layer] = int(length)
        by_layer[layer] = by_layer.get(layer, 0) + int(length)
    first = by_net.get("clk_core")
    if first is None:
        raise Failure("the clk_core port net has no wire")
    report.append("  first wire, net clk_core: " + ", ".join(
        f"{layer} {length / 1000:.2f} um" for layer, length in sorted(first.items())))

    pieces = []
    for entry in facts.get("TRUNK_PIECE", []):
        net, layer, length, x1, y1, x2, y2, pin = entry.split()
        pieces.append((int(length), net, layer, pin, int(x1), int(y1), int(x2), int(y2)))
    off_layer = {}
    for length, net, layer, *_ in pieces:
        off_layer[layer] = off_layer.get(layer, 0) + length
    stacks = int(facts["TRUNK_STACKS"][0])
    partial = facts.get("TRUNK_PARTIAL_STACK", [])
    figures["compliance_trunk_pin_stacks"] = stacks
    figures["compliance_trunk_partial_stacks"] = len(partial)
    for layer in ("Metal1", "Metal2", "Metal3"):
        figures[f"compliance_trunk_wire_{layer}_um"] = f"{off_layer.get(layer, 0) / 1000:.3f}"
    vias = sum(1 for piece in pieces if piece[2].startswith("Via"))
    figures["compliance_trunk_vias_off_stack"] = vias
    total = sum(length for length, _, layer, *_ in pieces if layer.startswith("Metal"))
    figures["compliance_trunk_wire_off_layers_um"] = f"{total / 1000:.3f}"
    nets_off = sorted({piece[1] for piece in pieces})
    figures["compliance_trunk_nets_off_layers"] = len(nets_off)
    report.append(f"  {trunk} trunk nets, {stacks} pin stacks, {len(partial)} pin stacks stopping below Metal4, "
                  f"{vias} vias below Metal4 off the stacks")
    report.append("  trunk wire below Metal4: " + ", ".join(
        f"{layer} {off_layer.get(layer, 0) / 1000:.3f} um" for layer in ("Metal1", "Metal2", "Metal3")))
    for length, net, layer, pin, x1, y1, x2, y2 in sorted(pieces, key=lambda piece: -piece[0])[:10]:
        report.append(f"  MISS trunk piece {net} {layer} {length / 1000:.3f} um at ({x1 / 1000:.3f} {y1 / 1000:.3f}) "
                      f"({x2 / 1000:.3f} {y2 / 1000:.3f}) near {pin}")
    if len(pieces) > 10:
        report.append(f"  ... {len(pieces) - 10} more pieces")
    misses += len(pieces)
    unrouted = facts.get("TRUNK_UNROUTED", [])
    figures["compliance_trunk_unrouted_nets"] = len(unrouted)
    if unrouted:
        report.append(f"  MISS {len(unrouted)} trunk nets carry no routing, first {unrouted[0]}")
        misses += len(unrouted)
    if stacks == 0:
        report.append("  MISS no pin stack found, so the trunk's pins were not read")
        misses += 1
    report.append("  Wire of every trunk net by layer (um):")
    for net in sorted(by_net):
        report.append(f"    {net}: " + ", ".join(
            f"{layer} {length / 1000:.2f}" for layer, length in sorted(by_net[net].items())))
    for layer, length in sorted(by_layer.items()):
        figures[f"compliance_trunk_total_{layer}_um"] = f"{length / 1000:.2f}"

    report.append("Padding of masters with five or more signal pins")
    figures["compliance_padded_instances"] = int(facts["PADDED_INSTANCES"][0])
    figures["compliance_padding_row_ends"] = int(facts["PADDING_ROW_EDGES"][0])
    padding = facts.get("PADDING_MISS", [])
    figures["compliance_padding_misses"] = len(padding)
    report.append(f"  masters: {' '.join(sorted(facts.get('DENSE_MASTER', [])))}")
    for entry in padding[:20]:
        report.append(f"  MISS padding: {entry}")
    misses += len(padding)
    if int(facts["PADDED_INSTANCES"][0]) == 0:
        report.append("  MISS no pin-dense instance found, so the padding check saw nothing")
        misses += 1
    return misses


def check_gds(args, out, rules, die_y, report, figures):
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise Failure("PYTHON_EXE is not set, so KLayout's Python can't read the GDS")
    for path in (args.gds, args.layers):
        if not Path(path).is_file():
            raise Failure(f"missing {path}")
    for stale in ("gds_facts.txt", "gds_shapes.tsv"):
        (out / stale).unlink(missing_ok=True)
    run([python, str(ROOT / "scripts/compliance_gds.py"), str(args.gds), str(args.layers), str(out)],
        out / "gds.log", 1800)
    facts = read_facts(out / "gds_facts.txt")
    shapes = read_shapes(out / "gds_shapes.tsv")
    misses = 0

    report.append(f"GDS {args.gds} (top cell {facts['TOP'][0]}, flattened)")
    misses += track_check(shapes, rules, die_y, "gds", report, figures)
    topmetal2 = facts.get("TM2_SHAPE", [])
    figures["compliance_gds_topmetal2_shapes"] = len(topmetal2)
    for entry in topmetal2[:20]:
        report.append(f"  MISS gds: TopMetal2 {entry}")
    misses += len(topmetal2)
    cells = facts.get("CELL_ON_CHECKED_LAYERS", [])
    srams = [entry for entry in cells if entry.split()[0] in args.macros]
    report.append(f"  kit SRAM cells drawing on Metal5 or TopMetal2: {'; '.join(srams) or 'none'}")
    figures["compliance_gds_sram_cells_on_metal5"] = len(srams)

    report.append("TM2.bR on TopMetal2 (5 um between lines side by side over 50 um, one wider than 5 um)")
    figures["compliance_tm2_polygons"] = int(facts["TM2_POLYGONS"][0])
    figures["compliance_tm2_wide_polygons"] = int(facts["TM2_WIDE_POLYGONS"][0])
    figures["compliance_tm2_br_violations"] = int(facts["TM2_BR_PAIRS"][0])
    for entry in facts.get("TM2_BR", [])[:20]:
        distance, x, y = entry.split()
        report.append(f"  MISS TM2.bR: lines {distance} um apart at ({x} {y})")
    if int(facts["TM2_POLYGONS"][0]) == 0:
        report.append("  nothing is drawn on TopMetal2, so the rule has no pair to measure")
    misses += int(facts["TM2_BR_PAIRS"][0])
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.environ.get("WCP_FINAL_DEF", RESULTS / "6_final.def"),
                        help="the routed DEF, or an .odb that openroad can read")
    parser.add_argument("--gds", default=os.environ.get("WCP_FINAL_GDS", RESULTS / "6_final.gds"))
    parser.add_argument("--layers", default=Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                        / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser.add_argument("--out", default=ROOT / "build/compliance")
    args = parser.parse_args()
    args.macros = json.loads((ROOT / "design.json").read_text())["macros"]
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = []
    figures = {}
    misses = 0
    errors = []
    try:
        rules = metal5_rules(KIT / "lef/sg13g2_tech.lef")
        report.append(f"Reserved tracks: Metal5 index {RESERVED_EVERY}j+{RESERVED_PHASE} at a {rules[0]} um pitch "
                      f"from the die origin, wire width {rules[1]} um, clearance from the Metal5 spacing table")
        report.append("The clearance figures give the least gap between a Metal5 shape and a reserved track's wire, "
                      "negative where they overlap")
        misses += check_database(args, out, rules, report, figures)
        die = [int(value) for value in read_facts(out / "facts.txt")["DIE"][0].split()]
        misses += check_gds(args, out, rules, (die[1], die[3]), report, figures)
    except (Failure, OSError, KeyError, ValueError, AttributeError) as error:
        errors.append(str(error) or type(error).__name__)

    figures["compliance_misses"] = misses
    verdict = "FAIL" if misses or errors else "PASS"
    report += [f"ERROR {error}" for error in errors]
    report += [f"FIGURE {name} {value}" for name, value in figures.items()]
    report.append(f"compliance: {verdict}, {misses} misses" + (", incomplete" if errors else ""))
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"report: {out / 'report.txt'}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
