#!/usr/bin/env python3
# Static IR drop of both levels together

import argparse
import csv
import re
import sys
import tomllib

SCALE = 1.25
LEVELS = ("ime_engine", "wendover_ime")
NETS = ("VDD", "VSS")

parser = argparse.ArgumentParser()
parser.add_argument("mode")
parser.add_argument("folder", help="the mode's folder, with ime_engine/ and wendover_ime/")
parser.add_argument("--shift", help="the shift folder, for capture")
parser.add_argument("--pulses", type=int, default=2)
parser.add_argument("--window-cycles", type=int, default=64)
arguments = parser.parse_args()
label = f"IR {arguments.mode.upper()}"


def fail(message):
    print(f"{label} FAIL both levels: {message}")
    sys.exit(1)


def read_drops(folder):
    """The worst drop of each rail in % of the supply, the supply, and the drop in % at each engine."""
    worst = {}
    try:
        with open(f"{folder}/drop.txt") as stream:
            for line in stream:
                net, percent, supply, name, x, y = line.split()
                worst[net] = (float(percent), float(supply))
    except (OSError, ValueError) as error:
        fail(f"no drop figures in {folder}/drop.txt: {error}")
    if set(worst) != set(NETS):
        fail(f"{folder}/drop.txt gives {sorted(worst)}, not VDD and VSS")
    engines = {}
    if folder.rstrip("/").endswith("wendover_ime"):
        for net in NETS:
            percent, supply = worst[net]
            rest = supply if net == "VDD" else 0.0
            try:
                with open(f"{folder}/{net}.voltage.csv") as stream:
                    for row in csv.DictReader(stream):
                        if re.fullmatch(r"u_engine\d", row["Instance"]):
                            engines[net, row["Instance"]] = 100.0 * abs(float(row["Voltage"]) - rest) / supply
            except (OSError, KeyError, ValueError) as error:
                fail(f"cannot read {folder}/{net}.voltage.csv: {error}")
            if len([key for key in engines if key[0] == net]) != 8:
                fail(f"{folder}/{net}.voltage.csv does not give 8 engines")
    return {net: worst[net][0] for net in NETS}, engines


# Read the shares
# Each level's share is given at the measured peak; the runs are at 1.25 times the power.
shares = {}
for level in LEVELS:
    try:
        with open(f"signoff/{level}.limits.toml", "rb") as stream:
            shares[level] = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no ir_drop_pct in signoff/{level}.limits.toml: {error}")
limits = {level: SCALE * share for level, share in shares.items()}
limits["both"] = SCALE * sum(shares.values())

# Read the drops of the mode, and of shift for capture
runs = {level: read_drops(f"{arguments.folder}/{level}") for level in LEVELS}
if arguments.mode == "capture":
    if not arguments.shift:
        fail("capture needs the shift folder (--shift)")
    shift = {level: read_drops(f"{arguments.shift}/{level}") for level in LEVELS}


def figures(share):
    """Each level's worst drop and both levels' drop at the worst engine, with this share of the run's power.

    Drop is linear in current, so a burst that fills this share of the window and shifts for the rest
    drops at most the shares' sum of the two worst drops at any node."""
    result = {}
    for net in NETS:
        for level in LEVELS:
            value = runs[level][0][net]
            if arguments.mode == "capture":
                value = share * value + (1 - share) * shift[level][0][net]
            result[level, net] = value
        at_engines = {}
        for (engine_net, engine), value in runs["wendover_ime"][1].items():
            if engine_net == net:
                if arguments.mode == "capture":
                    value = share * value + (1 - share) * shift["wendover_ime"][1][net, engine]
                at_engines[engine] = value
        engine = max(at_engines, key=at_engines.get)
        result["both", net] = result["ime_engine", net] + at_engines[engine]
        result["at", net] = (engine, at_engines[engine])
    return result


def within(result):
    return all(result[level, net] <= limits[level] for level in ("ime_engine", "wendover_ime", "both") for net in NETS)


# Judge the mode
if arguments.mode == "capture":
    if not 0 < arguments.pulses <= arguments.window_cycles:
        fail(f"{arguments.pulses} pulses do not fit a window of {arguments.window_cycles} cycles")
    continuous = figures(1.0)
    result = figures(arguments.pulses / arguments.window_cycles)
    most = max([pulses for pulses in range(arguments.window_cycles + 1)
                if within(figures(pulses / arguments.window_cycles))], default=0)
    how = (f"{arguments.pulses} at-speed pulses in a window of {arguments.window_cycles} core cycles, shifting "
           f"for the rest; at most {most} pulses keep every rail within")
    print(f"capture: at-speed pulses without end would give " + ", ".join(
        f"{name} {net} {continuous[level, net]:.2f}%" for level, name in
        (("ime_engine", "engine"), ("wendover_ime", "top"), ("both", "both levels")) for net in NETS))
else:
    result = figures(1.0)
    how = f"at 1.25 times the {arguments.mode} power"
verdict = "PASS" if within(result) else "FAIL"
for net in NETS:
    engine, value = result["at", net]
    print(f"{net}: engine {result['ime_engine', net]:.2f}% + top {value:.2f}% at {engine} = "
          f"{result['both', net]:.2f}%, {'within' if result['both', net] <= limits['both'] else 'over'} "
          f"{limits['both']:.2f}%")
for level in (("ime_engine", "wendover_ime") if arguments.mode == "capture" else ()) + ("both",):
    state = "PASS" if all(result[level, net] <= limits[level] for net in NETS) else "FAIL"
    name = "both levels" if level == "both" else level
    print(f"{label} {state} {name}: VDD {result[level, 'VDD']:.2f}%, VSS {result[level, 'VSS']:.2f}% against "
          f"{limits[level]:.2f}% ({how})")
sys.exit(0 if verdict == "PASS" else 1)
