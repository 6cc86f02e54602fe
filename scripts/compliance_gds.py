"""GDS facts for the compliance report, run with KLayout's Python.

Usage: compliance_gds.py GDS LAYER_PROPERTIES OUT_FOLDER
"""

import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Purposes that put metal on the wafer
METAL_PURPOSES = {"drawing", "pin", "filler"}
TM2_SPACING_UM = 5.0
TM2_WIDE_UM = 5.0
TM2_RUN_UM = 50.0


def layer_numbers(properties, name):
    """Every layer/datatype that the kit's layer properties give the layer, by purpose."""
    numbers = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        label = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if label.startswith(name + ".") and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            numbers[label.split(".", 1)[1]] = (int(layer), int(datatype))
    if "drawing" not in numbers:
        sys.exit(f"compliance_gds: no {name}.drawing in {properties}")
    return numbers


def rectangles(polygon):
    if polygon.is_box():
        return [polygon.bbox()]
    return [piece.bbox() for piece in polygon.decompose_trapezoids()]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, properties, out = sys.argv[1:]
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compliance_gds: {gds} has {len(tops)} top cells")
    top = tops[0]
    nm = layout.dbu * 1000.0

    metal5 = layer_numbers(properties, "Metal5")
    topmetal2 = layer_numbers(properties, "TopMetal2")
    facts = open(out / "gds_facts.txt", "w")
    facts.write(f"TOP {top.name}\n")

    # Metal5 rectangles, flat, with the cell that draws each one
    shapes = open(out / "gds_shapes.tsv", "w")
    for purpose, (layer, datatype) in sorted(metal5.items()):
        if purpose not in METAL_PURPOSES:
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                owner = iterator.cell().name
                polygon = shape.polygon.transformed(iterator.trans())
                for box in rectangles(polygon):
                    shapes.write(f"{purpose}\t{owner}\tMetal5\t{round(box.left * nm)}\t{round(box.bottom * nm)}"
                                 f"\t{round(box.right * nm)}\t{round(box.top * nm)}\n")
            iterator.next()
    shapes.close()

    # Anything on TopMetal2, texts included
    tm2 = db.Region()
    for purpose, (layer, datatype) in sorted(topmetal2.items()):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            box = shape.bbox().transformed(iterator.trans())
            facts.write(f"TM2_SHAPE {purpose} {iterator.cell().name} {box.left * layout.dbu:.3f} "
                        f"{box.bottom * layout.dbu:.3f} {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}\n")
            if purpose in METAL_PURPOSES and (shape.is_box() or shape.is_polygon() or shape.is_path()):
                tm2.insert(shape.polygon.transformed(iterator.trans()))
            iterator.next()

    # TM2.bR: 5 um between lines where one is wider than 5 um and they run
    # side by side for over 50 um
    tm2.merge()
    half_wide = round(TM2_WIDE_UM / 2 / layout.dbu)
    wide = tm2.sized(-half_wide).sized(half_wide) & tm2
    pairs = tm2.space_check(round(TM2_SPACING_UM / layout.dbu), False, db.Region.Projection, None,
                            round(TM2_RUN_UM / layout.dbu), None)
    wide_edges = wide.edges()
    violations = 0
    for pair in pairs.each():
        if wide_edges.interacting(db.Edges(pair.first)).count() or wide_edges.interacting(db.Edges(pair.second)).count():
            violations += 1
            facts.write(f"TM2_BR {pair.distance() * layout.dbu:.3f} {pair.bbox().left * layout.dbu:.3f} "
                        f"{pair.bbox().bottom * layout.dbu:.3f}\n")
    facts.write(f"TM2_POLYGONS {tm2.count()}\n")
    facts.write(f"TM2_WIDE_POLYGONS {wide.count()}\n")
    facts.write(f"TM2_BR_PAIRS {violations}\n")

    # Library cells that draw on Metal5 or TopMetal2 themselves
    checked = [(f"Metal5.{p}", n) for p, n in metal5.items() if p in METAL_PURPOSES]
    checked += [(f"TopMetal2.{p}", n) for p, n in topmetal2.items()]
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        for label, (layer, datatype) in checked:
            index = layout.find_layer(layer, datatype)
            if index is not None and not cell.shapes(index).is_empty():
                facts.write(f"CELL_ON_CHECKED_LAYERS {cell.name} {label} {cell.shapes(index).size()}\n")
    facts.write("END\n")
    facts.close()


if __name__ == "__main__":
    main()
