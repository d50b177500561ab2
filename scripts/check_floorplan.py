#!/usr/bin/env python3
"""Floorplan and scan targets of a placed rast_slice DEF."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# Tolerances
UTILIZATION_POINTS = 2.0
ASPECT_TOLERANCE = 0.1
GRID_TOLERANCE = 0.01

ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


LIST_SETTINGS = {"bank_slots", "row_orient", "mirrored_columns", "clock_order", "sync_patterns",
                 "async_ports"}
MIRRORED = {"R0": "MY", "MX": "R180", "MY": "R0", "R180": "MX"}


def read_settings(path):
    script = (
        f"source {path}\n"
        "foreach name {utilization aspect bank_slots row_orient mirrored_columns halo soft_halo min_row_piece "
        "macro_top_grid macro_top_offset tap_cell} {puts [join [concat floorplan $name $floorplan($name)] \\t]}\n"
        "foreach name {in_port out_port enable_port clock_order sync_patterns async_ports "
        "sync_cone_depth} {puts [join [concat scan $name $scan($name)] \\t]}\n"
        "foreach name {signal_layers clock_layers power_top_layer} "
        "{puts [join [concat top $name [set $name]] \\t]}\n"
    )
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("PDK_ROOT", "/opt/pdk")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=env, check=True).stdout
    settings = defaultdict(dict)
    for line in output.splitlines():
        group, name, *values = line.split("\t")
        settings[group][name] = values if name in LIST_SETTINGS else values[0]
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {},
              "special_layers": defaultdict(set), "routed_layers": set()}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line.strip())
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            entry = {"master": master, "status": None, "at": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["status"] = word
                    entry["at"] = (int(words[index + 2]), int(words[index + 3]))
                    entry["orient"] = words[index + 5]
                elif word == "HALO":
                    start = index + 2 if words[index + 1] == "SOFT" else index + 1
                    entry["halo"] = [int(w) for w in words[start:start + 4]]
            design["components"][name] = entry
        elif section == "PINS":
            name = words[1]
            entry = {"net": None, "layer": None, "shape": None, "at": None, "use": "SIGNAL",
                     "direction": "INPUT"}
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[index + 1]
                    numbers = [int(w) for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
                    entry["shape"] = numbers[:4]
                elif word in ("PLACED", "FIXED", "FIRM") and entry["at"] is None:
                    entry["at"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][name] = entry
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["blockages"].append({"soft": "SOFT" in words, "box": numbers[:4]})
        elif section == "NETS":
            name = words[1]
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = pins
            for position, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(words):
                    design["routed_layers"].add(words[position + 1])
        elif section == "SPECIALNETS":
            name = words[1]
            for position, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(words):
                    design["special_layers"][words[position + 1]].add(name)


def read_pending(path):
    listed = {}
    if not path or not os.path.exists(path):
        return listed
    for line in open(path):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        listed[words[0]] = words[1].strip() if len(words) > 1 else ""
    return listed


def item_key(name):
    return "check_floorplan." + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


class Report:
    """A listed miss is reported as open and does not fail the run; a listed
    item that passes does, so that its row is removed."""

    def __init__(self, listed):
        self.listed = listed
        self.failed = 0
        self.open = 0

    def result(self, name, passed, detail):
        key = item_key(name)
        if key in self.listed and passed:
            print(f"FAIL {name}: listed but passing: remove the row {key} ({detail})")
            self.failed += 1
        elif key in self.listed:
            print(f"OPEN (listed) {name}: {detail} [{key}: {self.listed[key]}]")
            self.open += 1
        else:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
            if not passed:
                self.failed += 1


def plain(name):
    return name.replace("\\", "")


def cell_area(design, masters, exclude):
    dbu = design["dbu"]
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["master"] in exclude:
            continue
        if master["class"].startswith(("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP")):
            continue
        area += master["size"][0] * master["size"][1]
    return area


def core_box(design):
    rows = design["rows"]
    row_height = 2720 * design["dbu"] // 1000
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height)


def macros_of(design, masters):
    found = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK":
            found.append((name, component, master))
    return found


def check_outline(report, design, masters, settings, start):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    target = float(settings["floorplan"]["aspect"])
    report.result("outline", abs(aspect - target) <= ASPECT_TOLERANCE,
                  f"die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, aspect {aspect:.3f} "
                  f"(target {target} +- {ASPECT_TOLERANCE})")

    cx0, cy0, cx1, cy1 = core_box(design)
    core = (cx1 - cx0) * (cy1 - cy0) / dbu / dbu
    macro_area = sum(m["size"][0] * m["size"][1] for _, _, m in macros_of(design, masters))
    exclude = {settings["floorplan"]["tap_cell"]}
    target = float(settings["floorplan"]["utilization"])
    start_util = 100.0 * cell_area(start, masters, exclude) / (core - macro_area)
    placed_util = 100.0 * cell_area(design, masters, exclude) / (core - macro_area)
    report.result("utilization", abs(start_util - target) <= UTILIZATION_POINTS,
                  f"{start_util:.2f} % after scan replacement, {placed_util:.2f} % placed "
                  f"(target {target} +- {UTILIZATION_POINTS} points)")


def check_macros(report, design, masters, settings):
    dbu = design["dbu"]
    floorplan = settings["floorplan"]
    macros = macros_of(design, masters)
    slots = floorplan["bank_slots"]
    orients = dict(zip(floorplan["row_orient"][0::2], floorplan["row_orient"][1::2]))
    columns = sorted({c["at"][0] for _, c, _ in macros if c["at"]})
    rows = sorted({c["at"][1] for _, c, _ in macros if c["at"]})
    cx0, cy0, cx1, cy1 = core_box(design)
    problems = []
    banks = {}
    for name, component, master in macros:
        match = re.search(r"bank[^0-9]*([0-9]+)", plain(name))
        if not match or component["at"] is None:
            problems.append(f"{name} has no bank index or place")
            continue
        bank = int(match.group(1))
        banks[bank] = name
        x, y = component["at"]
        slot = "ABC"[columns.index(x)] + str(rows.index(y) + 1) if len(columns) <= 3 else "?"
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        if bank >= len(slots) or slot != slots[bank]:
            problems.append(f"bank {bank} in slot {slot}")
        expected = orients.get(slot[1])
        if slot[0] in floorplan["mirrored_columns"]:
            expected = MIRRORED.get(expected)
        if orient != expected:
            problems.append(f"bank {bank} {orient} in row {slot[1]}")
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"bank {bank} not fixed")
        top = (y + master["size"][1] * dbu) / dbu
        offset = (top - float(floorplan["macro_top_offset"])) % float(floorplan["macro_top_grid"])
        on_grid = min(offset, float(floorplan["macro_top_grid"]) - offset) <= GRID_TOLERANCE
        if not on_grid and abs(top * dbu - cy1) > 1:
            problems.append(f"bank {bank} top edge {top:.2f} off the grid")
    if sorted(banks) != list(range(len(slots))):
        problems.append(f"banks found {sorted(banks)}")
    report.result("macros", not problems,
                  "; ".join(problems) or f"{len(macros)} SRAMs in their slots and orientations, "
                  "top edges on the grid")


def check_keepouts(report, design, masters, settings):
    dbu = design["dbu"]
    halo = float(settings["floorplan"]["halo"]) * dbu
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    cx0, cy0, cx1, cy1 = core_box(design)
    row_height = 2720 * dbu // 1000
    problems = []
    boxes = []
    for name, component, master in macros_of(design, masters):
        x, y = component["at"]
        box = (x, y, x + round(master["size"][0] * dbu), y + round(master["size"][1] * dbu))
        boxes.append(box)
        if component["halo"] is None or min(component["halo"]) < halo:
            problems.append(f"{plain(name)} halo {component['halo']}")
        for rx0, ry, rx1 in design["rows"]:
            if (rx0 < box[2] + halo - 1 and rx1 > box[0] - halo + 1
                    and ry < box[3] + halo - 1 and ry + row_height > box[1] - halo + 1):
                problems.append(f"row at y {ry / dbu:.2f} inside the halo of {plain(name)}")
                break
        sides = {"west": (box[0] - 1, box[1], box[0], box[3]), "east": (box[2], box[1], box[2] + 1, box[3]),
                 "south": (box[0], box[1] - 1, box[2], box[1]), "north": (box[0], box[3], box[2], box[3] + 1)}
        for side, probe in sides.items():
            inside = cx0 < probe[2] and probe[0] < cx1 and cy0 < probe[3] and probe[1] < cy1
            if inside and not any(overlaps(probe, b) for b in soft):
                problems.append(f"no soft blockage on the {side} side of {plain(name)}")
    for a in boxes:
        for b in boxes:
            if a is not b and a[1] == b[1] and a[2] < b[0]:
                if not any(b2[0] > a[2] for b2 in boxes if b2[1] == a[1] and b2[0] < b[0]):
                    for probe in ((a[2], a[1], b[0], a[1] + 1), (a[2], a[3] - 1, b[0], a[3])):
                        if not any(overlaps(probe, s) for s in soft):
                            problems.append(f"channel mouth at x {a[2] / dbu:.1f} y {probe[1] / dbu:.1f} open")
    report.result("keep-outs", not problems,
                  "; ".join(problems[:6]) or f"halos of {halo / dbu:.1f} um, {len(soft)} soft blockages "
                  "over halos and vertical channels")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bits(pins, name, descending=True):
    found = []
    for pin in pins:
        if pin == name:
            return [pin]
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
        if match:
            found.append((int(match.group(1)), pin))
    return [p for _, p in sorted(found, reverse=descending)]


def check_pins(report, design, settings):
    dbu = design["dbu"]
    layers = layer_range(settings["top"]["signal_layers"])
    signal = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    problems = []
    for name, pin in signal.items():
        if pin["at"] is None:
            problems.append(f"{name} unplaced")
            continue
        bottom = pin["at"][1] + min(pin["shape"][1], pin["shape"][3])
        if bottom != design["die"][1]:
            problems.append(f"{name} not on the south edge")
        if pin["layer"] not in layers:
            problems.append(f"{name} on {pin['layer']}")
    report.result("pin sides", not problems, "; ".join(problems[:6]) or
                  f"{len(signal)} signal pins on the south edge, on {', '.join(sorted({p['layer'] for p in signal.values()}))}")

    names = list(signal)
    scan = settings["scan"]
    groups = [
        ("run stream", set(bits(names, "run_valid") + bits(names, "run_ready") + bits(names, "run_data")), None),
        ("clock and reset", None, ["clk_rast", "rst_rast_n"]),
        ("AHB clock and reset", None, ["hclk", "hresetn"]),
        ("AHB-Lite", set(sum((bits(names, n) for n in ("hsel", "haddr", "htrans", "hwrite", "hsize",
                                                        "hwdata", "hready", "hreadyout", "hresp",
                                                        "hrdata")), [])), None),
        ("map stream", None, ["map_valid", "map_last", "map_ready"] + bits(names, "map_data")),
        ("frame request and interrupt", None, ["frame_req", "irq"]),
        ("test", None, [scan["enable_port"], "test_mode"]),
        ("scan chains", set(bits(names, scan["in_port"]) + bits(names, scan["out_port"])), None),
    ]
    ordered = [n for n, p in sorted(signal.items(), key=lambda item: (item[1]["at"] or (0, 0))[0])]
    position = 0
    problems = []
    for title, members, exact in groups:
        expected = exact if exact is not None else members
        taken = ordered[position:position + len(expected)]
        if exact is not None and taken != exact:
            wrong = next(i for i, (a, b) in enumerate(zip(taken + [None] * len(exact), exact)) if a != b)
            problems.append(f"{title}: position {position + wrong} holds {taken[wrong] if wrong < len(taken) else None}, "
                            f"{exact[wrong]} expected")
        elif exact is None and set(taken) != members:
            problems.append(f"{title}: {sorted(set(taken) - members)[:3]} among its pins")
        position += len(expected)
    if position != len(ordered):
        problems.append(f"{len(ordered) - position} pins outside every group")
    report.result("pin order", not problems, "; ".join(problems[:4]) or
                  "run stream, clk_rast, rst_rast_n, AHB-Lite, map stream from map_data[255], "
                  "frame_req, irq, test and scan pins, west to east")


def layer_range(text):
    low, high = text.split("-")
    low, high = int(low[3:]), int(high[3:])
    return {f"met{i}" for i in range(low, high + 1)}


def check_layers(report, design, settings):
    top = settings["top"]
    problems = []
    if top["signal_layers"] != "met1-met4":
        problems.append(f"signal layers {top['signal_layers']}")
    if not layer_range(top["clock_layers"]) <= layer_range("met1-met4"):
        problems.append(f"clock layers {top['clock_layers']}")
    if top["power_top_layer"] != "met5":
        problems.append(f"power top layer {top['power_top_layer']}")
    if "met5" in design["routed_layers"]:
        problems.append("signal wiring on met5")
    supplies = design["special_layers"].get("met5", set())
    if not supplies:
        problems.append("no supply straps on met5")
    for name, pin in design["pins"].items():
        if pin["layer"] == "met5" and pin["use"] not in ("POWER", "GROUND"):
            problems.append(f"signal pin {name} on met5")
    report.result("routing layers", not problems, "; ".join(problems) or
                  f"signals on met1 to met4, met5 for {', '.join(sorted(supplies))} only")


def check_scan(report, design, masters, settings):
    scan = settings["scan"]
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = masters.get(components.get(instance, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin, "INPUT") == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def master_name(instance):
        return components[instance]["master"] if instance in components else ""

    def repeater_output(instance):
        master = master_name(instance)
        if re.search(r"__(clk)?(inv|bufinv)_", master):
            return "Y"
        if re.search(r"__(clk)?(buf|dlygate|clkdlybuf)", master):
            return "X"
        return None

    # Scan inputs and outputs that the chain reaches through buffers and inverters
    scan_outputs = set(bits(list(design["pins"]), scan["out_port"]))

    def successors(net):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin in scan_outputs:
                    found.append(("PIN", pin))
            elif pin == "SCD":
                found.append((instance, pin))
            elif pin == "A" and repeater_output(instance):
                out = net_of.get((instance, repeater_output(instance)))
                if out:
                    found.extend(successors(out))
        return found

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = master_name(source[0])
            if re.search(r"__s?dlclkp_", master):
                net = net_of.get((source[0], "CLK"))
            elif re.search(r"__(clk)?(buf|inv|bufinv|dlygate|clkdlybuf)", master):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    def data_sources(net, depth):
        source = driver.get(net)
        if source is None:
            return []
        if source[0] == "PIN":
            return [("port", source[1])]
        instance = source[0]
        master = masters.get(master_name(instance), {"pins": {}})
        if "CLK" in master["pins"] and "Q" in master["pins"]:
            return [("flop", instance)]
        if depth == 0:
            return []
        found = []
        for pin, direction in master["pins"].items():
            if direction == "INPUT" and (instance, pin) in net_of:
                found.extend(data_sources(net_of[(instance, pin)], depth - 1))
        return found

    # The port behind a net through buffers alone: an asynchronous pin taken
    # straight into a register marks a synchronizer, one behind logic does not.
    def buffered_port(net):
        for _ in range(16):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if repeater_output(source[0]) != "X":
                return None
            net = net_of.get((source[0], "A"))
        return None

    # Spare flops have their clock on a tie cell and stand on no chain.
    def tied_clock(flop):
        source = driver.get(net_of.get((flop, "CLK")))
        return source is not None and source[0] != "PIN" and "__conb_" in master_name(source[0])

    scan_cells = [n for n, c in components.items() if "SCD" in masters.get(c["master"], {"pins": {}})["pins"]]
    flops = [n for n in scan_cells if not tied_clock(n)]
    spares = len(scan_cells) - len(flops)
    root = {flop: clock_root(flop) for flop in flops}
    depth = int(scan["sync_cone_depth"])
    first_stage = set()
    for flop in flops:
        name = plain(flop)
        if any(fnmatch(name, p) for p in scan["sync_patterns"]):
            first_stage.add(flop)
            continue
        d_net = net_of.get((flop, "D"))
        if buffered_port(d_net) in scan["async_ports"]:
            first_stage.add(flop)
        for kind, item in data_sources(d_net, depth):
            if kind == "flop" and item in root and root[item] != root[flop]:
                first_stage.add(flop)
    sync = set(first_stage)
    for flop in flops:
        for kind, item in data_sources(net_of.get((flop, "D")), 1):
            if kind == "flop" and item in first_stage and root.get(item) == root[flop]:
                sync.add(flop)

    problems = []
    chains = []
    on_chain = set()
    inputs = bits(list(design["pins"]), scan["in_port"], descending=False)
    outputs = bits(list(design["pins"]), scan["out_port"], descending=False)
    for index, port in enumerate(inputs):
        chain = []
        net = design["pins"][port]["net"]
        end = None
        for _ in range(len(flops) + 1):
            following = successors(net)
            if len(following) != 1:
                problems.append(f"{port}: {len(following)} successors after {len(chain)} flops")
                break
            instance, pin = following[0]
            if instance == "PIN":
                end = pin
                break
            if instance in on_chain:
                problems.append(f"{port}: {plain(instance)} on two chains")
                break
            chain.append(instance)
            on_chain.add(instance)
            net = net_of.get((instance, "Q"))
        if end is None:
            continue
        if index >= len(outputs) or end != outputs[index]:
            problems.append(f"{port} ends at {end}")
        clocks = {root[f] for f in chain}
        if len(clocks) != 1:
            problems.append(f"{port}: clocks {sorted(map(str, clocks))}")
        if chain and (chain[0] in sync or chain[-1] in sync):
            problems.append(f"{port}: starts or ends on a synchronizer stage")
        chains.append((port, next(iter(clocks)) if clocks else None, len(chain)))
    left = len(flops) - len(on_chain)
    if left:
        problems.append(f"{left} scan flops on no chain")
    summary = ", ".join(f"{clock} {length}" for _, clock, length in chains)
    report.result("scan chains", not problems, "; ".join(problems[:6]) or
                  f"{len(chains)} chains ({summary}), {len(flops)} flops, "
                  f"{len(sync)} synchronizer stages off the chain ends, {spares} spare flops with their clock tied")


def fnmatch(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("--start", help="DEF after scan replacement, before any repair")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sram-lef", default="build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef")
    parser.add_argument("--pending", default="signoff/pending",
                        help="list of open items, one 'KEY  reason' a line")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
    masters = read_lef([os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"), args.sram_lef])
    design = read_def(args.placed_def)
    start = read_def(args.start) if args.start else design

    report = Report(read_pending(args.pending))
    check_outline(report, design, masters, settings, start)
    check_macros(report, design, masters, settings)
    check_keepouts(report, design, masters, settings)
    check_pins(report, design, settings)
    check_layers(report, design, settings)
    check_scan(report, design, masters, settings)
    print(f"check_floorplan: {report.failed} failed, {report.open} open and listed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
