#!/usr/bin/env python3
"""Feed points of the slice's supply nets at the met5 strap ends on the east and west die edges."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

STRAP_LAYER = "met5"
SUPPLY_NETS = ("VDD", "VSS")


class LayoutError(Exception):
    pass


def read_def(path):
    """Die area, database units and the special wiring of each net, as (layer, width, points) paths and (layer, box) rectangles."""
    units, die = None, None
    statements, current, inside = [], [], False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("SPECIALNETS"):
                    inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            current.extend(line.split())
            if current and current[-1] == ";":
                statements.append(current)
                current = []
    if units is None or die is None or not inside:
        raise LayoutError(f"{path}: no UNITS, DIEAREA or SPECIALNETS section")
    nets = {}
    for tokens in statements:
        if tokens[0] == "-":
            nets[tokens[1]] = parse_wiring(tokens[2:])
    return units, die, nets


def parse_wiring(tokens):
    """Paths and rectangles of one special net statement."""
    paths, rects = [], []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            index += 1
            if token == "SHIELD":
                index += 1
            layer, width = tokens[index], int(tokens[index + 1])
            index += 2
            points = []
            while index < len(tokens) and tokens[index] not in ("NEW", ";") and not (
                    tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON", "USE", "SOURCE", "WEIGHT", "ROUTED",
                                                                   "FIXED", "COVER", "SHIELD", "ORIGINAL", "PATTERN")):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = close + 1
                elif tokens[index] == "+":
                    index += 3 if tokens[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
                else:
                    index += 1
            paths.append((layer, width, points))
        elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] == "RECT":
            layer = tokens[index + 2]
            numbers = []
            index += 3
            while len(numbers) < 4:
                if re.fullmatch(r"-?\d+", tokens[index]):
                    numbers.append(int(tokens[index]))
                index += 1
            rects.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                  max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
        else:
            index += 1
    return paths, rects


def straps(wiring, layer=STRAP_LAYER):
    """Horizontal pieces of the layer grouped by centre line: {y: [(x_min, x_max, width)]}.

    Special wiring paths end flush with their points, which is how the grid
    generator writes the straps.
    """
    paths, rects = wiring
    lines = defaultdict(list)
    for on, width, points in paths:
        if on != layer:
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2 and x1 != x2:
                lines[y1].append((min(x1, x2), max(x1, x2), width))
    for on, (left, low, right, high) in rects:
        if on == layer and right - left > high - low:
            lines[(low + high) // 2].append((left, right, high - low))
    return dict(lines)


def covered(pieces, left, right):
    """True if the pieces of one strap leave no gap between left and right."""
    reach = left
    for start, end, _ in sorted(pieces):
        if start > reach:
            return False
        reach = max(reach, end)
    return reach >= right


def edge_sources(def_path):
    """{net: [(x, y)]} in um: each strap end that lies on the west or east die edge."""
    units, die, nets = read_def(def_path)
    sources = {}
    for net in SUPPLY_NETS:
        if net not in nets:
            raise LayoutError(f"{def_path}: no special net {net}")
        points = []
        for y, pieces in sorted(straps(nets[net]).items()):
            if min(start for start, _, _ in pieces) <= die[0]:
                points.append((die[0] / units, y / units))
            if max(end for _, end, _ in pieces) >= die[2]:
                points.append((die[2] / units, y / units))
        if not points:
            raise LayoutError(f"{def_path}: no {STRAP_LAYER} strap of {net} reaches the east or west die edge")
        sources[net] = points
    return sources


def listed_sources(path):
    """{net: [(x, y)]} of a feed-point file that this script wrote."""
    sources, net = {}, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#") or text == "[power]":
                continue
            opening = re.fullmatch(r"sources\.(\w+) = \[", text)
            point = re.fullmatch(rf'\["{STRAP_LAYER}", (-?[0-9.]+), (-?[0-9.]+)\],', text)
            if opening and net is None:
                net = opening.group(1)
                sources[net] = []
            elif point and net is not None:
                sources[net].append((float(point.group(1)), float(point.group(2))))
            elif text == "]" and net is not None:
                net = None
            else:
                raise LayoutError(f"{path}:{number}: unread line: {text}")
    if net is not None:
        raise LayoutError(f"{path}: the list of {net} is not closed")
    return sources


def compare(layout, listed, def_path, path):
    """Lines that tell each feed point on one side only; empty if both agree."""
    lines = []
    for net in sorted(set(layout) | set(listed)):
        have = {(round(x, 3), round(y, 3)) for x, y in layout.get(net, [])}
        want = {(round(x, 3), round(y, 3)) for x, y in listed.get(net, [])}
        lines += [f"FAIL power sources: {net} ({x:.3f}, {y:.3f}) is a strap end of {def_path} and not in {path}"
                  for x, y in sorted(have - want)]
        lines += [f"FAIL power sources: {net} ({x:.3f}, {y:.3f}) is in {path} and no strap end of {def_path}"
                  for x, y in sorted(want - have)]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/6_final.def")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="write the feed points of the layout to this file")
    action.add_argument("--check", help="compare the feed points of the layout with this file")
    parser.add_argument("--outline", default="", help="outline named in the written file's header")
    args = parser.parse_args()

    try:
        sources = edge_sources(args.def_path)
    except (OSError, LayoutError) as error:
        print(f"FAIL power sources: {error}")
        return 1

    if args.check:
        try:
            listed = listed_sources(args.check)
        except (OSError, LayoutError) as error:
            print(f"FAIL power sources: {error}")
            return 1
        faults = compare(sources, listed, args.def_path, args.check)
        if faults:
            print("\n".join(faults))
            print(f"FAIL power sources: {len(faults)} feed points differ; make power-sources rewrites {args.check}")
            return 1
        count = sum(len(points) for points in sources.values())
        print(f"PASS power sources: the {count} strap ends of {args.def_path} are the feed points of {args.check}")
        return 0

    outline = f" OUTLINE={args.outline}" if args.outline else ""
    lines = [f"# Generated by scripts/power_sources.py from {args.def_path}. Do not edit, run make power-sources{outline}.",
             "# The chip grid reaches the slice only through the ends of its met5 straps on the east and west edges.",
             "[power]"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{STRAP_LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    for net, points in sources.items():
        print(f"{net}: {len(points)} feed points on {STRAP_LAYER}")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
