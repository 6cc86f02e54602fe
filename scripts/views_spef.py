#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor."""
import argparse
import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    section = ""
    nets = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    words[2] = scale(words[2], args.factor)
                    line = " ".join(words) + "\n"
                    nets += 1
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = scale(words[-1], args.factor)
                line = " ".join(words) + "\n"
            target.write(line)
    if nets == 0:
        sys.exit(f"views_spef: no *D_NET in {args.source}")
    print(f"views: {args.target}: capacitance of {nets} nets times {args.factor}")


if __name__ == "__main__":
    main()
