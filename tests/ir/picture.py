#!/usr/bin/env python3
# Picture of the functional hot spot and the shift activity

import argparse
import csv
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("ir", help="the IR drop folder, with func/ and shift/ of both levels")
parser.add_argument("picture")
parser.add_argument("--run", required=True)
parser.add_argument("--drop-bin", type=float, default=2.0)
parser.add_argument("--power-bin", type=float, default=20.0)
arguments = parser.parse_args()


def fail(message):
    print(f"IR PICTURE FAIL: {message}")
    sys.exit(1)


try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as pyplot
    from matplotlib.patches import Rectangle
except ImportError:
    fail("matplotlib is not installed (pip install matplotlib)")


def instances(path):
    rows = []
    try:
        with open(path) as stream:
            for line in stream:
                name, master, power, x0, y0, x1, y1, orient = line.rstrip("\n").split("\t")
                rows.append((name, master, float(power), float(x0), float(y0), float(x1), float(y1), orient))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def drops(path, net, supply):
    values = {}
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream):
                off = abs(float(row["Voltage"]) - (supply if net == "VDD" else 0.0))
                values[row["Instance"].replace("\\", "")] = (float(row["X location"]), float(row["Y location"]),
                                                              100.0 * off / supply)
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not values:
        fail(f"{path} lists no instance")
    return values


def supply_of(folder):
    try:
        with open(f"{folder}/drop.txt") as stream:
            return float(stream.readline().split()[2])
    except (OSError, IndexError, ValueError) as error:
        fail(f"no supply in {folder}/drop.txt: {error}")


# Read both levels of both modes
folder = arguments.ir
supply = supply_of(f"{folder}/func/wendover_ime")
top = instances(f"{folder}/func/wendover_ime/instances.tsv")
engines = [row for row in top if row[1] == "ime_engine"]
engine_names = {row[0] for row in engines}
if len(engines) != 8:
    fail(f"{folder}/func/wendover_ime/instances.tsv places {len(engines)} engines, not 8")
width = max(row[5] for row in top)
height = max(row[6] for row in top)


def placed(engine, x, y):
    """An engine's own coordinates in the top, by the engine's orientation."""
    _, _, _, x0, y0, x1, y1, orient = engine
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    return (x1 - x if flip_x else x0 + x), (y1 - y if flip_y else y0 + y)


# Add each engine's own drop to the top's drop at the engine, on the worse rail
columns, rows = int(numpy.ceil(width / arguments.drop_bin)), int(numpy.ceil(height / arguments.drop_bin))
drop_map = numpy.full((rows, columns), numpy.nan)


def mark(x, y, value):
    column = min(columns - 1, max(0, int(x / arguments.drop_bin)))
    row = min(rows - 1, max(0, int(y / arguments.drop_bin)))
    if numpy.isnan(drop_map[row, column]) or value > drop_map[row, column]:
        drop_map[row, column] = value


for net in ("VDD", "VSS"):
    top_drops = drops(f"{folder}/func/wendover_ime/{net}.voltage.csv", net, supply)
    engine_drops = drops(f"{folder}/func/ime_engine/{net}.voltage.csv", net, supply)
    for name, (x, y, value) in top_drops.items():
        if name not in engine_names:
            mark(x, y, value)
    for engine in engines:
        if engine[0] not in top_drops:
            fail(f"{folder}/func/wendover_ime/{net}.voltage.csv has no {engine[0]}")
        base = top_drops[engine[0]][2]
        for x, y, value in engine_drops.values():
            mark(*placed(engine, x, y), base + value)
hot_row, hot_column = numpy.unravel_index(numpy.nanargmax(drop_map), drop_map.shape)
hot_spot = ((hot_column + 0.5) * arguments.drop_bin, (hot_row + 0.5) * arguments.drop_bin)
hot_value = drop_map[hot_row, hot_column]

# Spread the shift power of both levels over bins
# A macro's power is spread over its area; each cell counts at its centre.
columns, rows = int(numpy.ceil(width / arguments.power_bin)), int(numpy.ceil(height / arguments.power_bin))
power_map = numpy.zeros((rows, columns))


def spread(power, x0, y0, x1, y1):
    steps = max(1, int((x1 - x0) / 2.0)), max(1, int((y1 - y0) / 2.0))
    share = power / (steps[0] * steps[1])
    for x in numpy.linspace(x0, x1, steps[0], endpoint=False) + (x1 - x0) / (2 * steps[0]):
        for y in numpy.linspace(y0, y1, steps[1], endpoint=False) + (y1 - y0) / (2 * steps[1]):
            column = min(columns - 1, max(0, int(x / arguments.power_bin)))
            row = min(rows - 1, max(0, int(y / arguments.power_bin)))
            power_map[row, column] += share


shift_top = instances(f"{folder}/shift/wendover_ime/instances.tsv")
shift_engine = instances(f"{folder}/shift/ime_engine/instances.tsv")
for name, master, power, x0, y0, x1, y1, _ in shift_top:
    if master != "ime_engine":
        spread(power, x0, y0, x1, y1)
for engine in engines:
    for name, master, power, x0, y0, x1, y1, _ in shift_engine:
        corners = [placed(engine, x0, y0), placed(engine, x1, y1)]
        spread(power, min(c[0] for c in corners), min(c[1] for c in corners),
               max(c[0] for c in corners), max(c[1] for c in corners))
density = 1e6 * power_map / (arguments.power_bin ** 2)
dense_row, dense_column = numpy.unravel_index(numpy.argmax(density), density.shape)
dense_spot = ((dense_column + 0.5) * arguments.power_bin, (dense_row + 0.5) * arguments.power_bin)

# Draw both maps over the outline
figure, axes = pyplot.subplots(2, 1, figsize=(12, 10.5), constrained_layout=True)
maps = [
    (drop_map, "inferno", "drop, % of the supply",
     f"Functional drop of both levels, worse rail, at 1.25 times the workload's peak ({arguments.run}, estimate)"),
    (numpy.where(density > 0, density, numpy.nan), "viridis", "shift power, uW/um2",
     f"Shift power density at 1.25 times random-data shift ({arguments.run}, estimate)"),
]
for axis, (values, colours, unit, title) in zip(axes, maps):
    image = axis.imshow(values, origin="lower", extent=(0, width, 0, height), cmap=colours, interpolation="nearest")
    figure.colorbar(image, ax=axis, label=unit, shrink=0.85)
    for engine in engines:
        name, _, _, x0, y0, x1, y1, _ = engine
        axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="white", linewidth=0.8))
        axis.text(x0 + 4, y1 - 4, "E" + name[len("u_engine"):], color="white", fontsize=9, va="top")
    axis.plot(*hot_spot, marker="*", markersize=16, color="cyan", markeredgecolor="black", linestyle="none",
              label=f"functional hot spot, {hot_value:.2f}%")
    axis.plot(*dense_spot, marker="o", markersize=11, markerfacecolor="none", markeredgecolor="red",
              markeredgewidth=2, linestyle="none", label=f"densest shift power, {density.max():.3f} uW/um2")
    axis.set_title(title, fontsize=10)
    axis.set_xlabel("x (um)")
    axis.set_ylabel("y (um)")
    axis.set_xlim(0, width)
    axis.set_ylim(0, height)
    axis.set_facecolor("#d8d8d8")
    axis.legend(loc="upper right", fontsize=8)
figure.savefig(arguments.picture, dpi=110)
print(f"functional hot spot {hot_value:.2f}% at ({hot_spot[0]:.0f}, {hot_spot[1]:.0f}) um; densest shift power "
      f"{density.max():.3f} uW/um2 at ({dense_spot[0]:.0f}, {dense_spot[1]:.0f}) um")
print(f"IR PICTURE DONE: {arguments.picture}")
