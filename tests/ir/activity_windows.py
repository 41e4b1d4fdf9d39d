#!/usr/bin/env python3
# Workload activity by window

import argparse
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("out")
parser.add_argument("--design", default="ime_activity_dump.bench.dut")
parser.add_argument("--engine", default="u_engine0")
parser.add_argument("--period-ps", type=float, default=943.0)
parser.add_argument("--window-cycles", type=int, default=64)
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
parser.add_argument("--candidates", type=int, default=3)
arguments = parser.parse_args()


def fail(message):
    print(f"ACTIVITY FAIL: {message}")
    sys.exit(1)


window_ps = arguments.window_cycles * arguments.period_ps
start_ps = 1000.0 * arguments.from_ns
windows = int((1000.0 * arguments.to_ns - start_ps) // window_ps)
if windows < 1:
    fail(f"{arguments.from_ns} to {arguments.to_ns} ns holds no window of {arguments.window_cycles} cycles")
print(f"activity: {windows} windows of {arguments.window_cycles} core cycles ({window_ps / 1000:.1f} ns) "
      f"from {arguments.from_ns:.0f} ns in {arguments.vcd}")

# Read the declarations
# Signals under the engine instance belong to the engine level, the rest of the design to the
# top; the other engines are counted as totals only. Verilator gives aliased signals one code.
engine_pattern = re.compile(r"u_engine(\d+)$")
design = arguments.design.split(".")
groups = {}
codes = {}
scope = []
try:
    vcd = open(arguments.vcd)
except OSError as error:
    fail(str(error))
for line in vcd:
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var":
        if scope[:len(design)] != design or words[1] == "real":
            continue
        inner = scope[len(design):]
        match = engine_pattern.match(inner[0]) if inner else None
        group = f"engine{match.group(1)}" if match else "top"
        if match and inner[0] == arguments.engine:
            level, path = "ime_engine", inner[1:]
        elif match:
            level, path = None, None
        else:
            level, path = "wendover_ime", inner
        width, code, name = int(words[2]), words[3], words[4]
        entry = codes.setdefault(code, {"width": width, "groups": set(), "bits": []})
        entry["groups"].add(group)
        if level:
            stem = ".".join(path + [name])
            entry["bits"].append((level, stem if width == 1 else None, stem))
        groups[group] = groups.get(group, 0) + width
    elif words[0] == "$enddefinitions":
        break
if arguments.engine.replace("u_", "") not in groups or "top" not in groups:
    fail(f"{arguments.vcd} has no {arguments.engine} or top logic under {arguments.design}")
group_names = ["top"] + sorted((name for name in groups if name != "top"), key=lambda name: int(name[6:]))
group_index = {name: index for index, name in enumerate(group_names)}
print(f"activity: {len(codes)} signal codes, " + ", ".join(f"{name} {groups[name]} bits" for name in group_names))

# Count toggles per window
# Engine and top bits keep a count each; the other engines only a total per window.
totals = numpy.zeros((windows, len(group_names)), dtype=numpy.int64)
counts = {}
previous = {}
for code, entry in codes.items():
    entry["index"] = [group_index[group] for group in entry["groups"]]
    if entry["bits"]:
        counts[code] = numpy.zeros((windows, entry["width"]), dtype=numpy.int32)
window = -1
last_time = None
for line in vcd:
    head = line[0]
    if head == "#":
        time = int(line[1:])
        last_time = time
        window = int((time - start_ps) // window_ps) if time >= start_ps else -1
        if window >= windows:
            break
        continue
    if head == "b":
        parts = line[1:].split()
        if len(parts) != 2:
            fail(f"{arguments.vcd} has an unreadable line at {(last_time or 0) / 1000:.1f} ns: {line.strip()[:60]}")
        value, code = parts
    elif head in "01xz":
        value, code = head, line[1:].strip()
    else:
        continue
    entry = codes.get(code)
    if entry is None:
        continue
    width = entry["width"]
    value = value.replace("x", "0").replace("z", "0").zfill(width)
    if code in counts:
        bits = numpy.frombuffer(value.encode(), dtype=numpy.uint8)
        if code in previous and window >= 0:
            changed = bits != previous[code]
            toggles = int(changed.sum())
            if toggles:
                counts[code][window] += changed[::-1]
                totals[window, entry["index"]] += toggles
        previous[code] = bits
    else:
        number = int(value, 2)
        if code in previous and window >= 0:
            toggles = (number ^ previous[code]).bit_count()
            if toggles:
                totals[window, entry["index"]] += toggles
        previous[code] = number
vcd.close()
if last_time is None or last_time < start_ps + windows * window_ps - arguments.period_ps:
    fail(f"{arguments.vcd} ends at {0 if last_time is None else last_time / 1000:.1f} ns, "
         f"before the last window ends at {(start_ps + windows * window_ps) / 1000:.1f} ns")

# Write the profile
per_cycle = totals / arguments.window_cycles
with open(f"{arguments.out}/profile.tsv", "w") as stream:
    stream.write("window\tfrom_ns\tto_ns\t" + "\t".join(group_names) + "\tengines\tdesign\n")
    for index in range(windows):
        start = (start_ps + index * window_ps) / 1000
        engines = per_cycle[index, 1:].sum()
        stream.write(f"{index}\t{start:.1f}\t{start + window_ps / 1000:.1f}\t"
                     + "\t".join(f"{value:.1f}" for value in per_cycle[index])
                     + f"\t{engines:.1f}\t{engines + per_cycle[index, 0]:.1f}\n")

# Pick the busiest windows of each level
# The top's run charges every engine at the engine's own peak, so its windows are ranked by the
# top's own logic alone.
columns = {"ime_engine": group_index[arguments.engine.replace("u_", "")], "wendover_ime": group_index["top"]}
ranked = {level: list(numpy.argsort(-per_cycle[:, column], kind="stable")[:arguments.candidates])
          for level, column in columns.items()}
engine_peaks = per_cycle[:, 1:].argmax(axis=0)
print("activity: busiest window of each engine: " + " ".join(str(index) for index in engine_peaks))
for level, chosen in ranked.items():
    print(f"activity: {level} candidates " + ", ".join(
        f"window {index} ({(start_ps + index * window_ps) / 1000:.0f} ns, "
        f"{per_cycle[index, columns[level]]:.0f} toggles a cycle)" for index in chosen))

# Write each level's bit densities in its candidate windows
# A density is toggles a core cycle, named as synthesis names the register that holds the bit.
for level, chosen in ranked.items():
    written = 0
    with open(f"{arguments.out}/{level}.activity", "w") as stream:
        stream.write("# " + " ".join(f"{index}:{(start_ps + index * window_ps) / 1000:.1f}" for index in chosen)
                     + f" window_cycles={arguments.window_cycles}\n")
        for code, entry in codes.items():
            if code not in counts:
                continue
            densities = counts[code][chosen] / arguments.window_cycles
            for bit_level, scalar, stem in entry["bits"]:
                if bit_level != level:
                    continue
                for bit in range(entry["width"]):
                    name = scalar if scalar else f"{stem}[{bit}]"
                    stream.write(name + " " + " ".join(f"{value:.4g}" for value in densities[:, bit]) + "\n")
                    written += 1
    print(f"activity: {written} bits of {level} in {arguments.out}/{level}.activity")
print("ACTIVITY DONE")
