#!/usr/bin/env python3
"""Pin order of a routed DEF: signal pins by edge, in order along it."""

import argparse
import csv
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
EDGES = ("south", "east", "north", "west")


def read_pins(path):
    units = die = None
    pins = []
    entry = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = PIN_START.match(line)
                if start:
                    entry = {"name": start.group(1), "text": line}
                    pins.append(entry)
                elif entry is not None:
                    entry["text"] += line
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA before the pins")
    if not pins:
        sys.exit(f"{path}: no PINS section")
    return units, die, pins


def rotate(box, orient):
    x0, y0, x1, y1 = box
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0),
        "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
        "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }
    return turned[orient]


def signal_pin(pin, units, die):
    text = pin["text"]
    if "+ SPECIAL" in text or re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
        return None
    layer = LAYER.search(text)
    place = PLACEMENT.search(text)
    if layer is None or place is None:
        sys.exit(f"pin {pin['name']} has no shape or no placement")
    box = rotate(tuple(int(value) for value in layer.group(2, 3, 4, 5)), place.group(4))
    x, y = int(place.group(2)), int(place.group(3))
    x0, y0, x1, y1 = box[0] + x, box[1] + y, box[2] + x, box[3] + y
    touches = {
        "south": y0 <= die[1], "north": y1 >= die[3],
        "west": x0 <= die[0], "east": x1 >= die[2],
    }
    edges = [edge for edge in EDGES if touches[edge]]
    if len(edges) != 1:
        sys.exit(f"pin {pin['name']} touches {len(edges)} die edges")
    direction = DIRECTION.search(text)
    return {
        "name": pin["name"],
        "direction": direction.group(1).lower() if direction else "",
        "edge": edges[0],
        "layer": layer.group(1),
        "x": (x0 + x1) / 2 / units,
        "y": (y0 + y1) / 2 / units,
        "width": (x1 - x0) / units,
        "height": (y1 - y0) / units,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    found = [pin for pin in (signal_pin(pin, units, die) for pin in pins) if pin]

    # South and north run west to east, east and west run south to north.
    along = {"south": "x", "north": "x", "east": "y", "west": "y"}
    rows = []
    for edge in EDGES:
        on_edge = sorted((pin for pin in found if pin["edge"] == edge), key=lambda pin: pin[along[edge]])
        for previous, pin in zip(on_edge, on_edge[1:]):
            if pin[along[edge]] == previous[along[edge]] and pin["layer"] == previous["layer"]:
                sys.exit(f"pins {previous['name']} and {pin['name']} share a place on {pin['layer']}")
        for order, pin in enumerate(on_edge, 1):
            rows.append([pin["name"], pin["direction"], edge, order, pin["layer"],
                         f"{pin['x']:.3f}", f"{pin['y']:.3f}", f"{pin['width']:.3f}", f"{pin['height']:.3f}"])

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "direction", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"])
        writer.writerows(rows)
    counts = ", ".join(f"{sum(1 for row in rows if row[2] == edge)} {edge}" for edge in EDGES)
    print(f"pin order: {len(rows)} signal pins ({counts}) in {args.output}")


if __name__ == "__main__":
    main()
