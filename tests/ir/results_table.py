#!/usr/bin/env python3
# Hold and IR drop results table

import argparse
import json
import os
import re
import sys

LEVELS = {"ime_engine": "engine", "wendover_ime": "top"}
MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="the run that made the inputs, as the runs table names it")
parser.add_argument("--signoff-run", help="the run of the sign-off reports, if not --run")
parser.add_argument("--flat-run", help="the run of the flat timing logs, if not --run")
parser.add_argument("--ir-run", help="the run of the IR drop logs, if not --run")
parser.add_argument("--signoff-dir", default="build/signoff")
parser.add_argument("--flat-dir", default="build/flat")
parser.add_argument("--ir-dir", default="build/ir")
parser.add_argument("--picture", help="the IR picture, relative to the document's folder")
parser.add_argument("--out", default="doc/results.rst")
arguments = parser.parse_args()
if not arguments.run.strip():
    print("RESULTS FAIL: no run named (RUN=...)")
    sys.exit(1)
runs = {source: getattr(arguments, f"{source}_run") or arguments.run for source in ("signoff", "flat", "ir")}
problems = []


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return None


def slack_ps(text):
    return f"{1000 * text:+.1f} ps"


# Read the hold items of each level's sign-off report
# An item's text gives the worst slack, and the count of failing endpoints when some fail. Register
# hold and output hold are taken together.
hold = {}
notes = {}
signoff_ir = {}
for level in LEVELS:
    path = f"{arguments.signoff_dir}/{level}/report.json"
    text = read(path)
    if text is None:
        continue
    try:
        report = json.loads(text)
        slack = report["checks"]["slack"]
    except (ValueError, KeyError):
        problems.append(f"{path} has no slack check")
        continue
    notes[level] = " ".join(slack.get("notes", []))
    drops = {item.get("name"): item for item in report["checks"].get("ir", {}).get("items", [])}
    for net in ("VDD", "VSS"):
        item = drops.get(f"drop/{net}")
        match = re.match(r"([0-9.eE+-]+) % \(at most ([0-9.eE+-]+)\)", item.get("text", "")) if item else None
        if not match or item.get("status") == "error":
            problems.append(f"{path} has no ir item drop/{net}")
            continue
        signoff_ir[level, net] = (item["status"], float(match.group(1)), float(match.group(2)))
    for mode in MODES:
        for corner in CORNERS:
            found = [item for item in slack.get("items", [])
                     if item.get("name") in (f"hold/{mode}/{corner}", f"output_hold/{mode}/{corner}")]
            if not found:
                problems.append(f"{path} has no hold/{mode}/{corner} item")
                continue
            worst, failing = None, 0
            for item in found:
                match = re.match(r"(-?[0-9.eE+-]+) ns \(at least", item.get("text", ""))
                if item.get("status") == "error" or not match:
                    problems.append(f"{path}: {item.get('name')} gives no slack ({item.get('text', '')[:80]})")
                    break
                value = float(match.group(1))
                worst = value if worst is None else min(worst, value)
                count = re.search(r"; (\d+) of \d+ endpoints miss", item["text"])
                failing += int(count.group(1)) if count else 0
            else:
                hold[level, mode, corner] = (worst, failing)

# Read the flat timing sessions
# The session's line gives hold WNS and TNS; a count of failing endpoints is taken where the log has one.
flat = {}
for mode in MODES:
    for corner in CORNERS:
        path = f"{arguments.flat_dir}/{mode}_{corner}/sta.log"
        text = read(path)
        if text is None:
            continue
        match = re.search(rf"^FLAT (?:PASS|FAIL) {mode} {corner}: .*hold WNS (-?[0-9.]+) TNS (-?[0-9.]+) ps", text, re.M)
        if not match:
            problems.append(f"{path} has no FLAT line with hold slack")
            continue
        count = re.search(r"^hold endpoints failing: (\d+)", text, re.M)
        flat[mode, corner] = (float(match.group(1)) / 1000, float(match.group(2)),
                              int(count.group(1)) if count else None)

# Read the IR drop logs of each mode
# Each level's line gives both rails, the limit at 1.25 times the power, the power and what the
# figure rests on. The both-level step adds the levels, and judges capture as bursts of pulses.
ir = {}
for mode in MODES:
    name = mode.upper()
    both_path = f"{arguments.ir_dir}/{mode}/both_levels.log"
    both_text = read(both_path) or ""
    for level in LEVELS:
        path = f"{arguments.ir_dir}/{mode}/{level}/{mode}_ir.log"
        text = read(path)
        if text is None:
            continue
        kind = "CONTINUOUS" if mode == "capture" else "(PASS|FAIL)"
        match = re.search(rf"^IR {name} {kind} {level}: VDD ([0-9.]+)%, VSS ([0-9.]+)% (?:against ([0-9.]+)% )?"
                          r"at [0-9.]+ times ([0-9.]+) mW \((.*)\)$", text, re.M)
        if not match:
            problems.append(f"{path} has no IR {name} line of {level}")
            continue
        figures = match.groups()[-5:]
        if mode == "capture":
            burst = re.search(rf"^IR {name} (PASS|FAIL) {level}: VDD ([0-9.]+)%, VSS ([0-9.]+)% against ([0-9.]+)% "
                              r"\((.*)\)$", both_text, re.M)
            if not burst:
                problems.append(f"{both_path} has no IR {name} line of {level}")
                continue
            verdict, vdd, vss, limit, how = burst.groups()
            ir[level, mode] = (verdict, vdd, vss, limit, f"{figures[3]} mW without end",
                               f"{how}; continuous VDD {figures[0]}%, VSS {figures[1]}%; {figures[4]}")
        else:
            verdict = re.search(rf"^IR {name} (PASS|FAIL) {level}", text, re.M).group(1)
            vdd, vss, limit, power, basis = figures
            ir[level, mode] = (verdict, vdd, vss, limit, f"{power} mW", basis)
    if both_text:
        match = re.search(rf"^IR {name} (PASS|FAIL) both levels: VDD ([0-9.]+)%, VSS ([0-9.]+)% against ([0-9.]+)% "
                          r"\((.*)\)$", both_text, re.M)
        if not match:
            problems.append(f"{both_path} has no IR {name} line of both levels")
        else:
            verdict, vdd, vss, limit, how = match.groups()
            power = ir.get(("wendover_ime", mode), ("",) * 6)[4]
            ir["both", mode] = (verdict, vdd, vss, limit, power, f"the engine's worst drop and the top's at the "
                                f"worst engine, {how}")

if arguments.picture and not os.path.isfile(os.path.join(os.path.dirname(arguments.out), arguments.picture)):
    problems.append(f"{os.path.join(os.path.dirname(arguments.out), arguments.picture)}: no such picture")
if problems:
    for problem in problems:
        print(f"missing: {problem}")
    print(f"RESULTS FAIL: {len(problems)} inputs missing or unread, {arguments.out} not written")
    sys.exit(1)


# Write the document
def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def estimate(level):
    parts = []
    if "typical only" in notes.get(level, ""):
        parts.append("SRAM timing views typical only")
    if level == "wendover_ime":
        parts.append("engines by their timing view")
    return f" ({', '.join(parts)}: estimates)" if parts else ""


hold_rows = []
for level, name in LEVELS.items():
    for mode in MODES:
        row = [name, f"``{mode}``"]
        for corner in CORNERS:
            worst, failing = hold[level, mode, corner]
            row += [slack_ps(worst), str(failing)]
        hold_rows.append(row + [f"{runs['signoff']}, sign-off{estimate(level)}"])
for mode in MODES:
    row = ["both levels, flat", f"``{mode}``"]
    for corner in CORNERS:
        worst, total, failing = flat[mode, corner]
        row += [slack_ps(worst), f"{failing}" if failing is not None else f"not counted (TNS {total:.1f} ps)"]
    hold_rows.append(row + [f"{runs['flat']}, ``make flat-timing``"])

ir_rows = []
for level, name in list(LEVELS.items()) + [("both", "both levels")]:
    for mode in MODES:
        verdict, vdd, vss, limit, power, basis = ir[level, mode]
        basis = re.sub(r"extracted wires from \S+", "extracted wires", basis)
        ir_rows.append([name, f"``{mode}``", f"{vdd}%", f"{vss}%", f"{limit}%", power, f"{verdict}; {basis}",
                        f"{runs['ir']}, ``make ir-{mode}``"])

lines = [
    "Results",
    "=======",
    "",
    "This page is generated by ``tests/ir/results_table.py`` (``make results-table RUN=...``) from the",
    "sign-off reports, the flat timing logs and the IR drop logs of the runs named in each row. Do not",
    "edit it by hand.",
    "",
    "Hold",
    "----",
    "",
    "A failing endpoint is one with negative hold slack. The levels' figures are sign-off's, register",
    "and output hold together. The flat figures time the top with every engine's own netlist and",
    "parasitics in place of its timing view.",
    "",
]
lines += table("Hold slack by level, mode and corner",
               ["level", "mode", "worst at SS", "failing at SS", "worst at FF", "failing at FF", "run"],
               hold_rows, [12, 8, 10, 9, 10, 9, 30])
lines += [
    "Static IR drop",
    "--------------",
    "",
    "Each figure is the worst static drop on a rail at 1.25 times the mode's peak power, at SS",
    "(0.63 V), against the level's share at that power. For both levels it is the engine's worst drop",
    "added to the top's drop at the worst engine, against the sum of the shares. The functional peak",
    "is the busiest window of the sustained workload, simulated on the RTL. A capture pattern is taken",
    "as a burst of at-speed pulses from a random state, spread over a window of the same length with",
    "shifting for the rest, and its row also gives the drop for pulses without end. The SRAMs draw the",
    "specification's power for IR analysis because their only models are typical, and the top sees",
    "each engine as its abstract drawing the engine's own power, so every figure is an estimate.",
    "",
]
lines += table("Static IR drop by level and mode",
               ["level", "mode", "VDD", "VSS", "limit", "power", "result and basis", "run"],
               ir_rows, [10, 8, 7, 7, 7, 9, 40, 14])
if arguments.picture:
    lines += [
        f".. figure:: {arguments.picture}",
        "",
        f"   The functional hot spot and the densest shift power of both levels ({runs['ir']}, estimates), drawn",
        "   by ``tests/ir/picture.py`` from the drop maps and instance powers of the IR runs.",
        "",
    ]
signoff_rows = []
for level, name in LEVELS.items():
    vdd, vss = signoff_ir[level, "VDD"], signoff_ir[level, "VSS"]
    verdict = "PASS" if vdd[0] == "pass" and vss[0] == "pass" else "FAIL"
    signoff_rows.append([name, f"{vdd[1]:.3g}%", f"{vss[1]:.3g}%", f"{vdd[2]:.3g}%", verdict,
                         f"{runs['signoff']}, sign-off"])
lines += [
    "Sign-off's own ``ir`` check judges the functional drop at the workload's mean power, at the typical",
    "corner, against the level's share itself.",
    "",
]
lines += table("Sign-off's functional IR drop at the mean power",
               ["level", "VDD", "VSS", "limit", "result", "run"], signoff_rows, [12, 10, 10, 10, 10, 30])
with open(arguments.out, "w") as stream:
    stream.write("\n".join(lines).rstrip("\n") + "\n")
print(f"RESULTS DONE: {len(hold_rows)} hold rows and {len(ir_rows)} IR rows in {arguments.out}")
