#!/usr/bin/env python3
"""Routed track demand of each channel and gap of the macro grid, from a routed DEF.

A horizontal channel is cut across at every gcell line along it, and the
met1 and met3 wires that cross the cut inside the channel are counted; a
vertical gap or side channel is cut at every gcell line up its height, and
the met2 and met4 wires are counted. Each channel prints the worst cut, its
place, the mean, the tracks that the global router offers across the
channel, the worst cut's share of them, and the size at which the worst cut
would take the given share.
"""

import argparse
import bisect
import re
import sys
from collections import defaultdict

HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
# Share of each layer's tracks that the global router holds back (flow/scenes.tcl)
HELD_BACK = {"met1": 0.45, "met2": 0.35, "met3": 0.1, "met4": 0.1}
GCELL = 6.9


SRAM_WRITE_PINS = ("din0", "wmask0", "addr0", "csb0", "web0")
SRAM_READ_PINS = ("dout1", "addr1", "csb1")
KINDS = ("clock", "write bus", "read port", "lane", "broadcast", "gather", "scan", "other")


OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "COUT", "SUM", "HI", "LO", "GCLK")


def net_kind(name, pins, lane_of):
    """Kind of a net, from its name, its driver and the lanes of its cells.

    The write bus is every net on a port 0 pin of an SRAM, the read port every
    net on its port 1 pins. A net whose cells all sit in its driver's lane is
    the lane's own; one that a lane drives out of the lane is the gather (the
    sum and raw word on their way to the front end), and one that the front
    end or a repeater outside the lanes drives into a lane is the broadcast.
    Scan nets reach only scan inputs. Everything else, the front end's own
    nets and the repeaters' nets between lanes, is other.
    """
    if re.match(r"(clk|clknet|clock_|sram_clock)", name):
        return "clock"
    pin_names = [pin.split("[")[0] for _, pin in pins]
    if any(pin in SRAM_WRITE_PINS for pin in pin_names):
        return "write bus"
    if any(pin in SRAM_READ_PINS for pin in pin_names):
        return "read port"
    drivers = [inst for (inst, _), pin in zip(pins, pin_names) if pin in OUTPUT_PINS or pin.startswith("dout")]
    sinks = [(inst, pin) for (inst, _), pin in zip(pins, pin_names) if inst not in drivers]
    if sinks and all(pin == "SCD" for _, pin in sinks):
        return "scan"
    driver_lanes = {lane_of.get(inst) for inst in drivers}
    sink_lanes = {lane_of.get(inst) for inst, _ in sinks}
    if len(driver_lanes) == 1 and None not in driver_lanes:
        return "lane" if sink_lanes <= driver_lanes else "gather"
    if sink_lanes - {None}:
        return "broadcast"
    return "other"


def read_def(path):
    units = None
    die = None
    macros = []
    wires = defaultdict(list)
    section = None
    net_lines = []
    group_lines = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                elif line.startswith("GROUPS"):
                    section = "groups"
                continue
            if line.startswith(("END COMPONENTS", "END NETS", "END GROUPS")):
                section = None
                continue
            if section == "groups":
                group_lines.append(line)
            if section == "components":
                match = re.search(r"sky130_sram_\S+ .*\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", line)
                if match:
                    macros.append((int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section == "nets":
                net_lines.append(line)
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")

    # Lane of each cell, from the lane groups
    lane_of = {}
    for group in re.finditer(r"-\s+lane_(\d+)(?:_write)?\s+([^;+]*)", "".join(group_lines)):
        for inst in group.group(2).split():
            lane_of[inst] = int(group.group(1))

    # Routed segments of each net: a layer, then points; '*' repeats the last coordinate
    text = "".join(net_lines)
    kinds = {}
    for net in re.finditer(r"^\s*-\s+(\S+)\s+(.*?);\s*$", text, re.S | re.M):
        kinds[net.start()] = net_kind(net.group(1), re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(2).split("+", 1)[0]), lane_of)
    starts = sorted(kinds)
    for statement in re.finditer(r"(?:ROUTED|NEW)\s+(met[1-4])\s+([^;N+]*)", text):
        kind = kinds[starts[bisect.bisect_right(starts, statement.start()) - 1]]
        layer = statement.group(1)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement.group(2))
        last = None
        for x_text, y_text in points:
            if last is None:
                if "*" in (x_text, y_text):
                    break
                last = (int(x_text), int(y_text))
                continue
            point = (last[0] if x_text == "*" else int(x_text), last[1] if y_text == "*" else int(y_text))
            if point != last:
                wires[layer].append((min(last[0], point[0]), min(last[1], point[1]),
                                     max(last[0], point[0]), max(last[1], point[1]), kind))
            last = point
    return units, die, macros, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--sram-width", type=float, default=683.1)
    parser.add_argument("--sram-height", type=float, default=416.54)
    parser.add_argument("--fill", type=float, default=0.8,
                        help="share of the router's tracks that the worst cut may take")
    parser.add_argument("--kinds", action="store_true", help="the worst cut's wires by kind of net")
    args = parser.parse_args()

    units, die, macros, wires = read_def(args.def_file)
    if len(macros) != 8:
        sys.exit(f"{args.def_file}: found {len(macros)} SRAMs, expected 8")
    scale = 1.0 / units
    width = args.sram_width
    height = args.sram_height
    xs = sorted({round(x * scale, 2) for x, _, _ in macros})
    ys = sorted({round(y * scale, 2) for _, y, _ in macros})
    if len(xs) != 3 or len(ys) != 3:
        sys.exit(f"expected a 3 x 3 grid, found columns {xs} and rows {ys}")
    die_x1 = die[2] * scale
    die_y1 = die[3] * scale

    channels = [
        ("south band", "h", 0.0, ys[0], xs[0], xs[2] + width),
        ("channel 1-2", "h", ys[0] + height, ys[1], xs[0], xs[2] + width),
        ("channel 2-3", "h", ys[1] + height, ys[2], xs[0], xs[2] + width),
        ("north channel", "h", ys[2] + height, die_y1, xs[0], xs[2] + width),
        ("west side", "v", 0.0, xs[0], ys[1], ys[2] + height),
        ("gap A-B", "v", xs[0] + width, xs[1], ys[1], ys[2] + height),
        ("gap B-C", "v", xs[1] + width, xs[2], ys[1], ys[2] + height),
        ("east side", "v", xs[2] + width, die_x1, ys[1], ys[2] + height),
    ]
    print(f"{'channel':14} {'size um':>8} {'worst':>6} {'at um':>8} {'mean':>6} {'tracks':>7} {'fill':>5} "
          f"{'least um':>8}  layers")
    for name, direction, low, high, start, end in channels:
        layers = HORIZONTAL if direction == "h" else VERTICAL
        size = high - low
        per_um = sum((1.0 - HELD_BACK[layer]) / PITCH[layer] for layer in layers)
        tracks = size * per_um
        starts = []
        ends = []
        spans = []
        for layer in layers:
            for x0, y0, x1, y1, kind in wires[layer]:
                if direction == "h":
                    across, along0, along1 = y0 * scale, x0 * scale, x1 * scale
                else:
                    across, along0, along1 = x0 * scale, y0 * scale, y1 * scale
                if low <= across < high:
                    starts.append(along0)
                    ends.append(along1)
                    spans.append((along0, along1, kind))
        starts.sort()
        ends.sort()
        counts = []
        cut = start + GCELL / 2
        while cut < end:
            count = bisect.bisect_left(starts, cut) - bisect.bisect_right(ends, cut)
            counts.append((count, cut))
            cut += GCELL
        worst, where = max(counts)
        mean = sum(count for count, _ in counts) / len(counts)
        least = worst / (per_um * args.fill)
        by_kind = defaultdict(int)
        for along0, along1, kind in spans:
            if along0 < where < along1:
                by_kind[kind] += 1
        print(f"{name:14} {size:8.1f} {worst:6d} {where:8.1f} {mean:6.1f} {tracks:7.0f} {worst / tracks:5.0%} "
              f"{least:8.1f}  {'+'.join(layers)}")
        if args.kinds:
            print("    " + ", ".join(f"{kind} {by_kind[kind]}" for kind in KINDS if by_kind[kind]))


if __name__ == "__main__":
    main()
