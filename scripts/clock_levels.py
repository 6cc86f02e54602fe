#!/usr/bin/env python3
"""Clock tree cells by level, from the tables of scripts/clock_tree_report.tcl.

Level 1 is the cell at the port. A level's row counts its cells by master
and gives the largest fanout among them. The check fails where a cell drives
more loads than the kit's fanout limit, where a clock has no tree, or where a
sink is reached by no tree cell.
"""

import argparse
import collections
import csv
import sys
from pathlib import Path

FANOUT_LIMIT = 8


def fail(message):
    print(f"clock_levels: FAIL, {message}")
    sys.exit(1)


def read_table(path, columns):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing {path}")
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        fail(f"{path} has no row")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="folder with clock_cells.tsv and clock_sinks.tsv")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--table", type=Path, help="file that gets the table by level")
    args = parser.parse_args()

    cells = read_table(args.folder / "clock_cells.tsv", ("instance", "clock", "cell", "kind", "level", "net", "fanout"))
    sinks = read_table(args.folder / "clock_sinks.tsv", ("instance", "clock", "level", "parent"))
    tree = [row for row in cells if row["clock"] == args.clock]
    if not tree:
        fail(f"{args.clock} has no tree cell")

    by_level = collections.defaultdict(collections.Counter)
    fanout = collections.defaultdict(int)
    over = []
    for row in tree:
        level = int(row["level"])
        by_level[level][row["cell"]] += 1
        fanout[level] = max(fanout[level], int(row["fanout"]))
        if int(row["fanout"]) > FANOUT_LIMIT:
            over.append(f"{row['instance']} ({row['cell']}) drives {row['fanout']}")
    names = {row["instance"] for row in tree}
    clock_sinks = [row for row in sinks if row["clock"] == args.clock]
    orphans = [row["instance"] for row in clock_sinks if row["parent"] not in names]
    sink_levels = collections.Counter(int(row["level"]) for row in clock_sinks)

    lines = ["level\tcells\tlargest_fanout\tsinks\tmasters"]
    for level in sorted(set(by_level) | set(sink_levels)):
        masters = ", ".join(f"{count} {master}" for master, count in sorted(by_level[level].items()))
        lines.append(f"{level}\t{sum(by_level[level].values())}\t{fanout.get(level, 0)}\t{sink_levels[level]}\t{masters}")
    totals = collections.Counter()
    for counter in by_level.values():
        totals.update(counter)
    lines.append("all\t" + str(sum(totals.values())) + "\t" + str(max(fanout.values())) + "\t" + str(len(clock_sinks))
                 + "\t" + ", ".join(f"{count} {master}" for master, count in sorted(totals.items())))
    for line in lines:
        print(f"clock_levels: {args.clock} " + line.replace("\t", "  "))
    if args.table:
        args.table.write_text("\n".join(lines) + "\n")

    if over:
        fail(f"{len(over)} tree cells over a fanout of {FANOUT_LIMIT}, first {over[0]}")
    if orphans:
        fail(f"{len(orphans)} sinks of {args.clock} hang on no tree cell, first {orphans[0]}")
    print(f"clock_levels: PASS, {args.clock} has {len(tree)} tree cells over {max(by_level)} levels "
          f"and {len(clock_sinks)} sinks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
