#!/usr/bin/env python3
"""Layers that an ECO changes: the wiring of the ECO's DEF against its start's, layer by layer."""

import argparse
import re
import sys
from collections import Counter

# Cut layer of each fixed via of the kit's technology LEF, by its name
FIXED_VIAS = {"L1M1_PR": "mcon", "M1M2_PR": "via", "M2M3_PR": "via2", "M3M4_PR": "via3", "M4M5_PR": "via4"}


def read_def(path):
    """Components, special wiring and the wiring of each net as a multiset of (layer, shape) pieces."""
    text = open(path).read()

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise SystemExit("%s: no %s section" % (path, name))
        return match.group(1)

    via_cut = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for name, layers in re.findall(r"-\s+(\S+)\s.*?\+ LAYERS (\S+ \S+ \S+)", vias.group(1) if vias else ""):
        via_cut[name] = layers.split()[1]

    def cut_layer(via):
        if via in via_cut:
            return via_cut[via]
        for prefix, layer in FIXED_VIAS.items():
            if via.startswith(prefix):
                return layer
        raise SystemExit("%s: via %s of no known layer" % (path, via))

    wiring = {}
    for statement in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        pieces = Counter()
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            piece = piece.split("+")[0].strip()
            tokens = piece.split()
            if not tokens:
                continue
            layer = tokens[0]
            shape = " ".join(tokens[1:])
            via = [token for token in tokens[1:] if re.match(r"[A-Za-z]", token) and token != "RECT"]
            points = len(re.findall(r"\(", piece.split("RECT")[0]))
            # A via carries its pads on the layers that it joins; a piece
            # of two points or a patch is a wire on its own layer.
            if via:
                pieces[(cut_layer(via[-1]), shape)] += 1
            if points >= 2 or "RECT" in tokens or not via:
                pieces[(layer, shape)] += 1
        wiring[match.group(1)] = pieces
    components = sorted(line.strip() for line in section("COMPONENTS").split(";") if line.strip())
    return {"components": components, "special": section("SPECIALNETS"), "wiring": wiring}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF that the ECO read")
    parser.add_argument("final", help="DEF that the ECO wrote")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start, final = read_def(args.start), read_def(args.final)

    lines = ["layers of %s against %s" % (args.final, args.start)]
    same_cells = start["components"] == final["components"]
    lines.append("components: %s" % ("the same cells in the same places" if same_cells else "differ"))
    lines.append("special nets: %s" % ("unchanged" if start["special"] == final["special"] else "changed"))
    removed, added, nets = Counter(), Counter(), Counter()
    for net in sorted(set(start["wiring"]) | set(final["wiring"])):
        before = start["wiring"].get(net, Counter())
        after = final["wiring"].get(net, Counter())
        if before == after:
            continue
        for (layer, _), count in (before - after).items():
            removed[layer] += count
        for (layer, _), count in (after - before).items():
            added[layer] += count
        for layer in {layer for layer, _ in (before - after) + (after - before)}:
            nets[layer] += 1
    lines.append("%-6s %8s %8s %6s" % ("layer", "removed", "added", "nets"))
    for layer in sorted(set(removed) | set(added)):
        lines.append("%-6s %8d %8d %6d" % (layer, removed[layer], added[layer], nets[layer]))
    lines.append("changed layers: %s" % " ".join(sorted(set(removed) | set(added))))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if same_cells and start["special"] == final["special"] else 1


if __name__ == "__main__":
    sys.exit(main())
