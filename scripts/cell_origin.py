#!/usr/bin/env python3
"""Where the placed cells of the final wcp layout come from, by kind and by flow stage"""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

# Stage databases in flow order, as RESULTS/VARIANT/NAME.odb
STAGES = (
    "base/1_synth", "base/2_1_floorplan", "base/2_2_floorplan_macro", "base/2_3_floorplan_tapcell",
    "base/2_4_floorplan_pdn", "base/3_1_place_gp_skip_io", "base/3_2_place_iop", "base/3_3_place_gp",
    "base/3_4_place_resized", "base/3_5_place_dp", "base/4_1_cts", "base/5_1_grt", "base/5_2_route",
    "base/5_3_fillcell", "base/6_final", "eco/6_0_timing", "eco/6_1_fill", "eco/6_final",
)

# Kinds of cell: key, label, the step that adds it
KINDS = (
    ("synthesis", "logic from synthesis, as synthesized", "synthesis"),
    ("synthesis_resized", "logic from synthesis, resized", "synthesis, then repair"),
    ("scan_flop", "scan flops (swapped flops)", "synthesis, swapped after the floorplan"),
    ("scan_flop_resized", "scan flops, resized after the swap", "synthesis, swap, then repair"),
    ("clock_gate", "clock gates", "synthesis"),
    ("tie_floorplan", "tie cells, one per load", "floorplan (tie fanout repair)"),
    ("floorplan_setup", "setup repair buffers and inverters of the floorplan", "floorplan (repair_timing)"),
    ("tie_scan", "tie cell of the lockup latches", "scan stitching"),
    ("tie_repair", "tie cells that a repair split off", "placement repair and later"),
    ("lockup_latch", "lockup latches", "scan stitching"),
    ("scan_port_buffer", "scan port buffers", "scan stitching"),
    ("spare", "spare cells and their tie cells", "global placement, after scan stitching (spares.tcl)"),
    ("fbus_hold", "foreign bus delay cells ahead of the first stage", "global placement (fbus_place.tcl)"),
    ("fbus_repeater", "foreign bus strobe repeaters", "global placement (fbus_place.tcl)"),
    ("port_buffer", "port buffers", "global placement (port buffering)"),
    ("place_repair", "placement repair buffers", "placement (repair_design)"),
    ("clock_tree", "clock tree buffers and inverters", "clock tree synthesis"),
    ("clock_root", "clock root delay buffers", "after the tree (post_cts hook)"),
    ("clock_tile_tap", "tile SRAM clock taps", "after the tree (sram_clock.tcl)"),
    ("cts_setup", "setup repair buffers and inverters", "after the tree (repair_timing)"),
    ("cts_remap", "logic rebuilt by setup repair", "after the tree (repair_timing)"),
    ("cts_hold", "hold buffers after the tree", "after the tree (repair_timing)"),
    ("grt_repair", "repair buffers after global route", "global route (repair_design)"),
    ("grt_setup", "setup repair buffers and inverters after global route", "global route (repair_timing)"),
    ("grt_remap", "logic rebuilt by setup repair after global route", "global route (repair_timing)"),
    ("grt_hold", "hold buffers after global route", "global route (repair_timing)"),
    ("eco_repair", "ECO repair buffers", "timing ECO (repair_design)"),
    ("eco_setup", "ECO setup repair cells", "timing ECO (repair_timing)"),
    ("eco_hold", "ECO hold buffers", "timing ECO (repair_timing)"),
    ("antenna", "antenna diodes", "global and detailed route (repair_antennas)"),
)
LABELS = {key: label for key, label, _ in KINDS}

# Flow margins for setup and hold (ns) under which a repair still counted an
# end as failing: the post_cts hook and global route repair with
# HOLD_SLACK_MARGIN, the ECO with its own margins
def flow_margins():
    """The hold margin of the flow settings and the ECO's margins."""
    root = Path(__file__).resolve().parent.parent
    config = (root / "flow/config.mk").read_text()
    eco = (root / "flow/eco.tcl").read_text()
    found = [re.search(r"^export HOLD_SLACK_MARGIN = (\S+)", config, re.M),
             re.search(r"^set setup_margin (\S+)", eco, re.M), re.search(r"^set hold_margin (\S+)", eco, re.M)]
    if not all(found):
        raise SystemExit("cell_origin: no hold margin in flow/config.mk or no margins in flow/eco.tcl")
    flow_hold, eco_setup, eco_hold = (float(match.group(1)) for match in found)
    return {
        "place_repair": (0.0, None),
        "port_buffer": (0.0, None),
        "grt_repair": (0.0, None),
        "cts_hold": (0.0, flow_hold),
        "grt_hold": (0.0, flow_hold),
        "eco_hold": (eco_setup, eco_hold),
    }


MARGINS = flow_margins()

# Groups of buffers taken out again: name, kinds, stage database, whether the
# final layout's extraction applies. The last two are read right after the
# repair that added them, for the limits alone.
REMOVAL_GROUPS = (
    ("place_repair", ("place_repair",), "eco/6_final", True),
    ("port_buffer", ("port_buffer",), "eco/6_final", True),
    ("grt_repair", ("grt_repair",), "eco/6_final", True),
    ("cts_hold", ("cts_hold",), "eco/6_final", True),
    ("grt_hold", ("grt_hold",), "eco/6_final", True),
    ("eco_hold", ("eco_hold",), "eco/6_final", True),
    ("hold_all", ("cts_hold", "grt_hold", "eco_hold"), "eco/6_final", True),
    ("place_repair_inserted", ("place_repair",), "base/3_4_place_resized", False),
    ("grt_repair_inserted", ("grt_repair",), "base/5_1_grt", False),
)

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
FLOP = re.compile(r"^sg13g2_s?df")
REPAIR_NAME = re.compile(r"^(load_slew|fanout|max_cap|wire|max_length)\d+$")


def fail(message):
    sys.exit(f"cell_origin: {message}")


def plain(name):
    return name.replace("\\", "")


def read_tsv(path, fields):
    if not Path(path).is_file():
        fail(f"missing {path}")
    with open(path) as text:
        reader = csv.DictReader(text, delimiter="\t", quoting=csv.QUOTE_NONE)
        if reader.fieldnames is None or any(field not in reader.fieldnames for field in fields):
            fail(f"{path} lacks one of the columns {', '.join(fields)}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row.values() or None in row:
            fail(f"{path}:{number}: wrong number of fields")
    return rows


def stage_file(lists, stage):
    return Path(lists) / (stage.replace("/", "_") + ".tsv")


def netlist_instances(path):
    """{instance: master} of a flat gate-level Verilog netlist"""
    if not Path(path).is_file():
        fail(f"missing synthesized netlist {path}")
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    instances = {}
    in_module = False
    with open(path) as text:
        for line in text:
            if line.startswith("module "):
                if in_module:
                    fail(f"{path} holds more than one module")
                in_module = True
                continue
            match = statement.match(line)
            if not match or match[1] in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            name = plain(match[2][1:] if match[2].startswith("\\") else match[2])
            if name in instances:
                fail(f"{path}: instance {name} twice")
            instances[name] = match[1]
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def classify(name, row, stage, synth_master, clock_cells):
    """Kind of one final instance, or None"""
    master = row["master"]
    if stage == "base/1_synth":
        if synth_master is None:
            return None
        if master.startswith("sg13g2_slgcp"):
            return "clock_gate"
        if FLOP.match(synth_master) and master.startswith("sg13g2_sdf") and not synth_master.startswith("sg13g2_sdf"):
            twin = synth_master.replace("sg13g2_df", "sg13g2_sdf", 1)
            return "scan_flop" if master == twin else "scan_flop_resized"
        return "synthesis" if master == synth_master else "synthesis_resized"
    if name.startswith("spare_"):
        return "spare" if stage == "base/3_3_place_gp" else None
    if name.startswith(("fbus_hold", "fbus_repeater")):
        if stage != "base/3_3_place_gp" or not BUFFER.match(master) and not master.startswith("sg13g2_dlygate"):
            return None
        return "fbus_hold" if name.startswith("fbus_hold") else "fbus_repeater"
    if row["type"] == "CORE_ANTENNACELL" or master.startswith("sg13g2_antenna"):
        return "antenna" if stage in ("base/5_1_grt", "base/5_2_route", "eco/6_0_timing") else None
    is_buffer = bool(BUFFER.match(master))
    is_inverter = bool(INVERTER.match(master))
    if stage == "base/2_1_floorplan":
        if master.startswith("sg13g2_tie"):
            return "tie_floorplan"
        if re.match(r"^(rebuffer|split|gain)\d+$", name) and (is_buffer or is_inverter):
            return "floorplan_setup"
        return None
    if stage == "base/3_3_place_gp":
        if re.match(r"^(input|output)\d+$", name) and is_buffer:
            return "port_buffer"
        if re.match(r"^scan_(in|out)_buffer_\d+$", name) and is_buffer:
            return "scan_port_buffer"
        if re.match(r"^scan_lockup_\d+$", name) and master.startswith("sg13g2_dl"):
            return "lockup_latch"
        if name == "scan_lockup_tie" and master.startswith("sg13g2_tie"):
            return "tie_scan"
        return None
    if master.startswith("sg13g2_tie") and stage not in ("base/1_synth", "base/2_1_floorplan", "base/3_3_place_gp"):
        return "tie_repair"
    if stage == "base/3_4_place_resized":
        return "place_repair" if REPAIR_NAME.match(name) and is_buffer else None
    if stage == "base/4_1_cts":
        if name in clock_cells:
            if re.match(r"^clk(buf|inv|load)", name) and (is_buffer or is_inverter):
                return "clock_tree"
            if re.match(r"^clk_(axi|fbus|core)_root", name) and is_buffer:
                return "clock_root"
            if re.match(r"^clk_core_tile_\d+_\d+$", name) and (is_buffer or is_inverter):
                return "clock_tile_tap"
            return None
        if re.match(r"^hold\d+$", name) and is_buffer:
            return "cts_hold"
        if re.match(r"^(rebuffer|split|gain)\d+$", name) and (is_buffer or is_inverter):
            return "cts_setup"
        if re.match(r"^(remap|clone)\d+$", name):
            return "cts_remap"
        return None
    if stage == "base/5_1_grt":
        if REPAIR_NAME.match(name) and is_buffer:
            return "grt_repair"
        if re.match(r"^hold\d+$", name) and is_buffer:
            return "grt_hold"
        if re.match(r"^(rebuffer|split|gain)\d+$", name) and (is_buffer or is_inverter):
            return "grt_setup"
        if re.match(r"^(remap|clone)\d+$", name):
            return "grt_remap"
        return None
    if stage == "eco/6_0_timing":
        if REPAIR_NAME.match(name) and is_buffer:
            return "eco_repair"
        if re.match(r"^hold\d+$", name) and is_buffer:
            return "eco_hold"
        if re.match(r"^(rebuffer|split|gain|remap|clone)\d+$", name):
            return "eco_setup"
        return None
    return None


def command_stages(arguments):
    print("\n".join(STAGES))


def command_classify(arguments):
    out = Path(arguments.out)
    lists = {}
    for stage in STAGES:
        rows = read_tsv(stage_file(arguments.lists, stage), ("instance", "master", "type", "area_um2"))
        if not rows:
            fail(f"{stage} lists no instance")
        lists[stage] = {plain(row["instance"]): row for row in rows}
    final = lists[STAGES[-1]]

    # The synthesized netlist is the first stage database
    synth = netlist_instances(arguments.netlist)
    first = lists[STAGES[0]]
    if set(synth) != set(first):
        only_netlist = sorted(set(synth) - set(first))[:3]
        only_database = sorted(set(first) - set(synth))[:3]
        fail(f"the netlist and {STAGES[0]} differ: {len(set(synth) - set(first))} instances only in the netlist "
             f"{only_netlist}, {len(set(first) - set(synth))} only in the database {only_database}")
    for name, master in synth.items():
        if first[name]["master"] != master:
            fail(f"{name} is {master} in the netlist and {first[name]['master']} in {STAGES[0]}")

    clock_rows = read_tsv(arguments.clock, ("instance", "master", "clock", "level", "role"))
    clock_cells = {plain(row["instance"]): row for row in clock_rows}

    # Stage of origin: the earliest stage from which the instance stays in
    # every database to the final one. A name that was taken out and given
    # again to a new cell counts from its return.
    origin = {}
    returned = 0
    for name in final:
        index = len(STAGES) - 1
        while index > 0 and name in lists[STAGES[index - 1]]:
            index -= 1
        origin[name] = STAGES[index]
        if any(name in lists[STAGES[earlier]] for earlier in range(index)):
            returned += 1

    rows = []
    unknown = []
    physical = collections.Counter()
    macros = 0
    for name, row in final.items():
        if row["type"].startswith("CORE_SPACER") or row["type"] in ("CORE_WELLTAP", "ENDCAP", "CORE_TIEHIGH_FILL"):
            physical[row["master"]] += 1
            continue
        if row["type"].startswith("BLOCK"):
            macros += 1
            continue
        if not row["type"].startswith("CORE"):
            fail(f"{name} has the master type {row['type']}, which is neither cell, macro nor fill")
        kind = classify(name, row, origin[name], synth.get(name), clock_cells)
        if kind is None:
            unknown.append(f"{name} ({row['master']}, first in {origin[name]})")
            continue
        synth_master = synth.get(name, "")
        synth_area = first[name]["area_um2"] if name in first else ""
        clock = clock_cells.get(name, {})
        rows.append([name, row["master"], kind, origin[name], row["area_um2"], synth_master, synth_area,
                     clock.get("clock", ""), clock.get("level", "")])
    if unknown:
        fail(f"{len(unknown)} instances of the final layout fit no kind, first {'; '.join(unknown[:5])}")

    # Totals
    cells = len(final) - sum(physical.values()) - macros
    if len(rows) != cells:
        fail(f"{len(rows)} instances classified against {cells} cells in the final layout")
    synth_cells = sum(1 for name in synth if not first[name]["type"].startswith("BLOCK"))
    kept = sum(1 for row in rows if row[3] == STAGES[0])
    lost = synth_cells - kept
    added = len(rows) - kept
    if synth_cells - lost + added != cells:
        fail(f"synthesis {synth_cells} less {lost} plus {added} is not the final {cells}")

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "instances.tsv", "w") as text:
        text.write("instance\tmaster\tkind\tstage\tarea_um2\tsynth_master\tsynth_area_um2\tclock\tlevel\n")
        for row in sorted(rows):
            text.write("\t".join(str(value) for value in row) + "\n")

    # Synthesis cells that the flow took out, by stage and master
    with open(out / "removed.tsv", "w") as text:
        text.write("instance\tmaster\tlast_stage\n")
        for name in sorted(synth):
            if name in final:
                continue
            last = max(index for index, stage in enumerate(STAGES) if name in lists[stage])
            text.write(f"{name}\t{synth[name]}\t{STAGES[last]}\n")
    with open(out / "physical.tsv", "w") as text:
        text.write("master\tcount\n")
        for master, count in sorted(physical.items()):
            text.write(f"{master}\t{count}\n")

    # Buffers to take out again, one list per group. A group read at its own
    # stage holds every buffer that the repair added there, also those that a
    # later step took out.
    groups = out / "groups"
    groups.mkdir(exist_ok=True)
    index = ["group\tstage\textracted\tclocks"]
    for group, kinds, stage, extracted in REMOVAL_GROUPS:
        if stage == STAGES[-1]:
            names = sorted(final[row[0]]["instance"] for row in rows if row[2] in kinds)
        else:
            previous = lists[STAGES[STAGES.index(stage) - 1]]
            names = sorted(row["instance"] for name, row in lists[stage].items()
                           if name not in previous and REPAIR_NAME.match(name) and BUFFER.match(row["master"]))
        if not names:
            continue
        (groups / f"{group}.txt").write_text("\n".join(names) + "\n")
        clocks = "propagated" if STAGES.index(stage) >= STAGES.index("base/4_1_cts") else "ideal"
        index.append(f"{group}\t{stage}\t{int(extracted)}\t{clocks}")
    (groups / "index.tsv").write_text("\n".join(index) + "\n")
    print(f"cell_origin: {cells} cells ({synth_cells} from synthesis, {lost} of them taken out, {added} added), "
          f"{macros} macros, {sum(physical.values())} fill and other physical-only instances, "
          f"{returned} names given again to new cells")


# Repair logs: what each step says that it added. A setup repair that found
# nothing to do says nothing, so its line may be missing while the final
# layout holds none of its cells.
LOG_FIGURES = (
    ("base/2_1_floorplan.log", r"\[INFO RSZ-0042\] Inserted (\d+) tie", "tie cells inserted", "tie_floorplan"),
    ("base/2_1_floorplan.log", r"\[INFO RSZ-0040\] Inserted (\d+) buffers", "setup buffers inserted",
     "floorplan_setup"),
    ("base/3_3_place_gp.log", r"\[INFO RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers",
     "port buffers inserted", "port_buffer"),
    ("base/3_4_place_resized.log", r"\[INFO RSZ-0038\] Inserted (\d+) buffers", "buffers inserted", "place_repair"),
    ("base/4_1_cts.log", r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers", "clock buffers created", "clock_tree"),
    ("base/4_1_cts.log", r"\[INFO RSZ-0040\] Inserted (\d+) buffers", "setup buffers inserted", "cts_setup"),
    ("base/4_1_cts.log", r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers", "hold buffers inserted", "cts_hold"),
    ("base/5_1_grt.log", r"\[INFO RSZ-0038\] Inserted (\d+) buffers", "buffers inserted", "grt_repair"),
    ("base/5_1_grt.log", r"\[INFO RSZ-0040\] Inserted (\d+) buffers", "setup buffers inserted", "grt_setup"),
    ("base/5_1_grt.log", r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers", "hold buffers inserted", "grt_hold"),
    ("base/5_1_grt.log", r"\[INFO GRT-0015\] Inserted (\d+) diodes", "diodes inserted", "antenna"),
    ("base/5_2_route.log", r"\[INFO GRT-0015\] Inserted (\d+) diodes", "diodes inserted", "antenna"),
    ("eco/eco*.log", r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers", "hold buffers inserted", "eco_hold"),
)
OPTIONAL_FIGURES = {"floorplan_setup", "cts_setup", "grt_setup"}
# Logs of steps that take buffers out, whether each must say how many
LOG_REMOVALS = (
    ("base/2_1_floorplan.log", r"\[INFO RSZ-0059\] Removed (\d+) buffers",
     "buffers removed by the floorplan's setup repair", False),
    ("base/3_4_place_resized.log", r"^unbuffer: (\d+) of \d+ repair buffers removed",
     "repair buffers that serve no limit, taken out again", False),
    ("base/4_1_cts.log", r"\[INFO RSZ-0059\] Removed (\d+) buffers", "buffers removed by setup repair", False),
    ("base/5_1_grt.log", r"^unbuffer: (\d+) of \d+ repair buffers removed",
     "repair buffers that serve no limit, taken out again after global route", False),
    ("base/5_1_grt.log", r"\[INFO RSZ-0059\] Removed (\d+) buffers",
     "buffers removed by setup repair after global route", False),
)


def log_figures(logs, stage_counts):
    rows = []
    for log, pattern, what, kind in LOG_FIGURES:
        # The ECO writes one log a pass
        paths = sorted(Path(logs).glob(log))
        if not paths:
            fail(f"missing log {Path(logs) / log}")
        values = [int(value) for path in paths for value in re.findall(pattern, path.read_text())]
        if not values:
            if kind in OPTIONAL_FIGURES and not stage_counts[kind]:
                continue
            fail(f"{' '.join(str(path) for path in paths)} has no line that says how many {what}")
        rows.append((log, what, kind, sum(values)))
    for log, pattern, what, required in LOG_REMOVALS:
        path = Path(logs) / log
        if not path.is_file():
            fail(f"missing log {path}")
        values = [int(value) for value in re.findall(pattern, path.read_text(), re.M)]
        if not values:
            if not required:
                continue
            fail(f"{path} has no line that says how many {what}")
        rows.append((log, what, None, -sum(values)))
    return rows


def table(headers, rows, title):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    lines = [title, ""]
    lines.append("  ".join(header.ljust(width) if index == 0 else header.rjust(width)
                           for index, (header, width) in enumerate(zip(headers, widths))))
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n\n"


UNCONSTRAINED = 1e8
MODES = ("func", "shift")
FANOUT_LIMIT = [None]


def merged_figures(rows_by_mode):
    """Limits and worst slacks of one buffer over both modes. A slack after the
    removal is the extracted slack moved by what the estimates say the removal
    changed, since the estimates alone are off by tens of picoseconds."""
    limits = set()
    setup = hold = None
    removed = all(row["removed"] == "1" for row in rows_by_mode)
    for row in rows_by_mode:
        if row["limits"] != "-":
            limits.update(row["limits"].split(","))
        for side in ("setup", "hold"):
            if row[f"{side}_extracted"] == "-":
                values = [float(row[f"{side}_{when}"]) for when in ("before", "before", "after")]
            else:
                values = [float(row[f"{side}_{when}"]) for when in ("extracted", "before", "after")]
            if max(values) >= UNCONSTRAINED:
                continue
            moved = values[0] + values[2] - values[1]
            if side == "setup":
                setup = moved if setup is None else min(setup, moved)
            else:
                hold = moved if hold is None else min(hold, moved)
    return removed, limits, setup, hold


def buffer_limit(removed, limits, fanout, setup, hold, margins, hold_group):
    """What the removal of a buffer shows it holds off. The fanout is also
    counted here, since the timer checks no limit on a net that case
    analysis holds constant (scan_en and test_mode in both modes)."""
    if not removed:
        return "not removed"
    setup_margin, hold_margin = margins
    order = []
    if hold_group:
        order.append(("hold", hold is not None and hold < 0))
    order += [("max capacitance", "max_capacitance" in limits), ("max slew", "max_slew" in limits),
              ("max fanout", "max_fanout" in limits or fanout > FANOUT_LIMIT[0]),
              ("setup", setup is not None and setup < 0)]
    if not hold_group:
        order.append(("hold", hold is not None and hold < 0))
    for label, applies in order:
        if applies:
            return label
    if hold_margin is not None and hold is not None and hold < hold_margin:
        return "hold margin of the flow"
    if setup is not None and setup < setup_margin:
        return "setup margin of the flow"
    if setup is None and hold is None:
        return "no timed end"
    return "none visible"


def command_report(arguments):
    out = Path(arguments.out)
    rows = read_tsv(out / "instances.tsv", ("instance", "master", "kind", "stage", "area_um2"))
    removed = read_tsv(out / "removed.tsv", ("instance", "master", "last_stage"))
    physical = read_tsv(out / "physical.tsv", ("master", "count"))
    report = []

    # Power of each instance at the typical corner
    power = None
    if arguments.power:
        path = Path(arguments.power) / "typ_1p20V_25C" / "instances.tsv"
        power = {plain(row["instance"]): float(row["total_w"])
                 for row in read_tsv(path, ("instance", "total_w"))}
        missing = [row["instance"] for row in rows if plain(row["instance"]) not in power]
        if missing:
            fail(f"{len(missing)} cells have no power in {path}, first {missing[:3]}")

    # Cells by kind
    count = collections.Counter()
    area = collections.Counter()
    watts = collections.Counter()
    growth = collections.Counter()
    for row in rows:
        kind = row["kind"]
        count[kind] += 1
        area[kind] += float(row["area_um2"])
        if row["synth_area_um2"]:
            growth[kind] += float(row["area_um2"]) - float(row["synth_area_um2"])
        if power is not None:
            watts[kind] += power[plain(row["instance"])]
    total_power = sum(watts.values())
    kind_rows = []
    for key, label, step in KINDS:
        if not count[key]:
            continue
        kind_rows.append([label, step, count[key], f"{area[key]:.0f}",
                          f"{growth[key]:+.0f}" if key in growth else "",
                          f"{abs(watts[key]) * 1e3:.3f}" if power is not None else "not measured"])
    kind_rows.append(["all cells", "", sum(count.values()), f"{sum(area.values()):.0f}",
                      f"{sum(growth.values()):+.0f}", f"{total_power * 1e3:.3f}" if power is not None else ""])
    report.append(table(["kind", "added by", "cells", "area um2", "area growth um2", "power mW"], kind_rows,
                        "Cells of the final layout by kind (power on the workload, typical corner)"))

    # Synthesis cells taken out
    taken = collections.Counter((row["last_stage"], "buffer or inverter"
                                 if BUFFER.match(row["master"]) or INVERTER.match(row["master"]) else "logic")
                                for row in removed)
    next_stage = {stage: STAGES[index + 1] for index, stage in enumerate(STAGES[:-1])}
    report.append(table(["taken out in", "cells", "count"],
                        [[next_stage.get(stage, stage), what, number] for (stage, what), number in sorted(taken.items())],
                        "Synthesis cells that the flow took out"))
    report.append(table(["master", "count"], [[row["master"], row["count"]] for row in physical],
                        "Physical-only instances (not cells)"))

    # Tie cells by what they hold, against one tie for every fanout limit of pins
    ties = read_tsv(out / "ties.tsv", ("instance", "master", "loads", "load_pins"))
    held = collections.defaultdict(lambda: [0, 0])
    for row in ties:
        pins = [pin for pin in row["load_pins"].split(",") if pin]
        if row["instance"].startswith("spare_"):
            target = "spare cells' pins"
        elif pins and all(pin.startswith("RM_") for pin in pins):
            target = "SRAM pins"
        else:
            target = "other pins"
        held[(row["master"], target)][0] += 1
        held[(row["master"], target)][1] += len(pins)
    report.append(table(["tie", "holds", "cells", "pins", f"cells at fanout {arguments.fanout_limit}"],
                        [[master, target, cells, pins, -(-pins // arguments.fanout_limit)]
                         for (master, target), (cells, pins) in sorted(held.items())],
                        "Tie cells by the pins they hold"))

    # Clock tree by level
    levels = collections.Counter((row["clock"], int(row["level"])) for row in rows if row["kind"] in ("clock_tree", "clock_root", "clock_tile_tap"))
    level_rows = []
    for clock in sorted({clock for clock, _ in levels}):
        depth = max(level for name, level in levels if name == clock)
        counts = [str(levels[(clock, level)]) for level in range(1, depth + 1)]
        level_rows.append([clock, sum(levels[(clock, level)] for level in range(1, depth + 1)), depth, " ".join(counts)])
    report.append(table(["clock", "cells", "levels", "cells at level 1, 2, ..."], level_rows,
                        "Clock tree buffers and inverters by level below the port"))

    # Totals against the final report's own cell count
    usage = Path(arguments.logs) / "eco" / "6_report.log"
    if not usage.is_file():
        fail(f"missing {usage}")
    counts = {}
    for line in usage.read_text().splitlines():
        match = re.match(r"^\s+(Total|Fill cell|Macro)\s+(\d+)\s+[\d.]+$", line)
        if match:
            counts[match[1]] = int(match[2])
    if len(counts) != 3:
        fail(f"{usage} has no cell type report with Total, Fill cell and Macro lines")
    reported = counts["Total"] - counts["Fill cell"] - counts["Macro"]
    if reported != sum(count.values()):
        fail(f"the kinds add up to {sum(count.values())} cells, the final report counts {reported}")

    # Stage against the logs
    stage_counts = collections.Counter(row["kind"] for row in rows)
    logged = collections.OrderedDict()
    for log, what, kind, number in log_figures(arguments.logs, stage_counts):
        key = kind or what
        if key in logged:
            logged[key][0] += f", {log}"
            logged[key][2] += number
        else:
            logged[key] = [log, what, number, stage_counts[kind] if kind else ""]
    log_rows = list(logged.values())
    report.append(table(["log", "says", "count", "in final layout"], log_rows,
                        "What the repair logs say against what the final layout holds"))

    # Repair buffers by the limit they hold off
    FANOUT_LIMIT[0] = arguments.fanout_limit
    by_name = {plain(row["instance"]): row for row in rows}
    index = read_tsv(out / "groups" / "index.tsv", ("group", "stage", "extracted", "clocks"))
    measured_groups = {row["group"]: row for row in index}
    details = []
    tables = {}
    for group, kinds, stage, extracted in REMOVAL_GROUPS:
        expected = sum(count[kind] for kind in kinds) if stage == STAGES[-1] else None
        if group not in measured_groups:
            if expected:
                fail(f"the group {group} of {expected} buffers was not measured")
            continue
        names = [line.strip() for line in (out / "groups" / f"{group}.txt").read_text().splitlines() if line.strip()]
        measured = {}
        for mode in MODES:
            path = out / "removal" / f"{group}_{mode}.tsv"
            table_rows = read_tsv(path, ("buffer", "root", "removed", "fanout", "cap_pf", "limits", "setup_extracted",
                                         "setup_before", "setup_after", "hold_extracted", "hold_before",
                                         "hold_after", "slew_after"))
            if len(table_rows) != len(names) or (expected is not None and len(names) != expected):
                fail(f"{path} measures {len(table_rows)} buffers, not the {len(names)} of the group")
            for row in table_rows:
                measured.setdefault(plain(row["buffer"]), []).append(row)
        classes = collections.Counter()
        class_area = collections.Counter()
        class_power = collections.Counter()
        for name, rows_by_mode in sorted(measured.items()):
            if len(rows_by_mode) != len(MODES):
                fail(f"the removal of {name} in {group} is not measured once in each mode")
            removed_all, limits, setup, hold = merged_figures(rows_by_mode)
            fanout = max(int(row["fanout"]) for row in rows_by_mode)
            if stage == STAGES[-1]:
                if name not in by_name or by_name[name]["kind"] not in kinds:
                    fail(f"{name} of the group {group} is no cell of its kinds")
                kind = by_name[name]["kind"]
                label = buffer_limit(removed_all, limits, fanout, setup, hold, MARGINS[kind], kind.endswith("hold"))
                cell_area = float(by_name[name]["area_um2"])
                cell_power = power[name] if power is not None else 0.0
            else:
                # Right after the repair only the limits count: timing was
                # repaired later with the tree built
                kind = kinds[0]
                label = buffer_limit(removed_all, limits, fanout, None, None, (0.0, None), False)
                if label == "no timed end":
                    label = "none visible"
                cell_area = cell_power = 0.0
            classes[(kind, label)] += 1
            class_area[(kind, label)] += cell_area
            class_power[(kind, label)] += cell_power
            first = rows_by_mode[0]
            details.append([group, LABELS[kind], name, label, first["root"], fanout, first["cap_pf"],
                            f"{max(float(row['slew_after']) for row in rows_by_mode):.4f}",
                            "" if setup is None else f"{setup:.4f}", "" if hold is None else f"{hold:.4f}"])
        tables[group] = (classes, class_area, class_power, stage)

    def limit_table(groups, title, with_power):
        table_rows = []
        for group in groups:
            if group not in tables:
                continue
            classes, class_area, class_power, stage = tables[group]
            for (kind, label), number in sorted(classes.items(), key=lambda item: (item[0][0], -item[1])):
                row = [LABELS[kind], label, number]
                if with_power:
                    row += [f"{class_area[(kind, label)]:.0f}",
                            f"{class_power[(kind, label)] * 1e3:.3f}" if power is not None else "not measured"]
                table_rows.append(row)
        headers = ["kind", "without it the net misses", "buffers"] + (["area um2", "power mW"] if with_power else [])
        return table(headers, table_rows, title)

    report.append(limit_table(("place_repair", "port_buffer", "grt_repair", "cts_hold", "grt_hold", "eco_hold"),
                              "Repair buffers of the final layout, each kind taken out alone (kit limits, both "
                              "modes at the slow and fast corners, extracted slack moved by the estimated change)",
                              True))
    report.append(limit_table(("hold_all",), "Hold buffers of the final layout, all three kinds taken out together",
                              True))
    report.append(limit_table(("place_repair_inserted", "grt_repair_inserted"),
                              "Repair buffers taken out right after the repair that added them (kit limits only)",
                              False))
    roots = collections.Counter((row[0], row[4]) for row in details)
    report.append(table(["group", "root of the tree", "buffers"],
                        [[group, root, number] for (group, root), number in roots.most_common() if number >= 50],
                        "Buffer trees of 50 buffers or more"))
    with open(out / "buffer_limits.tsv", "w") as text:
        text.write("group\tkind\tbuffer\tlimit\troot\tfanout\tcap_pf\tslew_ns\tsetup_ns\thold_ns\n")
        for row in details:
            text.write("\t".join(str(value) for value in row) + "\n")

    (out / "report.txt").write_text("".join(report))
    print("".join(report), end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("stages", help="stage databases in flow order")
    command.set_defaults(run=command_stages)
    command = commands.add_parser("classify", help="kind and stage of every final instance")
    command.add_argument("lists", help="folder of the stage instance lists")
    command.add_argument("netlist", help="synthesized netlist")
    command.add_argument("clock", help="clock tree cells of the final layout")
    command.add_argument("out", help="output folder")
    command.set_defaults(run=command_classify)
    command = commands.add_parser("report", help="tables by kind, stage, limit and power")
    command.add_argument("out", help="output folder of classify, with removal/")
    command.add_argument("logs", help="log folder of the flow (with base/ and eco/)")
    command.add_argument("--power", help="output folder of the power report at three corners")
    command.add_argument("--fanout-limit", type=int, required=True, help="the kit's default max_fanout")
    command.set_defaults(run=command_report)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
