#!/usr/bin/env python3
"""Check that the block's GDS holds every SRAM of the netlist as the kit draws it."""
import argparse
import os
import re
import sys

import klayout.db as db


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def differing_layers(block, reference, name):
    # Shared subcells of the kit's SRAMs are merged into one cell of each name,
    # which may hold shapes twice, so geometry is compared and not shape counts.
    store = db.DeepShapeStore()
    block_layers = layers(block)
    reference_layers = layers(reference)
    differing = []
    for key in sorted(set(block_layers) | set(reference_layers)):
        regions = []
        for layout, found in ((block, block_layers), (reference, reference_layers)):
            if key in found:
                regions.append(db.Region(layout.cell(name).begin_shapes_rec(found[key]), store))
            else:
                regions.append(db.Region())
        if not (regions[0] ^ regions[1]).is_empty():
            differing.append(f"{key[0]}/{key[1]}")
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("netlist")
    parser.add_argument("kit_gds_dir")
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    block = db.Layout()
    block.read(args.gds)
    tops = [cell.name for cell in block.top_cells()]
    if tops != ["wcp"]:
        sys.exit(f"views: {args.gds} has top cells {tops}, not wcp alone")
    top = block.top_cell()

    failed = False
    for macro in args.macros:
        expected = len(re.findall(rf"^\s*{macro}\s", text, re.MULTILINE))
        cell = block.cell(macro)
        placed = 0
        if cell is not None:
            placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        reference = db.Layout()
        reference.read(os.path.join(args.kit_gds_dir, macro + ".gds"))
        differing = differing_layers(block, reference, macro) if cell is not None else ["all"]
        verdict = "as drawn in the kit"
        if expected == 0 or placed != expected or differing:
            failed = True
            verdict = "FAIL, layers differing from the kit: " + (", ".join(differing) or "none")
        print(f"views: gds {macro}: {placed} placed of {expected} in the netlist, {verdict}")
    if failed:
        sys.exit(f"views: {args.gds} does not hold the SRAMs as drawn")


if __name__ == "__main__":
    main()
