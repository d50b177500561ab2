#!/usr/bin/env python3
"""Consistency of a hand-off folder: the pins of its LEF, Liberty models,
pin order and constraints, the timing arcs of its models and, with
--netlist, the port list of its netlist.

Every signal pin must appear in the abstract, in each corner's model and in
the pin order (and the netlist), with one direction, and the pin order must
give the abstract's pin shape. In each model the two clock pins are clocks
with their insertion (min and max clock tree path); every other input is
checked against the one clock that its port budget in the mode's
constraints names (setup and hold), and every output is launched by that
clock. The pins with no arc are exactly those that the interface
specification leaves untimed in the func mode (NO_ARC), rst_rast_n among
them, and hresetn carries no arc against clk_rast, whose synchronizer it
enters asynchronously. The models of all corners carry the same arcs.

The netlist is built only, so --netlist belongs on the folder that make
handoff writes. Asked for and missing, it fails the check.

Prints one line a finding and PASS or FAIL at the end; exits 1 on any
finding or on a file that can't be read.
"""

import argparse
import csv
import gzip
import re
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CLOCKS = ("clk_rast", "hclk")

# Pins without any timing arc in the func mode, with the reason from the
# Araguaia-RAST slice interface specification (Ports, Register port,
# Register map).
NO_ARC = {
    "scan_en": "held at 0 in func",
    "test_mode": "held at 0 in func",
    "hreadyout": "tied to 1 (zero wait states)",
    "hresp": "tied to OKAY",
    "haddr[0]": "ignored, word accesses",
    "haddr[1]": "ignored, word accesses",
    "htrans[0]": "only htrans[1] is read",
    "hwdata[3]": "in no register field",
    "hwdata[7]": "in no register field",
}
NO_ARC.update({f"hwdata[{bit}]": "in no register field" for bit in range(12, 32)})
NO_ARC["rst_rast_n"] = "asynchronous to both clocks, enters only synchronizers"


class Findings:
    def __init__(self):
        self.count = 0

    def add(self, text):
        self.count += 1
        print(f"finding: {text}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_lef(path, top):
    pins = {}
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {top}")
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        layers = re.findall(r"LAYER (\w+)\s*;", body.split("PORT", 1)[-1])
        if not direction or len(rects) != 1 or not layers:
            raise ValueError(f"{path}: pin {name} has no direction or not exactly one shape")
        x0, y0, x1, y1 = (float(value) for value in rects[0])
        pins[name] = {
            "direction": direction.group(1).lower(),
            "layer": layers[0],
            "box": (x0, y0, x1, y1),
        }
    if not pins:
        raise ValueError(f"{path}: no signal pin")
    return pins


def read_liberty(path):
    text = path.read_text()
    pins = {}
    starts = [match for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)]
    if not starts:
        raise ValueError(f"{path}: no pin group")
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise ValueError(f"{path}: pin {match.group(1)} has no direction")
        arcs = set()
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)(?=timing\s*\(\s*\)\s*\{|\Z)", body, re.S):
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing.group(1))
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
            if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path") and not related:
                # a clock's insertion relates to the clock pin itself
                arcs.add((kind.group(1), match.group(1).strip()))
                continue
            if not related or not kind:
                raise ValueError(f"{path}: pin {match.group(1)} has a timing group without related_pin or timing_type")
            arcs.add((kind.group(1), related.group(1).strip()))
        pins[match.group(1).strip()] = {
            "direction": direction.group(1),
            "clock": bool(re.search(r"^\s*clock\s*:\s*true", body, re.M)),
            "arcs": arcs,
        }
    return pins


def read_netlist(path, top):
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        kind = match.group(1)
        msb = int(match.group(2)) if match.group(2) else None
        lsb = int(match.group(3)) if match.group(3) else None
        for name in match.group(4).split(","):
            for bit in expand(name.strip(), msb, lsb):
                ports[bit] = kind
    if not ports:
        raise ValueError(f"{path}: no port declarations in {top}")
    return ports


def read_pins_csv(path):
    with path.open() as handle:
        rows = list(csv.DictReader(handle))
    needed = {"name", "direction", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"}
    if not rows or not needed <= set(rows[0]):
        raise ValueError(f"{path}: missing columns or rows")
    return {row["name"]: row for row in rows}


def read_sdc_clocks(path):
    clocks = {}
    pattern = re.compile(r"^set_(input|output)_delay\s.*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]\s*$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            clocks.setdefault(match.group(3), set()).add(match.group(2))
    if not clocks:
        raise ValueError(f"{path}: no port budget")
    return clocks


def check(folder, top, findings, with_netlist):
    lef = read_lef(folder / f"{top}.lef", top)
    libs = {corner: read_liberty(folder / f"{top}_{corner}.lib") for corner in CORNERS}
    netlist = read_netlist(folder / f"{top}.v.gz", top) if with_netlist else {}
    order = read_pins_csv(folder / f"{top}_pins.csv")
    budgets = read_sdc_clocks(folder / f"{top}_func.sdc")

    names = set(lef)
    views = {"pin order": set(order)}
    if with_netlist:
        views["netlist"] = set(netlist)
    views.update({f"{corner} model": set(pins) for corner, pins in libs.items()})
    for view, pins in views.items():
        for name in sorted(names - pins):
            findings.add(f"{name} is in the abstract but not in the {view}")
        for name in sorted(pins - names):
            findings.add(f"{name} is in the {view} but not in the abstract")

    for name in sorted(names):
        directions = {"abstract": lef[name]["direction"]}
        if name in netlist:
            directions["netlist"] = netlist[name]
        if name in order:
            directions["pin order"] = order[name]["direction"]
        for corner, pins in libs.items():
            if name in pins:
                directions[f"{corner} model"] = pins[name]["direction"]
        if len(set(directions.values())) != 1:
            findings.add(f"{name} has directions {directions}")
        if name in order:
            row = order[name]
            x0, y0, x1, y1 = lef[name]["box"]
            shape = ((x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0)
            listed = tuple(float(row[key]) for key in ("x_um", "y_um", "width_um", "height_um"))
            if any(abs(a - b) > 0.0015 for a, b in zip(shape, listed)) or row["layer"] != lef[name]["layer"]:
                findings.add(f"{name}: pin order gives {row['layer']} {listed}, the abstract {lef[name]['layer']} {shape}")

    for name in sorted(set(NO_ARC) - names):
        findings.add(f"{name} is listed as untimed but is no pin")
    for corner, pins in libs.items():
        for name in sorted(set(pins) & names):
            pin = pins[name]
            arcs = pin["arcs"]
            if name in CLOCKS:
                kinds = {kind for kind, related in arcs if related == name}
                if not pin["clock"] or not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                    findings.add(f"{corner}: clock pin {name} is not a clock with its insertion")
                continue
            if name in NO_ARC:
                if arcs:
                    findings.add(f"{corner}: {name} has arcs although the specification leaves it untimed ({NO_ARC[name]})")
                continue
            related = {related for _, related in arcs}
            kinds = {kind for kind, _ in arcs}
            budget = budgets.get(name, set())
            expected = budget
            if len(budget) != 1:
                findings.add(f"{corner}: {name} has port budgets on {sorted(budget) or 'no clock'}")
            elif related != expected:
                findings.add(f"{corner}: {name} is timed against {sorted(related) or 'nothing'}, "
                             f"its budget against {sorted(expected)}")
            needed = {"setup_rising", "hold_rising"} if pin["direction"] == "input" else {"rising_edge"}
            if not needed <= kinds:
                findings.add(f"{corner}: {name} lacks {sorted(needed - kinds)}")
    first = libs[CORNERS[0]]
    for corner in CORNERS[1:]:
        for name in sorted(set(first) & set(libs[corner])):
            if first[name]["arcs"] != libs[corner][name]["arcs"]:
                findings.add(f"{name}: the arcs of {corner} differ from {CORNERS[0]}'s")
    timed = sum(1 for name in names if name not in NO_ARC and name not in CLOCKS)
    return len(names), timed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--top", default="rast_slice")
    parser.add_argument("--netlist", action="store_true", help="check the netlist's ports too")
    args = parser.parse_args()
    findings = Findings()
    try:
        count, timed = check(args.folder, args.top, findings, args.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL handoff views: {error}")
        return 1
    if findings.count:
        print(f"FAIL handoff views: {findings.count} findings in {args.folder}")
        return 1
    views = "abstract, models, netlist and pin order" if args.netlist else "abstract, models and pin order"
    print(f"PASS handoff views: {args.folder}, {count} signal pins in {views}, "
          f"{len(CLOCKS)} clocks with their insertion, {timed} pins timed against their budget's clock at "
          f"{len(CORNERS)} corners, {len(NO_ARC)} untimed as specified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
