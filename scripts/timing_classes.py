#!/usr/bin/env python3
"""Endpoints of wcp by class from timing_classes.tcl's .starts files.

Usage: timing_classes.py PREFIX [PREFIX ...]   (PREFIX.starts, one per corner)

Prints, for each corner, check and class: endpoints that fail, their worst
slack and total negative slack, and endpoints within 0.3 ns of failing.
A line that can't be parsed, or an endpoint that no rule names, stops it.
"""
import re
import sys
from collections import defaultdict

PORT_GROUPS = ("bf_", "rec_", "axi_", "fbus_", "scan_", "rst_")

# Classes by the endpoint (and for SRAM reads the start point), first match wins
RULES = [
    ("tile SRAM read", lambda s, e: "u_tile" in s and "u_macro/" in s and "DOUT" in s),
    ("decimator SRAM read", lambda s, e: "u_dec." in s and "u_macro/" in s and "DOUT" in s),
    ("gain SRAM read", lambda s, e: "u_tvg." in s and "u_macro/" in s and "DOUT" in s),
    ("SRAM address and write", lambda s, e: "u_macro/" in e),
    ("CORDIC", lambda s, e: ".u_cordic." in e),
    ("decimator", lambda s, e: ".u_dec." in e),
    ("log", lambda s, e: ".u_log." in e),
    ("gain", lambda s, e: ".u_gain." in e or e.startswith("u_tvg.")),
    ("threshold", lambda s, e: e.startswith("u_threshold.")),
    ("reader", lambda s, e: e.startswith("u_reader.")),
    ("packer", lambda s, e: e.startswith("u_packer.")),
    ("tiles and bank control", lambda s, e: e.startswith(("u_tile", "u_bank_ctrl."))),
    ("ingress", lambda s, e: e.startswith("u_ingress.")),
    ("register file", lambda s, e: e.startswith("u_regs.")),
    ("foreign bus stages", lambda s, e: e.startswith("u_fbus.")),
    ("resets", lambda s, e: e.startswith(("u_rst", "u_fbus_rst"))),
    ("clock gates", lambda s, e: "gate" in e),
]


def classify(start, end, launch, capture):
    for group in PORT_GROUPS:
        if start.startswith(group) or end.startswith(group):
            return "port " + group.rstrip("_")
    if {launch, capture} == {"clk_core", "clk_axi"}:
        return "AXI crossing"
    for name, rule in RULES:
        if rule(start, end):
            return name
    return None


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    unknown = 0
    for prefix in sys.argv[1:]:
        corner = prefix.rsplit("/", 1)[-1]
        table = defaultdict(lambda: [0, float("inf"), 0.0, 0])
        with open(prefix + ".starts") as lines:
            for number, line in enumerate(lines, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6 or fields[0] not in ("setup", "hold"):
                    sys.exit(f"timing_classes: {prefix}.starts line {number} can't be read: {line!r}")
                check, start, end, launch, capture, slack = fields
                slack = float(slack)
                name = classify(re.sub(r"\\", "", start), re.sub(r"\\", "", end), launch, capture)
                if name is None:
                    print(f"timing_classes: no class for {start} -> {end}", file=sys.stderr)
                    unknown += 1
                    continue
                row = table[(check, name)]
                if slack < 0:
                    row[0] += 1
                    row[2] += slack
                row[1] = min(row[1], slack)
                if slack < 0.3:
                    row[3] += 1
        print(f"{corner}: check, class, failing endpoints, worst slack ns, TNS ns, endpoints under 0.3 ns")
        for (check, name), (failing, worst, tns, near) in sorted(table.items(), key=lambda item: (item[0][0], item[1][1])):
            print(f"  {check:5} {name:24} {failing:5d} {worst:8.3f} {tns:9.3f} {near:6d}")
    if unknown:
        sys.exit(f"timing_classes: {unknown} endpoints have no class")


if __name__ == "__main__":
    main()
