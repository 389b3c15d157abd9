#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = {"slow": (0.63, 100.0), "fast": (0.77, 0.0)}
RATIO = 0.7
failures = []


def check(ok, message):
    print(("ok   " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and x0 > x and min(y0, y1) <= y < max(y0, y1):
            crossings += 1
    return crossings % 2 == 1


def shape_polygon(keyword, numbers):
    if keyword == "RECT":
        x0, y0, x1, y1 = numbers
        return [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return list(zip(numbers[0::2], numbers[1::2]))


def read_lef(path):
    text = open(path).read()
    size = tuple(float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    layer = None
    for statement in (obs.group(1).split(";") if obs else []):
        words = statement.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions[layer] = []
        elif words[:1] in (["RECT"], ["POLYGON"]):
            obstructions[layer].append(shape_polygon(words[0], [float(v) for v in words[1:]]))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        if "USE SIGNAL" in match.group(2):
            rects = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2))
            pins[match.group(1)] = [tuple(float(v) for v in rect) for rect in rects]
    return size, obstructions, pins


def touches(edges, rect):
    x0, y0, x1, y1 = rect
    for (ax, ay), (bx, by) in edges:
        if x0 <= max(ax, bx) and min(ax, bx) <= x1 and y0 <= max(ay, by) and min(ay, by) <= y1:
            return True
    return False


def check_lef(path, outline_path):
    numbers = [float(v) for v in open(outline_path).read().split()]
    die = list(zip(numbers[0::2], numbers[1::2]))
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    check(len(die) == 6 and not inside(die, xs[-1] - 0.01, ys[-1] - 0.01),
          f"die is an L with its notch at the upper right: {die}")

    size, obstructions, pins = read_lef(path)
    check(abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
          f"SIZE {size[0]} BY {size[1]} is the die's bounding box")
    check(len(obstructions) > 0, f"{len(obstructions)} obstruction layers")

    # sample points a micron apart, off every vertex line
    samples = [(x + 0.5, y + 0.5) for x in range(int(width)) for y in range(int(height))]
    samples = [(x, y) for x, y in samples
               if min(abs(x - v) for v in xs) > 0.01 and min(abs(y - v) for v in ys) > 0.01]
    for layer, shapes in obstructions.items():
        uncovered = notch = 0
        for x, y in samples:
            covered = any(inside(shape, x, y) for shape in shapes)
            if inside(die, x, y) and not covered:
                uncovered += 1
            if not inside(die, x, y) and covered:
                notch += 1
        check(uncovered == 0 and notch == 0,
              f"{layer}: {uncovered} points of the L unobstructed, {notch} points of the notch obstructed")

    edges = list(zip(die, die[1:] + die[:1]))
    stray = [name for name, rects in pins.items()
             if not rects or not all(touches(edges, rect) for rect in rects)]
    check(len(pins) > 0 and not stray,
          f"{len(pins)} signal pins on the die outline" + (f", off it: {stray[:5]}" if stray else ""))

    # the packet engine's links face the notch: RX on its bottom edge, TX on its left edge
    bottom = [edge for edge in edges if edge[0][1] == edge[1][1] and ys[0] < edge[0][1] < ys[-1]]
    left = [edge for edge in edges if edge[0][0] == edge[1][0] and xs[0] < edge[0][0] < xs[-1]]
    for prefix, edge, side in (("rx_", bottom, "bottom"), ("tx_", left, "left")):
        link = [name for name in pins if name.startswith(prefix)]
        away = [name for name in link if not all(touches(edge, rect) for rect in pins[name])]
        check(len(edge) == 1 and link and not away,
              f"{len(link)} {prefix}* pins on the notch's {side} edge" + (f", not {away[:5]}" if away else ""))


def read_liberty(path):
    library = {"arcs": {}}
    stack = []
    timing = None
    for line in open(path):
        group = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if group:
            stack.append(group.groups())
            if group.group(1) == "timing":
                timing = {"values": []}
            continue
        if line.strip() == "}":
            closed = stack.pop()
            if closed[0] == "timing" and timing is not None:
                pin = next(name for kind, name in reversed(stack) if kind == "pin")
                key = (pin, timing.get("related_pin", ""), timing.get("timing_type", ""))
                library["arcs"][key] = timing["values"]
                timing = None
            continue
        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and timing is not None:
            timing[attribute.group(1)] = attribute.group(2)
        elif attribute and len(stack) == 1:
            library[attribute.group(1)] = attribute.group(2)
        values = re.match(r"\s*values\s*\((.*)\)\s*;", line)
        if values and timing is not None and stack[-1][0] in ("cell_rise", "cell_fall"):
            timing["values"] += [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(1))]
    return library


def check_liberty(paths):
    libraries = {corner: read_liberty(path) for corner, path in paths.items()}
    for corner, library in libraries.items():
        voltage, temperature = CORNERS[corner]
        check(float(library.get("nom_voltage", "nan")) == voltage
              and float(library.get("nom_temperature", "nan")) == temperature,
              f"{corner}: nominal {library.get('nom_voltage')} V {library.get('nom_temperature')} C")

    clocked = {corner: {key: max(values) for key, values in library["arcs"].items()
                        if key[2] == "rising_edge" and values}
               for corner, library in libraries.items()}
    common = sorted(set(clocked["slow"]) & set(clocked["fast"]))
    check(len(common) > 0 and set(clocked["slow"]) == set(clocked["fast"]),
          f"{len(common)} clock-to-output arcs at both corners")
    # ASAP7's FF cells run at about 0.56 of their SS delay. A fast model written with both corners
    # loaded came out at 0.76 to 0.89 of the slow one, so the limit lies between.
    slower = [key for key in common if clocked["fast"][key] >= RATIO * clocked["slow"][key]]
    check(not slower, f"every fast clock-to-output under {RATIO} of the slow one"
          + (f", not {len(slower)}, e.g. {slower[:3]}" if slower else ""))
    ranked = sorted(common, key=lambda key: clocked["slow"][key])
    for key in ranked[:2] + ranked[-3:]:
        ratio = clocked["fast"][key] / clocked["slow"][key]
        print(f"     {key[1]} -> {key[0]}: slow {clocked['slow'][key]:.1f} ps, "
              f"fast {clocked['fast'][key]:.1f} ps ({ratio:.2f})")
    for corner in paths:
        holds = sum(1 for key in libraries[corner]["arcs"] if key[2] == "hold_rising")
        check(holds > 0, f"{corner}: {holds} hold arcs")


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True)
arguments = parser.parse_args()
try:
    check_lef(arguments.lef, arguments.outline)
    check_liberty({"slow": arguments.slow, "fast": arguments.fast})
except (OSError, ValueError, AttributeError, KeyError, IndexError, StopIteration) as error:
    check(False, f"cannot read the views: {error!r}")
print("views check: " + ("pass" if not failures else f"FAIL ({len(failures)})"))
sys.exit(1 if failures else 0)
