#!/usr/bin/env python3
"""Metal-only check of an ECO: the start and end DEF hold the same cells in the same places, and only the listed nets have new pins or new wiring."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from splice import Failure, net_blocks, read_nets, sections, split_block  # noqa: E402


def components(lines):
    cells = {}
    inside = False
    statement = []
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if not inside:
            continue
        statement.extend(words)
        if statement and statement[-1] == ";":
            name, master = statement[1], statement[2]
            place = []
            for key in ("PLACED", "FIXED", "COVER"):
                if key in statement:
                    index = statement.index(key)
                    place = statement[index + 2:index + 4] + [statement[index + 5]]
            cells[name] = (master, tuple(place))
            statement = []
    return cells


def nets(lines):
    found = sections(lines)
    result = {}
    for section in ("SPECIALNETS", "NETS"):
        if section not in found:
            continue
        for name, block in net_blocks(lines, *found[section]):
            if section == "SPECIALNETS":
                result[name] = (set(), " ".join(block))
                continue
            tokens = " ".join(block).split()
            connections, _, _ = split_block(tokens)
            wiring = [index for index in range(len(tokens) - 1)
                      if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER")]
            result[name] = (set(connections), " ".join(tokens[wiring[0]:]) if wiring else "")
    return result


def section_text(lines, key):
    text = []
    inside = False
    for line in lines:
        if line.split()[:1] == [key]:
            inside = True
        if inside:
            text.append(line)
        if line.split()[:2] == ["END", key]:
            break
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--end", required=True)
    parser.add_argument("--nets", required=True, help="file of the nets that may change, one a line")
    args = parser.parse_args()
    try:
        start = Path(args.start).read_text().splitlines()
        end = Path(args.end).read_text().splitlines()
        allowed = set(read_nets(args.nets))
        start_cells, end_cells = components(start), components(end)
        start_nets, end_nets = nets(start), nets(end)
    except (Failure, OSError, ValueError, IndexError) as error:
        sys.exit(f"compare: {error or type(error).__name__}")

    added = sorted(set(end_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(end_cells))
    common = set(start_cells) & set(end_cells)
    resized = sorted(name for name in common if start_cells[name][0] != end_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != end_cells[name][1])
    new_nets = sorted(set(end_nets) ^ set(start_nets))
    repinned = sorted(name for name in set(start_nets) & set(end_nets) if start_nets[name][0] != end_nets[name][0])
    rerouted = sorted(name for name in set(start_nets) & set(end_nets) if start_nets[name][1] != end_nets[name][1])
    pins_changed = section_text(start, "PINS") != section_text(end, "PINS")

    print(f"compare: {len(start_cells)} cells in the start, {len(end_cells)} in the end")
    print(f"compare: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"compare: nets added or removed {len(new_nets)}, with other pins {len(repinned)}, "
          f"rerouted {len(rerouted)}, ports {'changed' if pins_changed else 'unchanged'}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("net added or removed", new_nets)):
        for name in names[:20]:
            print(f"compare: {label} {name}")
    for name in repinned:
        gone = sorted(start_nets[name][0] - end_nets[name][0])
        new = sorted(end_nets[name][0] - start_nets[name][0])
        print(f"compare: {name} loses {' '.join(gone) or 'no pin'}, takes {' '.join(new) or 'no pin'}")
    for name in rerouted:
        print(f"compare: rerouted {name}{'' if name in allowed else ', not a changed net'}")
    # A changed net may be new (a spare's open output that now drives a pin);
    # no net may go
    faults = (len(added) + len(removed) + len(resized) + len(moved) + int(pins_changed)
              + len(set(new_nets) - (allowed - set(start_nets)))
              + len(set(repinned) - allowed) + len(set(rerouted) - allowed))
    if faults:
        sys.exit(f"compare: FAIL, {faults} changes beyond the changed nets' pins and wiring")
    print("compare: PASS, metal only")


if __name__ == "__main__":
    main()
