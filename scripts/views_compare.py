#!/usr/bin/env python3
"""Compare the slack of the hand-off views with the sign-off command's reports."""
import argparse
import collections
import os
import re
import sys


def signoff_slacks(folder):
    if not os.path.isdir(folder):
        sys.exit(f"views_compare: no sign-off timing folder {folder}")
    slacks = {}
    for mode in sorted(os.listdir(folder)):
        for corner in sorted(os.listdir(os.path.join(folder, mode))):
            for check in ("setup", "hold"):
                path = os.path.join(folder, mode, corner, check + ".rpt")
                if not os.path.isfile(path):
                    sys.exit(f"views_compare: missing {path}")
                group = None
                with open(path) as report:
                    for line in report:
                        found = re.match(r"Path Group: (.+?)\s*$", line)
                        if found:
                            group = found.group(1).replace(" ", "_")
                        found = re.match(r"\s+(-?\d+\.\d+)\s+slack \(", line)
                        if found and group and (mode, corner, check, group) not in slacks:
                            slacks[(mode, corner, check, group)] = float(found.group(1))
    return slacks


def view_slacks(path):
    if not os.path.isfile(path):
        sys.exit(f"views_compare: missing {path}")
    slacks = collections.defaultdict(dict)
    with open(path) as check:
        for line in check:
            words = line.split()
            if len(words) == 7 and words[0] == "views_check:":
                timer, mode, corner, check_name, group, slack = words[1:]
                slacks[(mode, corner, check_name, group)][timer] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", help="check_GRADE.txt of the views")
    parser.add_argument("timing", help="timing folder of the same grade's sign-off output")
    parser.add_argument("--run", required=True, help="name of the run, for the table")
    parser.add_argument("--tolerance_ps", type=float, default=2.0)
    parser.add_argument("--table", help="file for the table, instead of the standard output")
    args = parser.parse_args()

    signoff = signoff_slacks(args.timing)
    views = view_slacks(args.check)
    if not views:
        sys.exit(f"views_compare: no views_check lines in {args.check}")
    keys = sorted(set(signoff) | set(views), key=lambda key: (key[0], ["slow", "typ", "fast"].index(key[1].split("_")[0]), key[2], key[3]))

    lines = [".. list-table:: Worst slack of each path group (ns), run " + args.run, "   :header-rows: 1", ""]
    for cell in ("Mode", "Corner", "Check", "Group", "Sign-off", "Views, OpenROAD's timer", "Views, router's timer"):
        lines.append(("   * - " if cell == "Mode" else "     - ") + cell)
    beyond = []
    for key in keys:
        reference = signoff.get(key)
        timed = views.get(key, {})
        cells = list(key[:2]) + [key[2], "path delay" if key[3] == "path_delay" else key[3]]
        cells.append("missing" if reference is None else f"{reference:.4f}")
        for timer in ("openroad", "router"):
            if timer not in timed:
                cells.append("missing")
                beyond.append((key, timer, "missing from the views"))
                continue
            text = f"{timed[timer]:.4f}"
            if reference is not None:
                difference = (timed[timer] - reference) * 1000
                text += f" ({difference:+.1f} ps)"
                if timer == "openroad" and abs(difference) > args.tolerance_ps:
                    beyond.append((key, timer, f"{difference:+.1f} ps from sign-off, over {args.tolerance_ps} ps"))
            cells.append(text)
        if reference is None:
            beyond.append((key, "sign-off", "missing from the sign-off reports"))
        for index, cell in enumerate(cells):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    lines.append("")
    if args.table:
        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        with open(args.table, "w") as table:
            table.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    if beyond:
        for key, timer, reason in beyond:
            print(f"views_compare: {' '.join(key)} {timer}: {reason}", file=sys.stderr)
        sys.exit(1)
    print(f"views_compare: {len(keys)} groups, OpenROAD's timer within {args.tolerance_ps} ps of sign-off in every one")


if __name__ == "__main__":
    main()
