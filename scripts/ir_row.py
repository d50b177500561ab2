#!/usr/bin/env python3
"""IR drop of the worst slice in a row of abutted slices fed at the row's two ends."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_sources import STRAP_LAYER, SUPPLY_NETS, LayoutError, covered, edge_sources, read_def, straps  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
SRAM_PREFIX = "sky130_sram_"


class MissingInput(Exception):
    pass


def sheet_resistance(path, layer):
    text = Path(path).read_text()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M)
    value = block and re.search(r"RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", block[1])
    if not value:
        raise MissingInput(f"{path}: no RESISTANCE RPERSQ for {layer}")
    return float(value[1])


def strap_resistance(pieces, left, right, rpersq):
    """Series resistance of one strap from left to right, taking the widest piece at each point."""
    cuts = sorted({left, right} | {x for start, end, _ in pieces for x in (start, end) if left < x < right})
    squares = 0.0
    for start, end in zip(cuts, cuts[1:]):
        width = max(w for a, b, w in pieces if a <= start and b >= end)
        squares += (end - start) / width
    return rpersq * squares


def slice_resistance(def_path, rpersq):
    """{net: (R_s in ohm, straps counted, total width in um, straps left out)} between the west and east die edges."""
    units, die, nets = read_def(def_path)
    result = {}
    for net in SUPPLY_NETS:
        if net not in nets:
            raise MissingInput(f"{def_path}: no special net {net}")
        conductance, counted, width, partial = 0.0, 0, 0.0, 0
        for pieces in straps(nets[net]).values():
            if not covered(pieces, die[0], die[2]):
                partial += 1
                continue
            conductance += 1.0 / strap_resistance(pieces, die[0], die[2], rpersq)
            counted += 1
            width += min(w for _, _, w in pieces) / units
        if not counted:
            raise MissingInput(f"{def_path}: no {STRAP_LAYER} strap of {net} runs from the west to the east die edge")
        result[net] = (1.0 / conductance, counted, width, partial)
    return result, (die[2] - die[0]) / units


def slice_power(report, folder, sram_mw):
    """Slice power in mW, and a line saying what it holds."""
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        raise MissingInput("the sign-off report has no power_mw or macro_power_mw: run its power check")
    table = folder / "power" / "instances.tsv"
    if not table.exists():
        raise MissingInput(f"{table} is missing")
    with open(table) as stream:
        srams = [float(row["total_w"]) * 1e3 for row in csv.DictReader(stream, delimiter="\t")
                 if row["cell"].startswith(SRAM_PREFIX)]
    total, macros = figures["power_mw"], figures["macro_power_mw"]
    own = sum(srams)
    added = macros - own
    words = (f"power_mw {total:.2f} mW, with macro_power_mw {macros:.2f} mW for {len(srams)} SRAMs: "
             f"{own:.2f} mW from their Liberty and {added:.2f} mW added by power.macro_mw")
    missing = len(srams) * sram_mw - added
    if missing > 0.01 * len(srams) * sram_mw:
        total += missing
        words += f", so {missing:.2f} mW is added here to reach {sram_mw:g} mW for each SRAM"
    else:
        words += f", so each SRAM counts its Liberty power on top of {sram_mw:g} mW"
    return total, words


def edge_fed_drop(report, folder, volts, expected):
    """{net: (drop in V, where)} from the sign-off ir check, which must have fed each net at the edge points."""
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise MissingInput(f"the sign-off ir check did not run in {folder}")
    notes = " ".join(check.get("notes", []))
    drops = {}
    for net in SUPPLY_NETS:
        fed = re.search(rf"\b{net} at the (\d+) points of power.sources", notes)
        if not fed:
            raise MissingInput(f"the sign-off ir check fed {net} from its pins, not from power.sources")
        if int(fed[1]) != expected[net]:
            raise MissingInput(f"the sign-off ir check fed {net} at {fed[1]} points, the layout has {expected[net]} strap ends")
        path = folder / "ir" / f"{net}.voltage.csv"
        if not path.exists():
            raise MissingInput(f"{path} is missing")
        worst = None
        with open(path) as stream:
            for row in csv.DictReader(stream):
                level = float(row["Voltage"])
                drop = volts - level if net == "VDD" else level
                if worst is None or drop > worst[0]:
                    worst = (drop, f"{row['Instance']} ({float(row['X location']):g}, {float(row['Y location']):g})")
        if worst is None:
            raise MissingInput(f"{path} holds no voltages")
        drops[net] = worst
    return drops


def edge_drops(slices, current, ohms):
    """Drop at each slice boundary of the row, west end first, in V.

    Every slice is a series R_s between its west and east strap ends and draws
    its current at those ends. Whatever the split, each inner boundary carries
    exactly one I_s of load, and the two row ends are held by the chip grid.
    """
    through = [current * ((slices - 1) / 2 - index) for index in range(slices)]
    drops = [0.0]
    for amps in through[:-1]:
        drops.append(drops[-1] + amps * ohms)
    drops.append(0.0)
    return drops, max(abs(amps) for amps in through)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/6_final.def")
    parser.add_argument("--tlef", default=TECH_LEF)
    parser.add_argument("--signoff", default="build/signoff/rast_slice", help="output folder of a sign-off run with edge sources")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--volts", type=float, default=1.8)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--sram-mw", type=float, default=8.0)
    parser.add_argument("--other-layout", action="store_true",
                        help="accept a sign-off run made on another DEF (self-test only)")
    args = parser.parse_args()

    folder = Path(args.signoff)
    try:
        rpersq = sheet_resistance(args.tlef, STRAP_LAYER)
        resistance, width = slice_resistance(args.def_path, rpersq)
        expected = {net: len(points) for net, points in edge_sources(args.def_path).items()}
        report_path = folder / "report.json"
        if not report_path.exists():
            raise MissingInput(f"{report_path} is missing: run sign-off's power and ir checks with the edge sources")
        report = json.loads(report_path.read_text())
        if not args.other_layout and sha256(args.def_path) not in report.get("inputs", {}).values():
            raise MissingInput(f"the sign-off run in {folder} was made on another layout than {args.def_path}")
        power_mw, power_words = slice_power(report, folder, args.sram_mw)
        edge = edge_fed_drop(report, folder, args.volts, expected)
    except (OSError, ValueError, KeyError, LayoutError, MissingInput) as error:
        print(f"FAIL input: {error}")
        return 1

    # Figures
    current = power_mw * 1e-3 / args.volts
    limit = args.limit_pct / 100 * args.volts
    print(f"{STRAP_LAYER} sheet resistance {rpersq:g} ohm/sq ({args.tlef})")
    print(f"slice width {width:.2f} um, row of {args.slices} slices fed at the {STRAP_LAYER} strap ends of its two ends")
    print(f"slice power {power_words}")
    print(f"slice current I_s {current * 1e3:.2f} mA at {args.volts:g} V")
    for net in SUPPLY_NETS:
        ohms, counted, total_width, partial = resistance[net]
        left_out = f", {partial} shorter pieces left out" if partial else ""
        print(f"R_s {net} {ohms:.5f} ohm over {counted} straps, {total_width:.1f} um of {STRAP_LAYER} in all{left_out}")

    # Verdict per rail
    failed = False
    for net in SUPPLY_NETS:
        ohms, _, total_width, _ = resistance[net]
        drops, through = edge_drops(args.slices, current, ohms)
        edges = [max(west, east) for west, east in zip(drops, drops[1:])]
        worst = max(edges)
        slices = [str(index + 1) for index, drop in enumerate(edges) if drop >= worst - 1e-12]
        print(f"{net} slice boundaries, west to east: " + ", ".join(f"{drop * 1e3:.2f}" for drop in drops) + " mV")
        print(f"{net} largest through-current {through * 1e3:.1f} mA, {through * 1e3 / total_width:.3f} mA/um of {STRAP_LAYER}")
        # With no load of its own the slice grid only spreads its edge levels, so
        # adding the higher edge drop to the edge-fed drop bounds the sum from above.
        own, where = edge[net]
        total = worst + own
        verdict = "PASS" if total <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{net} edge drop {worst * 1e3:.2f} mV at slice{'s' if len(slices) > 1 else ''} {' and '.join(slices)}, "
              f"slice drop with edge sources {own * 1e3:.2f} mV at {where}")
        print(f"{verdict} {net} {total * 1e3:.2f} mV (at most {limit * 1e3:.1f} mV, {args.limit_pct:g}% of {args.volts:g} V)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
