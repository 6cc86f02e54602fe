#!/usr/bin/env python3
"""Hold and setup slack of the router's timer against the sign-off run, endpoint by endpoint."""
import argparse
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")


def signoff_slacks(timing):
    """Worst slack of each endpoint in each scene and check, from sign-off's sta.tsv files."""
    slacks = {}
    for mode in MODES:
        for corner, folder in CORNERS.items():
            table = Path(timing, mode, folder, "sta.tsv")
            if not table.is_file():
                sys.exit(f"timer_gap: missing {table}")
            scene = f"{mode}_{corner}"
            count = 0
            for line in table.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 6 or fields[1] not in ("min", "max"):
                    sys.exit(f"timer_gap: unread line in {table}: {line}")
                # Output and latch checks count with the registers' own
                key = (scene, "hold" if fields[1] == "min" else "setup", fields[5])
                value = float(fields[4])
                slacks[key] = min(value, slacks.get(key, value))
                count += 1
            if count == 0:
                sys.exit(f"timer_gap: no slack lines in {table}")
    return slacks


def worst(slacks, scene, check, count):
    items = [(value, key[2]) for key, value in slacks.items() if key[0] == scene and key[1] == check]
    return [endpoint for value, endpoint in sorted(items)[:count]]


def timer_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 5 or words[0] not in ("worst", "listed"):
            sys.exit(f"timer_gap: unread line in {path}: {line}")
        if words[0] == "listed":
            slacks[(words[1], words[2], words[3])] = None if words[4] == "none" else float(words[4])
    if not slacks:
        sys.exit(f"timer_gap: {path} holds no listed endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="sign-off's timing folder")
    parser.add_argument("--hold", type=int, default=50, help="worst hold endpoints of each scene")
    parser.add_argument("--setup", type=int, default=5, help="worst setup endpoints of each scene")
    parser.add_argument("--endpoints", help="write the endpoints for timer_gap.tcl to this file")
    parser.add_argument("--same", help="compare at the endpoints of this file, written by an earlier run")
    parser.add_argument("--timer", nargs="*", default=[], metavar="NAME=FILE",
                        help="outputs of timer_gap.tcl to compare with sign-off")
    parser.add_argument("--detail", action="store_true", help="print every endpoint")
    args = parser.parse_args()

    slacks = signoff_slacks(args.timing)
    chosen = []
    if args.same:
        for line in Path(args.same).read_text().splitlines():
            words = line.split()
            if len(words) != 3 or (words[0], words[1], words[2]) not in slacks:
                sys.exit(f"timer_gap: {args.same}: no sign-off slack for '{line}'")
            chosen.append(tuple(words))
        if not chosen:
            sys.exit(f"timer_gap: {args.same} lists no endpoint")
    for mode in ([] if args.same else MODES):
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            for check, count in (("hold", args.hold), ("setup", args.setup)):
                endpoints = worst(slacks, scene, check, count)
                if len(endpoints) < count:
                    sys.exit(f"timer_gap: sign-off has {len(endpoints)} {check} endpoints in {scene}, not {count}")
                chosen += [(scene, check, endpoint) for endpoint in endpoints]
    if args.endpoints:
        Path(args.endpoints).write_text("".join(f"{scene} {check} {endpoint}\n" for scene, check, endpoint in chosen))
        print(f"timer_gap: {len(chosen)} endpoints written to {args.endpoints}")

    timers = []
    for entry in args.timer:
        name, _, path = entry.partition("=")
        if not path:
            sys.exit(f"timer_gap: give a timer as NAME=FILE, not {entry}")
        timers.append((name, timer_slacks(path)))
    if not timers:
        return

    failed = 0
    print(f"{'scene':<11} {'check':<5} {'endpoints':>9} {'sign-off worst':>14}"
          + "".join(f" | {name + ' worst':>16} {'gap mean':>8} {'gap min':>8} {'gap max':>8}" for name, _ in timers))
    for mode in MODES:
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            for check in ("hold", "setup"):
                keys = [key for key in chosen if key[0] == scene and key[1] == check]
                row = f"{scene:<11} {check:<5} {len(keys):>9} {min(slacks[key] for key in keys):>14.4f}"
                for name, values in timers:
                    missing = [key for key in keys if values.get(key) is None]
                    if missing:
                        print(f"timer_gap: {name} has no slack at {len(missing)} endpoints, first {missing[0]}")
                        failed += 1
                        continue
                    # Gap is the router's slack less sign-off's, so a positive gap is optimism
                    gaps = [values[key] - slacks[key] for key in keys]
                    row += (f" | {min(values[key] for key in keys):>16.4f} {statistics.mean(gaps) * 1e3:>7.1f}p"
                            f" {min(gaps) * 1e3:>7.1f}p {max(gaps) * 1e3:>7.1f}p")
                print(row)
    if args.detail:
        for key in chosen:
            print(" ".join([*key, f"{slacks[key]:.4f}"] + [f"{name}={values.get(key)}" for name, values in timers]))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
