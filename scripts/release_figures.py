#!/usr/bin/env python3
# ============================================================================
# release_figures.py   Figure tables of one release build
# ============================================================================

import argparse
import csv
import json
import pathlib
import re
import subprocess
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import reset_x  # noqa: E402

LANE = "deskew_lane"
TOP = "caliban_dsk"
LEVELS = (LANE, TOP)
SRAM = "fakeram_256x128"
SECTION = 10

# Sign-off checks whose figures or items the tables read
NEEDED_CHECKS = ("placement", "routing", "power", "ir", "slack", "clocks")
NEEDED_FIGURES = ("die_width_um", "die_height_um", "die_area_um2", "core_width_um", "core_height_um", "core_area_um2",
                  "placed_cells", "cell_area_um2", "macro_area_um2", "utilisation_pct", "synth_cells", "registers",
                  "wire_length_um", "vias", "router_violations", "power_mw", "internal_power_mw", "switching_power_mw",
                  "leakage_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "workload_ns", "workload_energy_nj", "clock_skew_ns", "clock_slew_ps")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

def ps(ns):
    return f"{ns * 1e3:+,.1f} ps"


def signed(value, unit="ps"):
    return f"{float(value):+,.1f} {unit}"


def number(value, places=0):
    return f"{value:,.{places}f}"


def literal(text):
    return f"``{text}``"


# Free text of a report, with the characters that markup would take
def plain(text):
    text = re.sub(r"([\\*`|])", r"\\\1", str(text))
    return re.sub(r"(\w)_(?=\W|$)", r"\1\\_", text)


# ----------------------------------------------------------------------------
# Reading, with every gap collected
# ----------------------------------------------------------------------------

class Build:
    def __init__(self, root):
        self.root = pathlib.Path(root)
        self.gaps = []

    def gap(self, text):
        self.gaps.append(text)
        return None

    def path(self, relative, what):
        path = self.root / relative
        if not path.is_file():
            return self.gap(f"{relative}: missing ({what})")
        return path

    def text(self, relative, what):
        path = self.path(relative, what)
        return path.read_text(errors="replace") if path else None

    def line(self, relative, pattern, what, text=None):
        text = text if text is not None else self.text(relative, what)
        if text is None:
            return None
        matches = re.findall(pattern, text, re.M)
        if not matches:
            return self.gap(f"{relative}: no line of {what}")
        return matches[-1]


def read_report(build, level):
    relative = f"signoff/{level}/report.json"
    text = build.text(relative, f"sign-off report of {level}")
    if text is None:
        return None
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        return build.gap(f"{relative}: not whole JSON ({error}); the sign-off run may still be writing it")
    lost = [key for key in ("verdict", "release", "figures", "checks") if key not in report]
    if lost:
        return build.gap(f"{relative}: no {', '.join(lost)}")
    if not isinstance(report["figures"], dict) or not isinstance(report["checks"], dict):
        return build.gap(f"{relative}: figures and checks must be tables")
    for name in NEEDED_CHECKS:
        check = report["checks"].get(name)
        if not isinstance(check, dict) or "status" not in check or not isinstance(check.get("items"), list):
            build.gap(f"{relative}: no '{name}' check with status and items (not run in this sign-off run?)")
    for name in NEEDED_FIGURES:
        if not isinstance(report["figures"].get(name), (int, float)):
            build.gap(f"{relative}: no figure {name}")
    return report


def items(report, check):
    return {item["name"]: item for item in report["checks"][check]["items"]}


def item_text(build, level, report, check, name, pattern):
    item = items(report, check).get(name)
    if item is None:
        return build.gap(f"signoff/{level}/report.json: no item {check}/{name}")
    match = re.match(pattern, item["text"])
    if not match:
        return build.gap(f"signoff/{level}/report.json: {check}/{name} reads '{item['text']}', which is not understood")
    return item["status"], match.groups()


# ----------------------------------------------------------------------------
# Own checks of make signoff
# ----------------------------------------------------------------------------

def flat_timing(build):
    corners = {}
    for corner in ("SS", "FF"):
        relative = f"flat/timing_{corner}.log"
        text = build.text(relative, f"flat timing at {corner}")
        if text is None:
            continue
        timing = build.line(relative, rf"^flat timing {corner}: setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps; "
                            rf"hold WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps$", "flat timing", text)
        skew = build.line(relative, rf"^flat skew {corner}: clk latency ([\d.]+) to ([\d.]+) ps over (\d+) "
                          rf"register clock pins, spread ([\d.]+) ps against ([\d.]+) ps$", "flat skew", text)
        verdict = build.line(relative, rf"^(pass|MISS) flat timing {corner}", "flat verdict", text)
        if timing and skew and verdict:
            corners[corner] = {"timing": timing, "skew": skew, "verdict": verdict}
    return corners


def verdict_log(build, relative, what, summary):
    text = build.text(relative, what)
    if text is None:
        return None
    lines = re.findall(r"^(pass|MISS|note) +(\S+(?: \S+)*?)  +(.*?)\s*$", text, re.M)
    verdict = build.line(relative, summary, f"verdict of the {what}", text)
    if verdict is None:
        return None
    if not lines:
        return build.gap(f"{relative}: no pass, MISS or note line")
    return {"lines": lines, "verdict": verdict}


def rule_checks(build):
    found = {}
    for level, name in ((LANE, "partition"), (TOP, "top")):
        found[level] = verdict_log(build, f"checks/check_rules_{level}_final.log", f"rule check of {level}",
                                   rf"^(check_rules {name} final\.def: (\d+) passed, (\d+) missed)$")
    return found


def target_checks(build):
    found = {}
    for level, name in ((LANE, "partition"), (TOP, "top")):
        found[level] = verdict_log(build, f"checks/check_targets_{level}_final.log", f"target check of {level}",
                                   rf"^(check_targets {name} final\.def: (\d+) passed, (\d+) missed)$")
    return found


def model_checks(build):
    corners = {}
    for corner in ("SS", "FF"):
        relative = f"models/models_{corner}.log"
        text = build.text(relative, f"model check at {corner}")
        if text is None:
            continue
        groups = re.findall(r"^(\w+_(?:setup|hold|output)) +(\d+) +([\d.]+) +(\d+) +(\d+)$", text, re.M)
        verdict = build.line(relative, rf"^((pass|MISS) +models {corner}: (\d+) arcs.*?(\d+) misses)", "model verdict", text)
        if not groups:
            build.gap(f"{relative}: no table of arc groups")
        elif verdict:
            corners[corner] = {"groups": groups, "verdict": verdict}
    return corners


# The project's scan check judges the stored record again, writing nothing.
def scan_checks(build):
    found = {}
    for level in LEVELS:
        work = build.root / "scan" / f"shift_{level}"
        for name in ("plan.json", "patterns.txt", "record.txt"):
            build.path(f"scan/shift_{level}/{name}", f"scan shift of {level}")
        if not all((work / name).is_file() for name in ("plan.json", "patterns.txt", "record.txt")):
            continue
        result = subprocess.run([sys.executable, str(HERE / "scan_shift.py"), "judge", "--work", str(work),
                                 "--record", str(work / "record.txt"), "--label", level],
                                capture_output=True, text=True)
        chains = re.findall(r"^(pass|MISS) +(\d+) +(\d+) +(\S+) +(\S+) +(\S+)", result.stdout, re.M)
        verdict = re.search(rf"^scan shift {level}: (\d+) of (\d+) chains pass over (\d+) cycles$", result.stdout, re.M)
        if result.returncode not in (0, 1) or not verdict or not chains:
            build.gap(f"scan/shift_{level}: the scan record gave no verdict ({(result.stderr or result.stdout).strip()[-200:]})")
            continue
        found[level] = {"chains": chains, "verdict": verdict.groups()}
    return found


def reset_checks(build):
    found = {}
    for level in LEVELS:
        for netlist, label in (("synth", "synthesized"), ("stitched", "stitched")):
            relative = f"scan/reset_{level}_{netlist}/simulation.log"
            text = build.text(relative, f"four-state reset run of the {label} {level}")
            if text is None:
                continue
            lines = text.splitlines()
            if reset_x.VERDICT_PASS in lines:
                found[(level, label)] = "pass"
            elif any(line.startswith("MISS") for line in lines) and any(reset_x.VERDICT_MISS in line for line in lines):
                found[(level, label)] = "MISS"
            else:
                build.gap(f"{relative}: no verdict, the simulation did not run to its end")
    return found


def equivalence(build):
    found = {}
    for level in LEVELS:
        code = build.text(f"eq/{level}/exit_code", f"equivalence of {level}")
        if code is None:
            continue
        if not re.fullmatch(r"\d+\s*", code):
            build.gap(f"eq/{level}/exit_code: reads '{code.strip()}'")
            continue
        found[level] = {0: "equivalent", 1: "different"}.get(int(code), f"no verdict (exit {int(code)})")
    return found


def flow_results(build):
    found = {}
    for level in LEVELS:
        violations = build.line(f"{level}/route.log", r"^router violations: (\d+)$", "router violations",
                                build.text(f"{level}/route.log", f"routing log of {level}"))
        summary = build.line(f"{level}/reports/final.summary.csv",
                             rf"^{level},final,(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(\d+),([\d.]+)$",
                             "the final stage", build.text(f"{level}/reports/final.summary.csv", f"flow summary of {level}"))
        if violations is not None and summary:
            found[level] = {"violations": int(violations), "summary": summary}
    return found


def input_capacitance(build):
    relative = f"{TOP}/views/{TOP}_SS.lib"
    text = build.text(relative, "SS timing model of the top")
    if text is None:
        return None
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", text, re.I):
        return build.gap(f"{relative}: capacitance not given in fF")
    ports = {}
    starts = [(match.start(), match[1]) for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
        head = text[start:end].split("timing()")[0]
        if not re.search(r"^\s*direction : input;", head, re.M):
            continue
        value = re.search(r"^\s*capacitance : ([\d.]+);", head, re.M)
        if not value:
            build.gap(f"{relative}: input {name} has no capacitance")
            continue
        ports.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(float(value[1]))
    if not ports:
        return build.gap(f"{relative}: no input pin")
    return ports


# Each SRAM's Liberty power on the workload, from the sign-off's own table
def sram_power(build, report):
    relative = f"signoff/{LANE}/power/instances.tsv"
    path = build.path(relative, "power of each instance of the partition")
    if path is None or report is None:
        return None
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[0][:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        return build.gap(f"{relative}: not the table of instance power")
    macros = [(row[0], *map(float, row[2:6])) for row in rows[1:] if len(row) >= 6 and row[1] == SRAM]
    if not macros:
        return build.gap(f"{relative}: no {SRAM}")
    limits = tomllib.loads((HERE.parent / "signoff" / f"{LANE}.limits.toml").read_text())
    added = limits.get("power", {}).get("macro_mw", {}).get(SRAM)
    if added is None:
        return build.gap(f"signoff/{LANE}.limits.toml: no power.macro_mw for {SRAM}")
    liberty = sum(row[4] for row in macros) * 1e3
    counted = report["figures"].get("macro_power_mw")
    if not isinstance(counted, (int, float)) or abs(liberty + added * len(macros) - counted) > 0.01:
        return build.gap(f"{relative}: {len(macros)} SRAMs at {liberty:.3f} mW of Liberty power and {added} mW each "
                         f"do not make the report's macro power of {counted} mW")
    return {"macros": macros, "added": added, "counted": counted}


def manifest(build):
    path = build.root / "handoff" / "manifest.toml"
    if not path.is_file():
        return None
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        return build.gap(f"handoff/manifest.toml: not TOML ({error})")


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------

class Document:
    def __init__(self):
        self.lines = []
        self.tables = 0

    def add(self, *lines):
        self.lines.extend(lines)

    def heading(self, text, rule):
        self.add(text, rule * len(text), "")

    def paragraph(self, text):
        words, line = text.split(), ""
        for word in words:
            if line and len(line) + 1 + len(word) > 76:
                self.add(line)
                line = word
            else:
                line = f"{line} {word}" if line else word
        self.add(line, "")

    def table(self, title, intro, header, rows):
        self.tables += 1
        self.paragraph(intro)
        rows = [[str(cell) for cell in row] for row in rows]
        widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
        rule = "   " + "  ".join("=" * width for width in widths)
        self.add(f".. table:: Table {SECTION}.{self.tables}. {title}", "", rule)
        self.add(("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths))).rstrip(), rule)
        for row in rows:
            self.add(("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
        self.add(rule, "")
        return f"Table {SECTION}.{self.tables}"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def checks_table(document, reports):
    names = list(dict.fromkeys(name for level in LEVELS for name in reports[level]["checks"]))
    rows = []
    for name in names:
        row = [name]
        for level in LEVELS:
            check = reports[level]["checks"].get(name)
            if check is None:
                row.append("not in the report")
                continue
            passed = sum(item.get("status") == "pass" for item in check.get("items", []))
            total = len(check.get("items", []))
            row.append(f"{check['status']}, {passed} of {total} items" if total else check["status"])
        rows.append(row)
    document.table("Sign-off checks", f"Table {SECTION}.{document.tables + 1} gives the status of every check of each level's sign-off run "
                   "with the count of its items that passed.", ["check", literal(LANE), literal(TOP)], rows)


def history_table(document, history, values, release, notices):
    earlier = [column for column in history[0] if column.startswith("release ") and column != f"release {release}"]
    rows = []
    for row in history:
        key = row["key"]
        if key not in values:
            raise Unreadable(f"release history: no figure of this build for the key {key}")
        if f"release {release}" in row:
            notices.append(f"{key}: {'agrees with' if row[f'release {release}'] == values[key] else 'differs from'} "
                           f"the release history ({row[f'release {release}']} against {values[key]})")
        rows.append([row["figure"]] + [row[column] for column in earlier] + [values[key]])
    unlisted = sorted(set(values) - {row["key"] for row in history})
    if unlisted:
        raise Unreadable(f"release history: no row for {', '.join(unlisted)}")
    latest = "is not yet read" if set(values.values()) == {"not yet read"} else "comes from this build"
    document.table("Changes between releases",
                   f"Table {SECTION}.{document.tables + 1} gives the figures that changed between releases. The "
                   f"columns of the earlier releases come from their run records, kept in ``doc/release_history.csv``, "
                   f"and the column of release {release} {latest}.", ["figure"] + earlier + [f"release {release}"], rows)


def header(build, release, commit):
    document = Document()
    if build is None:
        origin, source = "with no build read yet", "The release build has not been read yet, so this section gives no figure of it."
    else:
        origin = f"from the build of {commit or 'an unknown commit'} in {build.root.resolve()}"
        source = (f"They were written from the sign-off reports and check logs of the release {release} build, "
                  f"{'commit ' + literal(commit) if commit else 'which has no hand-off manifest'}.")
    document.add("..", "   " + "=" * 74, f"   release_figures.rst    Figures of release {release}", "   " + "=" * 74, "",
                 f"   Generated by scripts/release_figures.py {origin}.",
                 "   Do not edit by hand. Run the script on the build again.", "")
    document.heading(f"{SECTION}. Figures of release {release}", "=")
    document.paragraph(f"The tables of this section are written by ``scripts/release_figures.py`` and are not "
                       f"edited by hand. {source} Each table names the run that gave its figures.")
    document.heading(f"{SECTION}.1 Changes between releases", "-")
    return document


# Before the release build is read, the new column says so.
def pending(release, history):
    document = header(None, release, None)
    values = {row["key"]: "not yet read" for row in history}
    history_table(document, history, values, release, [])
    return "\n".join(document.lines).rstrip() + "\n"


def write(build, release, history):
    reports = {level: read_report(build, level) for level in LEVELS}
    flat, rules, targets = flat_timing(build), rule_checks(build), target_checks(build)
    models, scan, resets = model_checks(build), scan_checks(build), reset_checks(build)
    equal, flow, pins = equivalence(build), flow_results(build), input_capacitance(build)
    handoff = manifest(build)
    if build.gaps:
        return None
    sram = sram_power(build, reports[LANE])

    # Sign-off items
    drops, skews, slews, paths = {}, {}, {}, {}
    for level in LEVELS:
        report = reports[level]
        for rail in ("VDD", "VSS"):
            drops[level, rail] = item_text(build, level, report, "ir", f"drop/{rail}",
                                           r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
        for name, item in items(report, "clocks").items():
            if name.startswith("port_skew/func/"):
                skews[level, name] = item_text(build, level, report, "clocks", name,
                                               r"^([\d.]+) ns \(at most ([\d.]+)\), .* mean ([\d.]+); (\d+) of (\d+) port registers over$")
        slews[level] = item_text(build, level, report, "clocks", "slew/func/TT",
                                 r"^([\d.]+) ps \(at most ([\d.]+)\), \S+; (\d+) of (\d+) pins over$")
        for kind in ("setup", "output_setup", "hold", "output_hold"):
            for corner in ("SS", "TT", "FF"):
                paths[level, kind, corner] = item_text(build, level, report, "slack", f"{kind}/func/{corner}",
                                                       r"^(-?[\d.]+) ns \(at least [-\d.]+\), (\S+) to (\S+)$")
        paths[level, "setup", "shift"] = item_text(build, level, report, "slack", "setup/shift/SS",
                                                   r"^(-?[\d.]+) ns \(at least [-\d.]+\), (\S+) to (\S+)$")
    if build.gaps:
        return None
    lane, top = reports[LANE]["figures"], reports[TOP]["figures"]
    # Figures of the table of changes
    commit = handoff["commit"][:7] if handoff else None
    values = {
        "commit": literal(commit) if commit else "no hand-off manifest",
        "partition_verdict": f"{reports[LANE]['verdict']}{' (release)' if reports[LANE]['release'] else ''}, "
                             f"{[c['status'] for c in reports[LANE]['checks'].values()].count('pass')} passed",
        "top_verdict": f"{reports[TOP]['verdict']}{' (release)' if reports[TOP]['release'] else ''}, "
                       f"{[c['status'] for c in reports[TOP]['checks'].values()].count('pass')} passed",
        "partition_cells": number(lane["placed_cells"]),
        "partition_slack": f"{ps(lane['setup_slack_func_SS_ns'])}, {ps(lane['hold_slack_ns'])}",
        "top_cells": number(top["placed_cells"]),
        "top_cell_area": f"{number(top['cell_area_um2'], 1)} um2",
        "top_wire_length": f"{number(top['wire_length_um'])} um",
        "top_slack": f"{ps(top['setup_slack_func_SS_ns'])}, {ps(top['hold_slack_ns'])}",
        "top_flow_slack": f"{signed(flow[TOP]['summary'][0])}, {signed(flow[TOP]['summary'][2])}",
        "flat_SS": f"{signed(flat['SS']['timing'][0])}, {signed(flat['SS']['timing'][2])}",
        "flat_FF": f"{signed(flat['FF']['timing'][0])}, {signed(flat['FF']['timing'][2])}",
        "skew": f"{flat['SS']['skew'][3]} ps, {flat['FF']['skew'][3]} ps",
        "clk_mean_SS": f"{float(skews[TOP, 'port_skew/func/SS/clk'][1][2]) * 1e3:.1f} ps",
        "top_drop": f"{float(drops[TOP, 'VDD'][1][0]):.2f}%, {float(drops[TOP, 'VSS'][1][0]):.2f}%",
        "block_power": f"{top['power_mw']:.1f} mW",
        "model_largest": f"{max(float(g[2]) for g in models['SS']['groups']):.2f} ps, "
                         f"{max(float(g[2]) for g in models['FF']['groups']):.2f} ps",
    }
    document = header(build, release, commit)
    notices = []
    history_table(document, history, values, release, notices)
    document.values = values

    # Verdicts
    document.heading(f"{SECTION}.2 Verdicts", "-")
    rows = []
    for level in LEVELS:
        report = reports[level]
        states = [check["status"] for check in report["checks"].values()]
        counted = ", ".join(f"{states.count(state)} {state}" for state in dict.fromkeys(states))
        rows.append([literal(level), f"SIGNOFF {report['verdict']}", "yes" if report["release"] else "no", counted,
                     ", ".join(report.get("not_run") or []) or "none"])
    document.table("Sign-off verdicts", f"Table {SECTION}.{document.tables + 1} gives the verdict of each level's sign-off run and "
                   "the count of its checks by status.", ["level", "verdict", "release bars", "checks", "not run"], rows)
    checks_table(document, reports)
    if handoff:
        rows = [["commit", literal(handoff.get("commit", "not given")), literal(handoff.get("commit", "not given"))],
                ["worktree", handoff.get("worktree", "not given"), handoff.get("worktree", "not given")]]
        blocks = {block.get("name"): block for block in handoff.get("block", [])}
        for key, label in (("signoff", "sign-off verdict"), ("signoff_run", "files read by the sign-off"), ("rules", "rule report")):
            rows.append([label] + [plain(blocks.get(level, {}).get(key, "not given")) for level in LEVELS])
        rows.append(["files handed off"] + [str(len(blocks.get(level, {}).get("file", []))) for level in LEVELS])
        document.table("Hand-off manifest", f"Table {SECTION}.{document.tables + 1} gives what the hand-off manifest of the build "
                       "states for each level.", ["entry", literal(LANE), literal(TOP)], rows)
    else:
        document.table("Hand-off manifest", f"Table {SECTION}.{document.tables + 1} would give what the hand-off "
                       "manifest states for each level, but the build has none.", ["entry", literal(LANE), literal(TOP)],
                       [["manifest", "not in the build", "not in the build"]])

    # Outline and cells
    document.heading(f"{SECTION}.3 Outline, cells and utilization", "-")
    rows = [["die", f"{lane['die_width_um']:.3f} x {lane['die_height_um']:.3f} um", f"{number(top['die_width_um'], 3)} x {top['die_height_um']:.3f} um"],
            ["die area", f"{number(lane['die_area_um2'], 1)} um2", f"{number(top['die_area_um2'], 1)} um2"],
            ["core", f"{lane['core_width_um']:.3f} x {lane['core_height_um']:.3f} um", f"{number(top['core_width_um'], 3)} x {top['core_height_um']:.3f} um"],
            ["synthesized cells", number(lane["synth_cells"]), number(top["synth_cells"])],
            ["registers", number(lane["registers"]), number(top["registers"])],
            ["placed cells", number(lane["placed_cells"]), f"{number(top['placed_cells'])} of the top's own"],
            ["cell area", f"{number(lane['cell_area_um2'], 1)} um2", f"{number(top['cell_area_um2'], 1)} um2"],
            ["macro area", f"{number(lane['macro_area_um2'], 1)} um2", f"{number(top['macro_area_um2'], 1)} um2"],
            ["utilization", f"{lane['utilisation_pct']:.1f}%", f"{top['utilisation_pct']:.1f}%"]]
    document.table("Outline and cells", f"Table {SECTION}.{document.tables + 1} gives the outline, cells and utilization "
                   "that each level's sign-off measured on its final layout.", ["figure", literal(LANE), literal(TOP)], rows)
    rows = [[literal(level), state, name, plain(text)] for level in LEVELS for state, name, text in targets[level]["lines"]]
    rows += [[literal(level), "verdict", "", plain(targets[level]["verdict"][0])] for level in LEVELS]
    document.table("Target check", f"Table {SECTION}.{document.tables + 1} gives the lines of the target check "
                   "(utilization, channels and SLVT share) on both final layouts.", ["level", "result", "target", "measured"], rows)

    # Timing
    document.heading(f"{SECTION}.4 Timing", "-")
    rows = []
    for level in LEVELS:
        figures = reports[level]["figures"]
        for mode in ("func", "shift"):
            rows.append([literal(level), mode] + [f"{ps(figures[f'setup_slack_{mode}_{corner}_ns'])} / {ps(figures[f'hold_slack_{mode}_{corner}_ns'])}"
                                                  for corner in ("SS", "TT", "FF")])
    document.table("Sign-off slack", f"Table {SECTION}.{document.tables + 1} gives the worst setup and hold slack "
                   "of each level's sign-off in each mode and corner. The top times each partition by its Liberty model.",
                   ["level", "mode", "SS setup / hold", "TT setup / hold", "FF setup / hold"], rows)
    rows = []
    for level in LEVELS:
        for kind in ("setup", "output_setup", "hold", "output_hold"):
            for corner in ("SS", "TT", "FF"):
                status, (slack, start, end) = paths[level, kind, corner]
                rows.append([literal(level), kind.replace("_", " "), corner, ps(float(slack)), literal(start), literal(end)])
        status, (slack, start, end) = paths[level, "setup", "shift"]
        rows.append([literal(level), "setup, shift mode", "SS", ps(float(slack)), literal(start), literal(end)])
    document.table("Worst paths", f"Table {SECTION}.{document.tables + 1} gives the worst path of each kind in "
                   "functional mode, as the sign-off's slack check names it, and the worst setup path in shift mode.",
                   ["level", "path", "corner", "slack", "from", "to"], rows)
    rows = []
    for corner, found in flat.items():
        setup, setup_total, hold, hold_total = found["timing"]
        low, high, count, spread, limit = found["skew"]
        rows.append([corner, signed(setup), signed(hold), f"{low} to {high} ps", number(int(count)), f"{spread} ps ({limit} ps)", found["verdict"]])
    flat_table = document.table("Flat timing", f"Table {SECTION}.{document.tables + 1} gives the flat timing check, which links "
                   "both routed levels with their own parasitics. The skew is the spread of ``clk`` latency over every "
                   "register and SRAM clock pin of both levels. TT was not run.",
                   ["corner", "setup", "hold", "clk latency", "clock pins", "skew (limit)", "result"], rows)
    rows = []
    for level in LEVELS:
        status, summary = flow[level]["violations"], flow[level]["summary"]
        rows.append([literal(level), signed(summary[0]), signed(summary[2]), number(int(summary[4])), str(status)])
    document.table("Flow results", f"Table {SECTION}.{document.tables + 1} gives the final stage of each level's "
                   "layout flow, timed on the flow's own extraction, and the router's violation count.",
                   ["level", "setup", "hold", "cells", "router violations"], rows)

    # Clocks
    document.heading(f"{SECTION}.5 Clocks", "-")
    rows = []
    for level in LEVELS:
        clocks = ("clk", "cfg_clk") if level == TOP else ("clk",)
        for clock in clocks:
            row = [literal(level), literal(clock)]
            for corner in ("SS", "TT", "FF"):
                found = skews.get((level, f"port_skew/func/{corner}/{clock}"))
                if found is None:
                    raise Unreadable(f"signoff/{level}/report.json: no item clocks/port_skew/func/{corner}/{clock}")
                status, (skew, limit, mean, over, count) = found
                row.append(f"{float(mean) * 1e3:.1f} ps, {float(skew) * 1e3:.1f} ps")
            row.append(f"{count}, limit {float(limit) * 1e3:.2f} ps")
            rows.append(row)
    document.table("Clock arrival", f"Table {SECTION}.{document.tables + 1} gives, in functional mode, the mean "
                   "clock arrival at each level's own registers, the port budgets' reference, and how far the port "
                   "register farthest from it lies.", ["level", "clock", "SS mean, farthest", "TT mean, farthest",
                                                        "FF mean, farthest", "port registers"], rows)
    rows = []
    for level in LEVELS:
        status, (slew, limit, over, count) = slews[level]
        rows.append([literal(level), f"{float(slew):.1f} ps (limit {limit} ps)", number(int(count)),
                     f"{reports[level]['figures']['clock_skew_ns'] * 1e3:.0f} ps"])
    document.table("Clock slew and skew of each level", f"Table {SECTION}.{document.tables + 1} gives the worst "
                   "clock-pin slew at TT and the sign-off's skew over each level's own registers. The skew across the "
                   f"hierarchy is that of {flat_table}.", ["level", "worst slew at TT", "clock pins", "skew, own registers"], rows)

    # Power and drop
    document.heading(f"{SECTION}.6 Power and IR drop", "-")
    rows = []
    for key, label in (("power_mw", "total"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                       ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
                       ("combinational_power_mw", "combinational"), ("macro_power_mw", "macros")):
        rows.append([label, f"{lane[key]:.2f} mW", f"{top[key]:.2f} mW"])
    rows.append(["workload energy", f"{number(lane['workload_energy_nj'], 1)} nJ in {number(lane['workload_ns'], 2)} ns",
                 f"{number(top['workload_energy_nj'], 1)} nJ in {number(top['workload_ns'], 2)} ns"])
    document.table("Power at the workload", f"Table {SECTION}.{document.tables + 1} gives the power of each level at TT "
                   "on the workload run. The top's macros are the eight partitions, each counted with the total of "
                   "the partition's own run, and the top's internal, switching and leakage parts hold its own cells only.",
                   ["part", literal(LANE), literal(TOP)], rows)
    rows = [[literal(name), f"{internal * 1e3:.3f} mW", f"{switching * 1e3:.3f} mW", f"{leakage * 1e3:.3f} mW",
             f"{total * 1e3:.3f} mW", f"{sram['added']} mW", f"{total * 1e3 + sram['added']:.3f} mW"]
            for name, internal, switching, leakage, total in sram["macros"]]
    rows.append(["all, one partition", "", "", "", f"{sum(row[4] for row in sram['macros']) * 1e3:.3f} mW",
                 f"{sram['added'] * len(sram['macros'])} mW", f"{sram['counted']:.3f} mW"])
    document.table("SRAM power of one partition", f"Table {SECTION}.{document.tables + 1} gives the power of each "
                   "SRAM of the partition, as its Liberty model gives it on the workload, and the power that the "
                   "partition's sign-off limits add to each SRAM. The sum is what the partition's power and IR drop count.",
                   ["SRAM", "internal", "switching", "leakage", "Liberty total", "added", "counted"], rows)
    rows = []
    for level in LEVELS:
        for rail in ("VDD", "VSS"):
            status, (percent, limit, millivolts, where, x, y) = drops[level, rail]
            rows.append([literal(level), rail, f"{float(percent):.2f}% ({millivolts} mV)", f"{limit}%", f"{literal(where)} ({x}, {y})"])
    for rail in ("VDD", "VSS"):
        total = sum(float(drops[level, rail][1][0]) for level in LEVELS)
        rows.append(["both levels", rail, f"{total:.2f}%", "3%", "sum of the two levels"])
    document.table("Static IR drop", f"Table {SECTION}.{document.tables + 1} gives the static drop of each rail at "
                   "each level, at the power of the workload, with the worst place in each level's own coordinates.",
                   ["level", "rail", "drop", "budget", "worst place (um)"], rows)

    # Wiring
    document.heading(f"{SECTION}.7 Wiring", "-")
    layers = [f"M{index}" for index in range(1, 10)]
    rows = [["total", f"{number(lane['wire_length_um'])} um", f"{number(top['wire_length_um'])} um"]]
    rows += [[layer, f"{number(lane.get(f'wire_length_{layer}_um', 0))} um", f"{number(top.get(f'wire_length_{layer}_um', 0))} um"]
             for layer in layers if lane.get(f"wire_length_{layer}_um") or top.get(f"wire_length_{layer}_um")]
    rows += [["vias", number(lane["vias"]), number(top["vias"])],
             ["router-rule violations at sign-off", str(lane["router_violations"]), str(top["router_violations"])]]
    document.table("Wire length", f"Table {SECTION}.{document.tables + 1} gives the routed wire length of each level "
                   "by layer, as the sign-off measured it.", ["figure", literal(LANE), literal(TOP)], rows)
    rows = [[literal(level), state, name, plain(text)] for level in LEVELS for state, name, text in rules[level]["lines"]]
    rows += [[literal(level), "verdict", "", plain(rules[level]["verdict"][0])] for level in LEVELS]
    document.table("Rule check", f"Table {SECTION}.{document.tables + 1} gives the lines of the rule check (reserved "
                   "tracks, padding, clock layers and both abstracts) on the final layouts.",
                   ["level", "result", "rule", "measured"], rows)

    # Own checks
    document.heading(f"{SECTION}.8 Models, pins, scan, reset and equivalence", "-")
    rows = []
    for corner, found in models.items():
        for group, arcs, largest, misses, missing in found["groups"]:
            rows.append([corner, group, number(int(arcs)), f"{largest} ps", misses, missing])
        rows.append([corner, f"all, {found['verdict'][1]}", number(int(found["verdict"][2])), "", found["verdict"][3], ""])
    document.table("Model check", f"Table {SECTION}.{document.tables + 1} gives the check of the top's SS and FF "
                   "Liberty models against the routed top. An arc passes within 2% or 2 ps. The TT model was not checked.",
                   ["corner", "group", "arcs", "largest difference", "misses", "no arc"], rows)
    rows = []
    for base in sorted(pins):
        values = pins[base]
        low, high = min(values), max(values)
        rows.append([literal(base), f"{low:.2f} fF" if len(values) == 1 else f"{low:.2f} to {high:.2f} fF", str(len(values))])
    document.table("Input pin capacitance at SS", f"Table {SECTION}.{document.tables + 1} gives the capacitance of "
                   "the top's inputs in its SS Liberty model, the one the hand-off carries.", ["pins", "capacitance", "bits"], rows)

    rows = []
    for level in LEVELS:
        for state, chain, report, measured, inverted, through in scan[level]["chains"]:
            rows.append([literal(level), chain, number(int(report)), number(int(measured)) if measured.isdigit() else measured,
                         inverted, literal(through) if through != "-" else "", state])
    document.table("Scan chains", f"Table {SECTION}.{document.tables + 1} gives each scan chain as the scan shift "
                   "check measured it in the routed netlists, against the length of the flow's chain report.",
                   ["level", "chain", "length", "measured", "output inverted", "through", "result"], rows)
    rows = [[literal(level), f"{passed} of {total} chains over {number(int(cycles))} cycles"]
            for level in LEVELS for passed, total, cycles in [scan[level]["verdict"]]]
    rows += [[f"{literal(level)}, {label} netlist", f"control outputs known after reset: {resets[level, label]}"]
             for level in LEVELS for label in ("synthesized", "stitched")]
    rows += [[f"{literal(level)}, routed netlist against the RTL", f"equivalence: {equal[level]}"] for level in LEVELS]
    document.table("Scan, reset and equivalence", f"Table {SECTION}.{document.tables + 1} gives the verdicts of the "
                   "scan shift, four-state reset and equivalence checks.", ["netlist", "result"], rows)

    # Notes of the sign-off
    document.heading(f"{SECTION}.9 Notes of the sign-off", "-")
    rows = [[literal(level), name, plain(note)] for level in LEVELS for name, check in reports[level]["checks"].items()
            for note in check.get("notes", [])]
    document.table("Sign-off notes", f"Table {SECTION}.{document.tables + 1} gives the notes of each sign-off check, "
                   "which say what the check left out or assumed.", ["level", "check", "note"], rows)
    return "\n".join(document.lines).rstrip() + "\n", notices, document.values


def main():
    parser = argparse.ArgumentParser(description="Writes the figure tables of a release from its build.")
    parser.add_argument("build", nargs="?", help="build folder of the release")
    parser.add_argument("--release", required=True, help="release name, for example 1.2")
    parser.add_argument("--pending", action="store_true", help="write the table of changes alone, before the build exists")
    parser.add_argument("--keep", action="store_true", help="also keep this release's column in the release history")
    parser.add_argument("--out", default=str(HERE.parent / "doc" / "release_figures.rst"))
    parser.add_argument("--history", default=str(HERE.parent / "doc" / "release_history.csv"))
    args = parser.parse_args()

    with open(args.history, newline="") as handle:
        history = list(csv.DictReader(handle))
    if args.pending:
        pathlib.Path(args.out).write_text(pending(args.release, history))
        print(f"release_figures: wrote {args.out} with the figures of release {args.release} marked not yet read")
        return 0
    if not args.build or not pathlib.Path(args.build).is_dir():
        sys.exit(f"release_figures: {args.build} is not a build folder")
    build = Build(args.build)
    try:
        result = write(build, args.release, history)
    except (Unreadable, KeyError, ValueError, TypeError) as error:
        build.gap(f"{type(error).__name__}: {error}")
        result = None
    if build.gaps or result is None:
        for gap in build.gaps:
            print(f"release_figures: {gap}", file=sys.stderr)
        print(f"release_figures: {len(build.gaps)} inputs missing or not understood in {args.build}; "
              f"{args.out} was not written", file=sys.stderr)
        return 1
    text, notices, values = result
    for notice in notices:
        print(f"release_figures: {notice}", file=sys.stderr)
    pathlib.Path(args.out).write_text(text)
    print(f"release_figures: wrote {args.out} from {args.build}, {text.count('.. table::')} tables")

    # The next release's table of changes reads this column from the history.
    if args.keep:
        column = f"release {args.release}"
        for row in history:
            row[column] = values[row["key"]]
        with open(args.history, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(history[0]), lineterminator="\n")
            writer.writeheader()
            writer.writerows(history)
        print(f"release_figures: kept the column {column} in {args.history}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
