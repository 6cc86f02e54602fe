#!/usr/bin/env python3
"""Pin activity for the timer, and power tables of the final wcp netlist"""
import argparse
import collections
import hashlib
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def plain(name):
    return name.replace("\\", "")


# Net activity
SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$")


def read_saif(path):
    """Header lines, scope and {net: (T0, T1, TX, TC)} of the one scope that holds nets."""
    header = []
    scope = []
    nets = {}
    depth = 0
    in_nets = False
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line:
            continue
        if in_nets:
            if line == ")":
                in_nets = False
                continue
            match = SAIF_NET.match(line)
            if not match:
                fail(f"{path}:{number}: unread net line: {line[:80]}")
            nets[plain(match[1])] = tuple(int(value) for value in match.groups()[1:])
        elif line.startswith("(INSTANCE "):
            scope.append(line.split(None, 1)[1])
            depth += 1
        elif line == "(NET":
            if depth == 0 or nets:
                fail(f"{path}:{number}: nets outside one instance scope")
            in_nets = True
        elif line == "(SAIFILE":
            continue
        elif line == ")":
            depth -= 1
        elif depth == 0 and line.startswith("("):
            header.append(line)
        else:
            fail(f"{path}:{number}: unread line: {line[:80]}")
    if not nets:
        fail(f"{path} holds no net")
    durations = [line for line in header if line.startswith("(DURATION ")]
    timescales = [line for line in header if line.startswith("(TIMESCALE ")]
    if len(durations) != 1 or len(timescales) != 1:
        fail(f"{path} has no single DURATION and TIMESCALE")
    return header, scope, nets


def timescale_seconds(header):
    line = next(line for line in header if line.startswith("(TIMESCALE "))
    match = re.match(r"\(TIMESCALE (\d+) ?([munpf]?s)\)", line)
    if not match:
        fail(f"unread timescale {line}")
    unit = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match[2]]
    return int(match[1]) * unit


def duration(header):
    line = next(line for line in header if line.startswith("(DURATION "))
    return int(line.split()[1].rstrip(")"))


# Connections from the DEF
def read_def_nets(path):
    """{net: [(instance, pin)]} with "PIN" as the instance of a port."""
    nets = {}
    name = None
    tokens = []
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = None
                parts = stripped[2:].split()
                name = parts[0]
                tokens = parts[1:]
            elif name is not None:
                tokens = stripped.split()
            else:
                continue
            if name is None:
                continue
            pins = nets.setdefault(name, [])
            for index, token in enumerate(tokens):
                if token.startswith("+") or token == ";":
                    name = None
                    break
                if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                    pins.append((tokens[index + 1], tokens[index + 2]))
    if not nets:
        fail(f"{path} has no NETS section")
    return nets


def saif_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def command_pins(arguments):
    header, scope, activity = read_saif(arguments.saif)
    nets = read_def_nets(arguments.def_file)
    by_instance = collections.defaultdict(list)
    missing = []
    for net, pins in nets.items():
        counts = activity.get(plain(net))
        if counts is None:
            missing.append(net)
            continue
        for instance, pin in pins:
            if instance != "PIN":
                by_instance[instance].append((pin, counts))

    with open(arguments.out, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        for instance in scope:
            out.write(f"(INSTANCE {instance}\n")
        out.write("(NET\n")
        for net, counts in activity.items():
            out.write("({} (T0 {}) (T1 {}) (TX {}) (TC {}))\n".format(saif_name(net), *counts))
        out.write(")\n")
        for instance, pins in by_instance.items():
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, counts in pins:
                out.write("({} (T0 {}) (T1 {}) (TX {}) (TC {}))\n".format(saif_name(pin), *counts))
            out.write(")\n)\n")
        out.write(")\n" * len(scope))
        out.write(")\n")
    print(f"power_breakdown: {len(nets) - len(missing)} of {len(nets)} nets of the layout have activity, "
          f"{sum(len(pins) for pins in by_instance.values())} pins on {len(by_instance)} instances")
    for net in missing[:10]:
        print(f"power_breakdown: no activity for net {net}")


# Tables
def read_tsv(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    with open(path) as text:
        head = text.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(head)}")
            rows.append(dict(zip(head, fields)))
    return rows


def table(headers, rows, title=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    lines = [title, ""] if title else []
    lines.append("  ".join(header.ljust(width) if index == 0 else header.rjust(width)
                           for index, (header, width) in enumerate(zip(headers, widths))))
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def mw(watts):
    value = watts * 1e3
    return f"{value if abs(value) >= 5e-4 else 0.0:.3f}"


def path_parts(name):
    """Hierarchy parts of a flat name, split at dots outside brackets."""
    parts = [""]
    depth = 0
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append("")
        else:
            parts[-1] += char
    return parts


def register_base(name):
    base = re.sub(r"\$_\w+_$", "", name)
    while re.search(r"\[\d+\]$", base):
        base = re.sub(r"\[\d+\]$", "", base)
    return base


def corner_volts(corner):
    match = re.search(r"_(\d+)p(\d+)V_", corner)
    if not match:
        fail(f"no supply voltage in the corner name {corner}")
    return float(f"{match[1]}.{match[2]}")


GROUPS = ("clock network", "registers", "combinational", "SRAMs")


def command_report(arguments):
    out = Path(arguments.out)
    detail = out / arguments.detail
    header, _, activity = read_saif(arguments.nets)
    span = duration(header)
    failures = []

    # Kinds of instance, from the detailed corner
    kinds = {plain(row["instance"]): row["kind"] for row in read_tsv(detail / "kinds.tsv")}
    tree_cells = {plain(row["instance"]): row for row in read_tsv(detail / "clock_cells.tsv")}
    sinks = read_tsv(detail / "clock_sinks.tsv")
    if not tree_cells or not sinks:
        fail("the clock tree export is empty")

    def group_of(name):
        kind = kinds.get(name)
        if kind == "sram":
            return "SRAMs"
        if kind == "register":
            return "registers"
        if name in tree_cells:
            return "clock network"
        return "combinational"

    # Corners
    corner_rows = []
    typical = None
    for corner in arguments.corners:
        folder = out / corner
        totals = {row["group"]: row for row in read_tsv(folder / "power.tsv")}
        for key in ("total", "sequential", "combinational", "clock", "macro"):
            if key not in totals:
                fail(f"{folder / 'power.tsv'} has no {key} line")
        annotation = read_tsv(folder / "annotation.tsv")
        if len(annotation) != 1:
            fail(f"{folder / 'annotation.tsv'} has {len(annotation)} lines of counts")
        pins = int(annotation[0]["pins"])
        annotated = pins - int(annotation[0]["unannotated"])
        share = 100.0 * annotated / pins
        if share < arguments.least_annotated:
            failures.append(f"{corner}: {share:.2f}% of the pins annotated, under {arguments.least_annotated}%")
        total = totals["total"]
        groups = collections.Counter()
        instances = read_tsv(folder / "instances.tsv")
        for row in instances:
            groups[group_of(plain(row["instance"]))] += float(row["total_w"])
        summed = sum(groups.values())
        design = float(total["total_w"])
        if abs(summed - design) > 1e-3 * design:
            failures.append(f"{corner}: the instances add up to {mw(summed)} mW, the design to {mw(design)} mW")
        volts = corner_volts(corner)
        corner_rows.append([corner, mw(design), mw(float(total["internal_w"])), mw(float(total["switching_w"])),
                            mw(float(total["leakage_w"]))] + [mw(groups[group]) for group in GROUPS]
                           + [f"{volts:.2f}", f"{design / volts * 1e3:.2f}", f"{share:.2f}"])
        if corner == arguments.detail:
            typical = (totals, instances)
    if typical is None:
        fail(f"the detailed corner {arguments.detail} is not among the corners")
    summary = table(["corner", "total", "internal", "switching", "leakage"] + list(GROUPS)
                    + ["supply V", "current mA", "annotated %"], corner_rows,
                    "Power by corner (mW)")

    # Comparison with the sign-off figure
    comparison = ""
    if arguments.reference:
        report = json.load(open(arguments.reference))
        digest = hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()
        if digest not in report.get("inputs", {}).values():
            fail(f"{arguments.reference} is not of the layout {arguments.def_file}")
        figures = report.get("figures", {})
        if "power_mw" not in figures:
            fail(f"{arguments.reference} has no power_mw figure")
        ours = float(typical[0]["total"]["total_w"]) * 1e3
        difference = 100.0 * (ours - figures["power_mw"]) / figures["power_mw"]
        rows = [["total", f"{ours:.3f}", f"{figures['power_mw']:.3f}", f"{difference:+.2f}"]]
        for group, figure in (("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
                              ("clock", "clock_power_mw"), ("macro", "macro_power_mw")):
            if figure in figures:
                value = float(typical[0][group]["total_w"]) * 1e3
                reference = figures[figure]
                rows.append([group, f"{value:.3f}", f"{reference:.3f}",
                             f"{100.0 * (value - reference) / reference:+.2f}" if reference else "-"])
        comparison = table(["timer group", "here", "sign-off", "difference %"], rows,
                           f"{arguments.detail} against the sign-off figures (mW)")
        if abs(difference) > arguments.most_difference:
            failures.append(f"the total differs from the sign-off power_mw by {difference:+.2f}%, "
                            f"over {arguments.most_difference}%")
    else:
        comparison = "No sign-off report was given, so the total is not compared.\n"

    # Connections
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    pin_net = {}
    for row in read_tsv(detail / "pins.tsv"):
        net = plain(row["net"])
        instance = plain(row["instance"])
        if instance == "PORT":
            key = ("PORT", row["pin"])
            driving = row["direction"] == "INPUT"
        else:
            key = (instance, row["pin"])
            driving = row["direction"] == "OUTPUT"
        pin_net[key] = net
        (drivers if driving else loads)[net].append(key)
    inputs_of = collections.defaultdict(list)
    for net, keys in loads.items():
        for instance, pin in keys:
            inputs_of[instance].append((pin, net))
    wires = read_tsv(detail / "clock_wires.tsv")
    tree_nets = {plain(row["net"]) for row in wires}

    # Units and clocks of the sinks
    sink_clock = {}
    for row in sinks:
        sink_clock[plain(row["instance"])] = row["clock"]
    children = collections.defaultdict(set)
    for name in kinds:
        parts = path_parts(name)
        if len(parts) > 2 and parts[1].startswith("u_"):
            children[parts[0]].add(parts[1])
    split_units = {unit for unit, names in children.items() if len(names) > 1}

    def unit_of(name):
        parts = path_parts(name)
        if len(parts) < 2:
            return "(top)"
        if parts[0] in split_units:
            if len(parts) > 2 and parts[1] in children[parts[0]]:
                return f"{parts[0]}.{parts[1]}"
            return f"{parts[0]} (own)"
        return parts[0]

    label = {}
    for name in kinds:
        label[name] = (unit_of(name), sink_clock.get(name, "(no clock)"))
    for name, row in tree_cells.items():
        if row["kind"] == "gate":
            label[name] = (unit_of(name), row["clock"])

    # Output ports take the clock of the nearest register behind them
    def clock_behind(net):
        queue = collections.deque([net])
        seen = {net}
        while queue:
            current = queue.popleft()
            for instance, _ in drivers.get(current, []):
                if instance in label:
                    return label[instance][1]
                if instance == "PORT" or instance in tree_cells:
                    continue
                for _, source in inputs_of.get(instance, []):
                    if source not in seen:
                        seen.add(source)
                        queue.append(source)
        return "(no clock)"

    queue = collections.deque()
    for instance in label:
        for _, net in inputs_of.get(instance, []):
            if net not in tree_nets:
                queue.append((net, label[instance]))
    for net, keys in loads.items():
        for instance, _ in keys:
            if instance == "PORT":
                queue.append((net, ("(ports)", clock_behind(net))))

    # Each combinational cell goes with the nearest sink that it drives
    seen_nets = set()
    while queue:
        net, owner = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for instance, _ in drivers.get(net, []):
            if instance == "PORT" or instance in label or instance in tree_cells:
                continue
            label[instance] = owner
            for _, source in inputs_of.get(instance, []):
                if source not in tree_nets and source not in seen_nets:
                    queue.append((source, owner))

    # Clock tree cells are shared out over the sinks behind them
    below = collections.defaultdict(list)
    for row in sinks:
        below[plain(row["parent"])].append(plain(row["instance"]))
    for name, row in tree_cells.items():
        below[plain(row["parent"])].append(name)
    share_cache = {}

    def tree_shares(name):
        if name in share_cache:
            return share_cache[name]
        counts = collections.Counter()
        for child in below.get(name, []):
            if child in tree_cells:
                counts.update(tree_shares(child))
            else:
                counts[label[child][0]] += 1
        share_cache[name] = counts
        return counts

    sys.setrecursionlimit(10000)
    by_unit = collections.defaultdict(collections.Counter)
    by_clock = collections.defaultdict(collections.Counter)
    unit_cells = collections.Counter()
    clock_cells = collections.Counter()
    left = collections.defaultdict(lambda: [0, 0.0])
    for row in typical[1]:
        name = plain(row["instance"])
        power = float(row["total_w"])
        group = group_of(name)
        if name in tree_cells:
            shares = tree_shares(name)
            count = sum(shares.values())
            clock = tree_cells[name]["clock"]
            by_clock[clock][group] += power
            clock_cells[clock] += 1
            if not count:
                left[f"{row['cell']} (clock tree, no sink)"][0] += 1
                left[f"{row['cell']} (clock tree, no sink)"][1] += power
                by_unit["(unattributed)"][group] += power
                unit_cells["(unattributed)"] += 1
                continue
            for unit, number in shares.items():
                by_unit[unit][group] += power * number / count
            unit_cells[max(shares, key=shares.get)] += 1
            continue
        if name not in label:
            left[row["cell"]][0] += 1
            left[row["cell"]][1] += power
            by_unit["(unattributed)"][group] += power
            by_clock["(unattributed)"][group] += power
            unit_cells["(unattributed)"] += 1
            clock_cells["(unattributed)"] += 1
            continue
        unit, clock = label[name]
        by_unit[unit][group] += power
        by_clock[clock][group] += power
        unit_cells[unit] += 1
        clock_cells[clock] += 1

    design = float(typical[0]["total"]["total_w"])

    def group_rows(counters, cells, order):
        rows = []
        for key in order:
            values = counters[key]
            total = sum(values.values())
            rows.append([key, cells[key]] + [mw(values[group]) for group in GROUPS]
                        + [mw(total), f"{100 * total / design:.1f}"])
        return rows

    units = sorted(by_unit, key=lambda unit: (unit == "(unattributed)", unit))
    unit_table = table(["unit", "cells"] + list(GROUPS) + ["total", "%"], group_rows(by_unit, unit_cells, units),
                       f"Power by unit at {arguments.detail} (mW). A clock tree cell is shared out over the "
                       "sinks behind it and counted in the unit with most of them.")
    clocks = sorted(by_clock, key=lambda clock: (clock.startswith("("), clock))
    clock_table = table(["clock", "cells"] + list(GROUPS) + ["total", "%"], group_rows(by_clock, clock_cells, clocks),
                        f"Power by clock domain at {arguments.detail} (mW)")
    left_rows = sorted(([cell, count, mw(power)] for cell, (count, power) in left.items()),
                       key=lambda row: -float(row[2]))
    left_table = table(["cell", "instances", "mW"], left_rows,
                       "Left unattributed (no register, SRAM, clock gate or output port found going forward)")

    # Register groups
    cycles = {}
    for row in sinks:
        clock = row["clock"]
        if clock not in cycles:
            counts = activity.get(clock)
            if counts is None:
                fail(f"no activity for the clock port {clock}")
            cycles[clock] = counts[3] / 2
    registers = collections.defaultdict(lambda: {"bits": 0, "power": 0.0, "toggles": 0, "gates": set(), "clock": set()})
    gate_of = {plain(row["instance"]): row["gate"] for row in sinks}
    for row in typical[1]:
        name = plain(row["instance"])
        if kinds.get(name) != "register":
            continue
        entry = registers[register_base(name)]
        entry["bits"] += 1
        entry["power"] += float(row["total_w"])
        entry["gates"].add(gate_of.get(name, "-"))
        entry["clock"].add(sink_clock.get(name, "(no clock)"))
        net = pin_net.get((name, "Q"))
        if net in activity:
            entry["toggles"] += activity[net][3]
    register_rows = []
    for base, entry in sorted(registers.items(), key=lambda item: -item[1]["power"])[:arguments.registers]:
        clock = ",".join(sorted(entry["clock"]))
        gates = entry["gates"]
        gated = "no" if gates == {"-"} else ("yes" if "-" not in gates else "partly")
        per_cycle = entry["toggles"] / entry["bits"] / cycles.get(clock, float("nan"))
        register_rows.append([base, clock, entry["bits"], gated, mw(entry["power"]),
                              f"{1e3 * entry['power'] / entry['bits']:.4f}", f"{per_cycle:.4f}"])
    register_table = table(["register", "clock", "bits", "gated", "mW", "mW per bit", "Q toggles per bit and cycle"],
                           register_rows, f"Largest register groups at {arguments.detail}")

    # SRAM enables
    sram_rows = []
    for name in sorted(name for name, kind in kinds.items() if kind == "sram"):
        ports = sorted({pin[0] for (instance, pin) in pin_net if instance == name and re.match(r"[AB]_MEN$", pin)})
        if not ports:
            fail(f"no MEN pin found on {name}")
        for port in ports:
            values = {}
            for signal in ("CLK", "MEN", "REN", "WEN"):
                net = pin_net.get((name, f"{port}_{signal}"))
                if net not in activity:
                    fail(f"no activity on {name} {port}_{signal}")
                values[signal] = activity[net]
            core = cycles[sink_clock[name]]
            sram_rows.append([name, port, f"{values['CLK'][3] / 2 / core * 100:.1f}"]
                             + [f"{100 * values[signal][1] / span:.2f}" for signal in ("MEN", "REN", "WEN")]
                             + [f"{100 * max(values[signal][2] for signal in ('MEN', 'REN', 'WEN')) / span:.2f}"])
    sram_table = table(["SRAM", "port", "clocked %", "MEN high %", "REN high %", "WEN high %", "unknown %"],
                       sram_rows, "SRAM enables over the workload (share of the run, so of the clock cycles)")

    # Clock trees
    tree_rows = []
    fanout_rows = []
    bins = [(1, 1), (2, 4), (5, 8), (9, 12), (13, 16), (17, 24), (25, 32), (33, 10**6)]
    sink_parents = {plain(row["parent"]) for row in sinks}
    for clock in sorted({row["clock"] for row in sinks}):
        cells = [row for row in tree_cells.values() if row["clock"] == clock]
        clock_sinks = [row for row in sinks if row["clock"] == clock]
        by_cell = collections.Counter(row["cell"].replace("sg13g2_", "") for row in cells if row["kind"] != "gate")
        gates = [row for row in cells if row["kind"] == "gate"]
        gated = sum(1 for row in clock_sinks if row["gate"] != "-")
        levels = [int(row["level"]) for row in clock_sinks]
        missing = {plain(row["net"]) for row in cells} - tree_nets
        if missing:
            fail(f"no wire length of {sorted(missing)[:3]}")
        length = sum(float(row["length_um"]) for row in wires if row["clock"] == clock)
        capacitance = sum(float(row["capacitance_pf"]) for row in clock_sinks)
        tree_rows.append([clock, len(cells) - len(gates), " ".join(f"{cell} {count}" for cell, count in sorted(by_cell.items())),
                          len(gates), gated, len(clock_sinks), f"{min(levels)}/{max(levels)}", f"{length:.0f}",
                          f"{capacitance:.3f}"])
        leaves = [int(row["fanout"]) for row in cells if row["kind"] != "gate" and plain(row["instance"]) in sink_parents]
        fanout_rows.append([clock, len(leaves)] + [sum(1 for value in leaves if low <= value <= high) for low, high in bins])
    tree_table = table(["clock", "buffers and inverters", "by cell", "gates", "gated sinks", "sink pins", "levels min/max",
                        "wire um", "sink pF"], tree_rows,
                       "Clock trees (levels count the cells from the port to a register or SRAM clock pin)")
    fanout_table = table(["clock", "leaf cells"] + [f"{low}-{high}" if high < 10**6 else f">{low - 1}" for low, high in bins],
                         fanout_rows, "Fanout of the leaf buffers and inverters")
    power_of = {plain(row["instance"]): float(row["total_w"]) for row in typical[1]}
    gate_rows = []
    for name, row in sorted(tree_cells.items()):
        if row["kind"] != "gate":
            continue
        behind = [plain(sink["instance"]) for sink in sinks if sink["gate"] == row["instance"]]
        gate_rows.append([name, row["clock"], len(behind), mw(power_of.get(name, 0.0)),
                          mw(sum(power_of.get(register, 0.0) for register in behind))])
    gate_table = table(["clock gate", "clock", "registers", "gate mW", "registers mW"], gate_rows,
                       f"Clock gates and the registers behind them at {arguments.detail}")

    # Output
    text = "\n".join([summary, comparison, unit_table, clock_table, left_table, register_table, sram_table,
                      tree_table, fanout_table, gate_table])
    (out / "report.txt").write_text(text)
    print(summary)
    print(comparison)
    for failure in failures:
        print(f"power_breakdown: FAIL {failure}")
    print(f"power_breakdown: tables in {out / 'report.txt'}")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="pin activity from net activity and the DEF")
    pins.add_argument("saif")
    pins.add_argument("def_file")
    pins.add_argument("out")
    report = commands.add_parser("report", help="tables from the timer's exports")
    report.add_argument("out", help="folder with one subfolder for each corner")
    report.add_argument("nets", help="net activity of the workload")
    report.add_argument("def_file", help="the layout, to match the sign-off report")
    report.add_argument("--corners", nargs="+", required=True)
    report.add_argument("--detail", required=True, help="the corner with connections and clock trees")
    report.add_argument("--reference", help="report.json of a sign-off run on the same layout")
    report.add_argument("--least-annotated", type=float, default=95.0)
    report.add_argument("--most-difference", type=float, default=3.0)
    report.add_argument("--registers", type=int, default=25)
    arguments = parser.parse_args()
    {"pins": command_pins, "report": command_report}[arguments.command](arguments)


if __name__ == "__main__":
    main()
