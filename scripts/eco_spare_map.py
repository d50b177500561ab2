#!/usr/bin/env python3
"""ECO patch on spare cells: the cone as synthesis mapped it onto the pool's types."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cone  # noqa: E402


def read_mapped(path):
    """Netlist of the mapped cone, with its assign statements as aliases."""
    text = open(path).read()
    aliases = {}

    def take(match):
        aliases[match.group(1).strip()] = match.group(2).strip()
        return ""

    text = re.sub(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", take, text)
    plain = path + ".cells.v"
    with open(plain, "w") as out:
        out.write(text)
    netlist = eco_cone.read_verilog(plain)
    os.remove(plain)
    return netlist, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--cone-json", required=True)
    parser.add_argument("--mapped", required=True, help="netlist of the cone on the spare types")
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        eco_cone.read_liberty(path, cells)
    model = eco_cone.CellModel(cells)
    patch = json.load(open(args.cone_json))
    ports = {name: tuple(ref) for name, ref in patch["ports"].items()}
    netlist, aliases = read_mapped(args.mapped)

    # References of the mapped nets: ports keep the patch's own, internal nets get new names
    names = {}

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return ("tie", net[-1])
        while net in aliases:
            net = aliases[net]
            if net in ("1'b0", "1'b1"):
                return ("tie", net[-1])
        if net in ports:
            return ports[net]
        if net not in names:
            names[net] = ("new", "eco_net_m%d" % (len(names) + 1))
        return names[net]

    mapped_cells = []
    masters = defaultdict(int)
    for index, (inst, (master, pins)) in enumerate(sorted(netlist.cells.items())):
        connections = [(pin, reference(net)) for pin, net in sorted(pins.items()) if net is not None]
        mapped_cells.append(("eco_cell_%d" % (index + 1), master, connections))
        masters[master] += 1

    # Cone outputs that synthesis tied or joined to an input take that reference
    replaced = {}
    for port, ref in ports.items():
        if port in aliases:
            replaced[ref] = reference(port)

    def final(ref):
        return replaced.get(tuple(ref), tuple(ref))

    def word(text):
        return "{%s}" % text

    def tcl(ref):
        return "{%s %s}" % (ref[0], word(ref[1]))

    with open(args.patch, "w") as out:
        out.write("# Patch on spare cells, mapped from %s\n" % args.cone_json)
        out.write("set eco_patch(cells) {\n")
        for name, master, connections in mapped_cells:
            out.write("  {%s %s {%s}}\n" % (word(name), master,
                                            " ".join("%s %s" % (pin, tcl(ref)) for pin, ref in connections)))
        out.write("}\nset eco_patch(flops) {\n")
        for name, master, d_ref, q_name, clock in patch["flops"]:
            out.write("  {%s %s %s %s %s}\n" % (word(name), master, tcl(final(d_ref)), word(q_name), tcl(clock)))
        out.write("}\nset eco_patch(reconnect) {\n")
        for (kind, name, pin), ref in patch["reconnect"]:
            out.write("  {%s %s %s %s}\n" % (kind, word(name), pin or "-", tcl(final(ref))))
        out.write("}\nset eco_patch(remove_flops) {\n")
        for name in patch["remove_flops"]:
            out.write("  %s\n" % word(name))
        out.write("}\n")

    lines = ["cone gates of the synthesis library: %d" % len(patch["cells"]),
             "gates on spare types: %d" % len(mapped_cells)]
    lines += ["  %-32s %d" % (master, count) for master, count in sorted(masters.items())]
    lines.append("flops: %d" % len(patch["flops"]))
    unknown = sorted(m for m in masters if m not in cells)
    if unknown:
        raise SystemExit("mapped masters without Liberty: %s" % " ".join(unknown))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
