#!/usr/bin/env python3
# ============================================================================
# repair_census.py   Repair cells of the top counted by cause
# ============================================================================

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_census import components, kind_of

HOLD = re.compile(r"^hold(\d+)$")
SETUP = re.compile(r"^(rebuffer|split|wire)(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
PARTITION = "deskew_lane"
MACRO = re.compile(r"^fakeram")

# Bounds of the slack bins in ps, with the repair margins of the stages
SLACK_BINS = [-50.0, -20.0, 0.0, 6.0, 12.0, 20.0]

HOLD_CLASSES = [
    "scan shift, gated and free branches",
    "scan shift within a stage",
    "scan shift between units",
    "partition outputs to top registers",
    "top registers to partition inputs",
    "crossbar",
    "configuration",
    "member ports",
    "slice ports",
    "other",
]

SETUP_CLASSES = [
    "scan",
    "release broadcast",
    "configuration",
    "member and slice ports",
    "crossbar bus",
    "transport stages",
    "other",
]

TRANSPORT = re.compile(r"^g_lane\[\d+\]\.u_\w+_pipe\.|^u_map_pipe\.|^u_status_hold\.|^u_\w*reset")

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit(f"repair_census: {message}")


def plain(name):
    return name.replace("\\", "")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def pin_of(pin):
    return pin.rsplit("/", 1)[1] if "/" in pin else pin


def unit_of(instance):
    return instance.rsplit(".", 1)[0] if "." in instance else ""


def slack_bin(slack):
    labels = [f"< {SLACK_BINS[0]:.0f}"]
    labels += [f"{low:.0f} .. {high:.0f}" for low, high in zip(SLACK_BINS, SLACK_BINS[1:])]
    labels += [f">= {SLACK_BINS[-1]:.0f}"]
    for index, bound in enumerate(SLACK_BINS):
        if slack < bound:
            return labels[index], labels
    return labels[-1], labels


def read_tsv(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} lacks the column {', '.join(missing)}")
        return list(reader)


# ----------------------------------------------------------------------------
# Layout, stages and logs
# ----------------------------------------------------------------------------

def read_def(path):
    if not os.path.isfile(path):
        fail(f"DEF {path} is missing")
    cells = {plain(name): master for name, master in components(path)}
    if not cells:
        fail(f"no components in {path}")
    return cells


def read_areas(lefs):
    areas = {}
    master = None
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[master] = float(words[1]) * float(words[3])
                elif master and words[:2] == ["END", master]:
                    master = None
    return areas


INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
ROUND = re.compile(r"^stage summary: [^,]+,eco_before_(\d+),")


def logged_hold_buffers(path):
    if not os.path.isfile(path):
        fail(f"log {path} is missing")
    with open(path) as handle:
        return sum(int(match.group(1)) for match in map(INSERTED.search, handle) if match)


# Each ECO round begins with its timing summary before repair.
def logged_rounds(path):
    if not os.path.isfile(path):
        fail(f"log {path} is missing")
    rounds = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = ROUND.match(line)
            if match:
                current = int(match.group(1))
                rounds.setdefault(current, 0)
                continue
            match = INSERTED.search(line)
            if match:
                if current is None:
                    fail(f"{path}: hold buffers inserted before the first round")
                rounds[current] += int(match.group(1))
    if not rounds or sorted(rounds) != list(range(1, len(rounds) + 1)):
        fail(f"{path}: rounds {sorted(rounds)} are not numbered 1 to n")
    return [rounds[number] for number in sorted(rounds)]


def number(name):
    return int(re.search(r"(\d+)$", name).group(1))


def hold_stages(final, stage_cells, logs):
    names = {stage: {name for name in cells if HOLD.match(name)} for stage, cells in stage_cells.items()}
    final_names = {name for name in final if HOLD.match(name)}
    stray = sorted(final_names - names["cts"] - names["route"] - names["eco"], key=number)
    if stray:
        fail(f"hold buffer {stray[0]} of the final DEF is in no stage DEF ({len(stray)} such)")
    for earlier, later in (("cts", "route"), ("route", "eco")):
        lost = names[earlier] - names[later]
        if lost:
            fail(f"{len(lost)} hold buffers of {earlier} are gone from {later}, first {min(lost, key=number)}")
    if names["eco"] != final_names:
        fail(f"the final DEF has {len(final_names)} hold buffers, the ECO DEF {len(names['eco'])}")

    added = {
        "cts": names["cts"],
        "route": names["route"] - names["cts"],
        "eco": names["eco"] - names["route"],
    }
    expected = {"cts": logged_hold_buffers(logs["cts"]), "route": logged_hold_buffers(logs["route"])}
    rounds = logged_rounds(logs["eco"])
    expected["eco"] = sum(rounds)
    for stage in added:
        if len(added[stage]) != expected[stage]:
            fail(f"{stage}: {len(added[stage])} new hold buffers in the DEF, {expected[stage]} in {logs[stage]}")

    # Names count up through the flow, so the ECO buffers split into rounds
    # in name order.
    order = [added["cts"], added["route"], added["eco"]]
    for before, after in zip(order, order[1:]):
        if before and after and max(map(number, before)) > min(map(number, after)):
            fail("hold buffer names do not ascend from one stage to the next")
    stage_of = {name: "after the tree" for name in added["cts"]}
    stage_of.update({name: "global route" for name in added["route"]})
    eco = sorted(added["eco"], key=number)
    start = 0
    for index, count in enumerate(rounds, 1):
        stage_of.update({name: f"ECO round {index}" for name in eco[start:start + count]})
        start += count
    stage_list = ["after the tree", "global route"] + [f"ECO round {index}" for index in range(1, len(rounds) + 1)]
    return stage_of, stage_list, expected, rounds


def first_stage(final, stage_cells, pattern):
    stage_of = {}
    for name in final:
        if not pattern.match(name):
            continue
        for stage, cells in stage_cells.items():
            if name in cells:
                stage_of[name] = stage
                break
        else:
            fail(f"setup repeater {name} of the final DEF is in no stage DEF")
    return stage_of


# ----------------------------------------------------------------------------
# Paths from the router
# ----------------------------------------------------------------------------

def read_paths(path):
    paths = []
    for row in read_tsv(path, ["source", "startpoint", "endpoint", "launch_clock", "capture_clock", "slack_ps", "cells"]):
        cells = {}
        for entry in filter(None, row["cells"].split(",")):
            name, added = entry.rsplit("=", 1)
            cells[plain(name)] = float(added)
        paths.append({
            "start": plain(row["startpoint"]),
            "end": plain(row["endpoint"]),
            "clocks": (row["launch_clock"], row["capture_clock"]),
            "slack": float(row["slack_ps"]),
            "cells": cells,
        })
    if not paths:
        fail(f"{path} holds no paths")
    return paths


# The worst path through each cell; the pin slack of the cell must agree.
def worst_paths(paths, cell_rows, kind):
    worst = {}
    for path in paths:
        for name in path["cells"]:
            if name not in worst or path["slack"] < worst[name]["slack"]:
                worst[name] = path
    for row in cell_rows:
        name = plain(row["cell"])
        if row["slack_ps"] == "":
            continue
        if name not in worst:
            fail(f"{kind} cell {name} is timed at {row['slack_ps']} ps but on no path")
        if abs(worst[name]["slack"] - float(row["slack_ps"])) > 0.05:
            fail(f"{kind} cell {name}: worst path {worst[name]['slack']:.3f} ps, pin slack {row['slack_ps']} ps")
    return worst


def hold_class(path, masters, gates):
    start, end = path["start"], path["end"]
    start_inst, end_inst = instance_of(start), instance_of(end)
    start_master, end_master = masters.get(start_inst, ""), masters.get(end_inst, "")
    if pin_of(end) == "SI" and REGISTER.match(end_master) and REGISTER.match(start_master):
        if gates.get(start_inst) != gates.get(end_inst):
            return "scan shift, gated and free branches"
        if unit_of(start_inst) == unit_of(end_inst):
            return "scan shift within a stage"
        return "scan shift between units"
    if not start_inst and start.startswith("member_"):
        return "member ports"
    if not end_inst and end.startswith("slice_"):
        return "slice ports"
    if start_master == PARTITION:
        return "partition outputs to top registers"
    if end_master == PARTITION:
        return "top registers to partition inputs"
    if start_inst.startswith("u_crossbar.") or end_inst.startswith("u_crossbar."):
        return "crossbar"
    if start_inst.startswith("u_config.") or end_inst.startswith("u_config.") or "cfg_clk" in path["clocks"]:
        return "configuration"
    return "other"


def setup_class(start, end, clocks, masters):
    start_inst, end_inst = instance_of(start), instance_of(end)
    scan_pins = ("SI", "SE", "scan_en") + tuple(f"scan_in[{bit}]" for bit in range(64))
    if pin_of(end) in scan_pins or pin_of(end).startswith("scan_") or start.startswith("scan_") or end.startswith("scan_"):
        return "scan"
    if masters.get(end_inst) == PARTITION and pin_of(end).startswith("ctl_"):
        return "release broadcast"
    if start_inst.startswith("u_config.") or end_inst.startswith("u_config.") or "cfg_clk" in clocks:
        return "configuration"
    if (not start_inst and start.startswith("member_")) or (not end_inst and end.startswith("slice_")):
        return "member and slice ports"
    if start_inst.startswith("u_crossbar.") or end_inst.startswith("u_crossbar."):
        return "crossbar bus"
    if TRANSPORT.match(start_inst) or TRANSPORT.match(end_inst) or masters.get(start_inst) == PARTITION \
            or masters.get(end_inst) == PARTITION:
        return "transport stages"
    return "other"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, columns, rows, widths=None, out=None):
    first = max([len(columns[0])] + [len(str(row[0])) for row in rows]) + 2
    widths = widths or [12] * (len(columns) - 1)
    lines = [title, "-" * (first + sum(widths))]
    lines.append(columns[0].ljust(first) + "".join(str(column).rjust(width) for column, width in zip(columns[1:], widths)))
    for row in rows:
        cells = [f"{value:.1f}" if isinstance(value, float) else str(value) for value in row[1:]]
        lines.append(str(row[0]).ljust(first) + "".join(cell.rjust(width) for cell, width in zip(cells, widths)))
    text = "\n".join(lines) + "\n"
    print(text)
    if out:
        out.write(text + "\n")


def check_total(what, counted, expected):
    if counted != expected:
        fail(f"{what}: the table counts {counted}, the DEF holds {expected}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--stage-def", action="append", default=[], metavar="STAGE=DEF", required=True)
    parser.add_argument("--log", action="append", default=[], metavar="STAGE=LOG", required=True)
    parser.add_argument("--timing", required=True, help="directory of the router's path lists")
    parser.add_argument("--power", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    stage_defs = dict(entry.split("=", 1) for entry in options.stage_def)
    logs = dict(entry.split("=", 1) for entry in options.log)
    for stage in ("cts", "route", "eco"):
        if stage not in stage_defs or stage not in logs:
            fail(f"the {stage} stage needs a DEF and a log")
    os.makedirs(options.out, exist_ok=True)
    out = open(os.path.join(options.out, "census.txt"), "w")

    power_rows = read_tsv(options.power, POWER_COLUMNS)
    final = read_def(options.final_def)
    stage_cells = {stage: read_def(path) for stage, path in stage_defs.items()}
    areas = read_areas(options.lef)
    missing = sorted({master for master in final.values() if master not in areas})
    if missing:
        fail(f"no LEF size for {missing[0]} ({len(missing)} masters)")

    def area(names):
        return sum((areas[final[name]] for name in names), 0.0)

    # ------------------------------------------------------------------------
    # Hold buffers
    # ------------------------------------------------------------------------

    hold_names = sorted((name for name in final if HOLD.match(name)), key=number)
    stage_of, stage_list, expected, rounds = hold_stages(
        final, {stage: stage_cells[stage] for stage in ("cts", "route", "eco")}, logs)

    hold_rows = read_tsv(os.path.join(options.timing, "hold_cells.tsv"), ["cell", "master", "slack_ps", "driver", "load_count", "first_loads"])
    if {plain(row["cell"]) for row in hold_rows} != set(hold_names):
        fail("the router's hold buffers differ from those of the final DEF")
    gates = {plain(row["register"]): plain(row["clock_gate"])
             for row in read_tsv(os.path.join(options.timing, "hold_registers.tsv"), ["register", "master", "clock_gate"])}
    hold_paths = read_paths(os.path.join(options.timing, "hold_paths.tsv"))
    worst = worst_paths(hold_paths, hold_rows, "hold")
    untimed = [name for name in hold_names if name not in worst]
    if untimed:
        fail(f"hold buffer {untimed[0]} is on no timed path ({len(untimed)} such)")

    hold_class_of = {}
    bare_slack = {}
    mixed = 0
    classes_through = defaultdict(set)
    for path in hold_paths:
        label = hold_class(path, final, gates)
        for name in path["cells"]:
            classes_through[name].add(label)
    for name in hold_names:
        path = worst[name]
        hold_class_of[name] = hold_class(path, final, gates)
        bare_slack[name] = path["slack"] - sum(path["cells"].values())
        mixed += len(classes_through[name]) > 1

    by_class = Counter(hold_class_of.values())
    rows = [[label, by_class[label], area(n for n in hold_names if hold_class_of[n] == label)] for label in HOLD_CLASSES]
    rows.append(["total", sum(by_class.values()), area(hold_names)])
    check_total("hold buffers by path", sum(by_class.values()), len(hold_names))
    table("Hold buffers by the path they pad (class of the worst FF hold path through each)",
          ["path class", "buffers", "area um2"], rows, out=out)
    note = (f"{mixed} buffers lie on worst paths of endpoints of more than one class; "
            "each is counted in the class of its own worst path.\n")
    print(note)
    out.write(note + "\n")

    by_stage = Counter(stage_of.values())
    logged = [expected["cts"], expected["route"]] + rounds
    rows = [[stage, by_stage[stage], logged[index], area(n for n in hold_names if stage_of[n] == stage)]
            for index, stage in enumerate(stage_list)]
    rows.append(["total", sum(by_stage.values()), sum(logged), area(hold_names)])
    check_total("hold buffers by stage", sum(by_stage.values()), len(hold_names))
    table("Hold buffers by the stage that inserted them", ["stage", "buffers", "in log", "area um2"], rows, out=out)

    labels = slack_bin(0.0)[1]
    counts = Counter((slack_bin(bare_slack[name])[0], stage_of[name]) for name in hold_names)
    rows = [[label] + [counts[(label, stage)] for stage in stage_list] + [sum(counts[(label, stage)] for stage in stage_list)]
            for label in labels]
    rows.append(["total"] + [by_stage[stage] for stage in stage_list] + [len(hold_names)])
    check_total("hold buffers by slack", sum(counts.values()), len(hold_names))
    table("Hold buffers by FF hold slack of their worst path less the delay of its hold buffers (ps), by stage",
          ["slack without buffers"] + [stage.replace("ECO round ", "ECO ") for stage in stage_list] + ["total"],
          rows, widths=[15] * (len(stage_list) + 1), out=out)

    counts = Counter((slack_bin(bare_slack[name])[0], hold_class_of[name]) for name in hold_names)
    short = ["gated/free", "in stage", "units", "part out", "part in", "crossbar", "config", "member", "slice", "other"]
    rows = [[label] + [counts[(label, kind)] for kind in HOLD_CLASSES] for label in labels]
    rows.append(["total"] + [by_class[kind] for kind in HOLD_CLASSES])
    table("Hold buffers by slack without their hold buffers (ps), by path class",
          ["slack without buffers"] + short, rows, widths=[11] * len(short), out=out)

    # Gated and free shift hops by the blocks at their ends
    def block_of(instance):
        parts = re.sub(r"\[\d+\]", "[i]", instance).split(".")
        return ".".join(parts[:2]) if parts[0] == "g_lane[i]" else parts[0]

    pairs = Counter()
    for name in hold_names:
        if hold_class_of[name] == "scan shift, gated and free branches":
            path = worst[name]
            pairs[(block_of(instance_of(path["start"])), block_of(instance_of(path["end"])))] += 1
    rows = [[f"{start} -> {end}", count] for (start, end), count in pairs.most_common(8)]
    rows.append(["other pairs", sum(pairs.values()) - sum(count for _, count in pairs.most_common(8))])
    rows.append(["total", sum(pairs.values())])
    table("Hold buffers on shift hops between gated and free branches, by the blocks at the ends",
          ["launch -> capture", "buffers"], rows, out=out)

    # ------------------------------------------------------------------------
    # Setup repeaters
    # ------------------------------------------------------------------------

    setup_names = sorted(name for name in final if SETUP.match(name))
    setup_rows = read_tsv(os.path.join(options.timing, "setup_cells.tsv"), ["cell", "master", "slack_ps", "driver", "load_count", "first_loads"])
    if {plain(row["cell"]) for row in setup_rows} != set(setup_names):
        fail("the router's setup repeaters differ from those of the final DEF")
    setup_paths = read_paths(os.path.join(options.timing, "setup_paths.tsv"))
    worst_setup = worst_paths(setup_paths, setup_rows, "setup")

    # Untimed repeaters are classed by the pins at the ends of their chain.
    setup_class_of = {}
    untimed = 0
    for row in setup_rows:
        name = plain(row["cell"])
        if name in worst_setup:
            path = worst_setup[name]
            setup_class_of[name] = setup_class(path["start"], path["end"], path["clocks"], final)
        else:
            untimed += 1
            first_load = plain(row["first_loads"].split(",")[0])
            driver = plain(row["driver"])
            if instance_of(driver).startswith("repeater_scan_in_") or pin_of(first_load) in ("SE", "SI", "scan_en"):
                setup_class_of[name] = "scan"
            else:
                setup_class_of[name] = setup_class(driver, first_load, ("", ""), final)

    setup_stage_names = ["place", "cts", "route", "eco", "final"]
    setup_stage_of = first_stage(final, {stage: stage_cells[stage] if stage != "final" else final
                                         for stage in setup_stage_names if stage in stage_cells or stage == "final"}, SETUP)
    by_class = Counter(setup_class_of.values())
    present = [stage for stage in setup_stage_names if stage in stage_cells or stage == "final"]
    rows = []
    for label in SETUP_CLASSES:
        members = [n for n in setup_names if setup_class_of[n] == label]
        rows.append([label] + [sum(setup_stage_of[n] == stage for n in members) for stage in present] + [len(members), area(members)])
    rows.append(["total"] + [sum(setup_stage_of[n] == stage for n in setup_names) for stage in present]
                + [len(setup_names), area(setup_names)])
    check_total("setup repeaters", sum(by_class.values()), len(setup_names))
    table("Setup repeaters (rebuffer, split, wire) by net class, worst SS setup path through each, and by the first stage DEF that holds them",
          ["net class"] + present + ["total", "area um2"], rows, widths=[9] * len(present) + [9, 11], out=out)
    note = f"{untimed} repeaters are on no timed path (scan enable and scan input trees) and are classed by their chain's pins.\n"
    print(note)
    out.write(note + "\n")

    # ------------------------------------------------------------------------
    # Power at the workload
    # ------------------------------------------------------------------------

    power = {}
    for row in power_rows:
        try:
            power[plain(row["instance"])] = [float(row[column]) for column in POWER_COLUMNS[2:]]
        except ValueError:
            fail(f"{options.power}: unparsed figures for {row['instance']}")
    if len(power) != len(final) or set(power) != set(final):
        only_power = len(set(power) - set(final))
        only_def = len(set(final) - set(power))
        fail(f"{options.power} and the final DEF differ: {only_power} instances only in the power list, {only_def} only in the DEF")

    def power_kind(name, master):
        if master == PARTITION:
            return "partitions"
        if MACRO.match(master):
            return "macros"
        if name in hold_class_of:
            return "hold buffers, " + hold_class_of[name]
        if name in setup_class_of:
            return "setup repeaters, " + setup_class_of[name]
        if master.startswith("ICG"):
            return "clock gates"
        if REGISTER.match(master):
            return "registers"
        kind = kind_of(name, master)
        return "synthesized logic" if kind == "synthesized" else kind

    order = (["synthesized logic", "registers", "clock tree", "clock gates"]
             + ["hold buffers, " + label for label in HOLD_CLASSES]
             + ["setup repeaters, " + label for label in SETUP_CLASSES]
             + ["resized logic copies", "slew and length repeaters", "port buffers", "scan repeaters and gates",
                "taps", "row end caps", "fill and decap", "macros"])
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, master in final.items():
        entry = sums[power_kind(name, master)]
        entry[0] += 1
        entry[1] += areas[master]
        for index, value in enumerate(power[name]):
            entry[2 + index] += value * 1e3
    unknown = set(sums) - set(order) - {"partitions"}
    if unknown:
        fail(f"power kinds without a row: {sorted(unknown)}")
    rows = []
    top = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for kind in order:
        entry = sums[kind]
        rows.append([kind, entry[0], entry[1], f"{entry[2]:.3f}", f"{entry[3]:.3f}", f"{entry[4]:.4f}", f"{entry[5]:.3f}"])
        top = [a + b for a, b in zip(top, entry)]
    rows.append(["top's own cells", top[0], top[1], f"{top[2]:.3f}", f"{top[3]:.3f}", f"{top[4]:.4f}", f"{top[5]:.3f}"])
    lanes = sums["partitions"]
    rows.append(["partitions (deskew_lane)", lanes[0], lanes[1], f"{lanes[2]:.3f}", f"{lanes[3]:.3f}", f"{lanes[4]:.4f}", f"{lanes[5]:.3f}"])
    whole = [a + b for a, b in zip(top, lanes)]
    rows.append(["whole top", whole[0], whole[1], f"{whole[2]:.3f}", f"{whole[3]:.3f}", f"{whole[4]:.4f}", f"{whole[5]:.3f}"])
    check_total("power kinds", whole[0], len(final))
    table("Power at the workload by kind (mW)",
          ["kind", "cells", "area um2", "internal", "switching", "leakage", "total"], rows,
          widths=[8, 12, 11, 11, 10, 11], out=out)
    if lanes[0] and lanes[5] == 0.0:
        note = f"{options.power} lists the {lanes[0]} partitions at 0 W, so their power is not in these figures.\n"
        print(note)
        out.write(note + "\n")
    out.close()


if __name__ == "__main__":
    main()
