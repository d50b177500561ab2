#!/usr/bin/env python3
"""Chain table for the scan shift test, and netlist copies with a broken chain."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", re.M)
REPORT_LINE = re.compile(r"^scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\w+)\s+(\d+)\s")
BUFFER = re.compile(r"__(clk)?(buf|dlygate|dlymetal)")
INVERTER = re.compile(r"__(clk)?inv")


def net_name(text):
    return text.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name] = (kind, pins, match.span())
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    return text, cells, aliases


def tie_nets(cells):
    return {pins[pin] for kind, pins, _ in cells.values() if "__conb_" in kind for pin in ("HI", "LO") if pin in pins}


# Spare flops have their clock on a tie cell and stand on no chain until a change takes them.
def scan_flops(cells):
    tied = tie_nets(cells)
    return [name for name, (kind, pins, _) in cells.items() if "SCD" in pins and pins.get("CLK") not in tied]


def spare_flops(cells):
    tied = tie_nets(cells)
    return [name for name, (kind, pins, _) in cells.items() if "SCD" in pins and pins.get("CLK") in tied]


def lengths(args):
    chains = []
    with open(args.report) as handle:
        for line in handle:
            match = REPORT_LINE.match(line)
            if match:
                index, out_index, clock, length = match.groups()
                if index != out_index:
                    sys.exit(f"{args.report}: scan_in[{index}] ends on scan_out[{out_index}]")
                chains.append((int(index), clock, int(length)))
    if not chains:
        sys.exit(f"{args.report}: no chains")

    _, cells, _ = read_netlist(args.netlist)
    flops = scan_flops(cells)
    total = sum(length for _, _, length in chains)
    if total != len(flops):
        sys.exit(f"chains hold {total} flops, the netlist has {len(flops)} scan flops")

    with open(args.output, "w") as handle:
        for index, clock, length in sorted(chains):
            handle.write(f"{index} {clock} {length}\n")

    # Reset synchronizer stages are named in the log because the shift
    # test is what shows that they clear nothing while data passes them.
    stages = sorted(name for name in flops if re.search(r"u_\w+\.stage", name))
    print(f"{len(chains)} chains, {total} scan flops, {len(stages)} reset synchronizer stages on chains, "
          f"{len(spare_flops(cells))} spare flops with their clock tied")
    for name in stages:
        print(f"  {name}")


def trace_chain(cells, aliases, chain):
    """Scan flops of one chain in shift order, through buffers and inverters."""
    loads = {}
    for name, (kind, pins, _) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for left, right in aliases.items():
        loads.setdefault(right, []).append((left, "alias"))

    order = []
    net = f"scan_in[{chain}]"
    seen = set()
    while True:
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for name, pin in loads.get(current, []):
                if pin == "alias":
                    pending.append(name)
                    continue
                kind, pins, _ = cells[name]
                if pin == "SCD":
                    found.append(name)
                elif pin == "A" and (BUFFER.search(kind) or INVERTER.search(kind)):
                    pending.append(pins.get("X", pins.get("Y")))
        if not found:
            return order
        if len(found) > 1 or found[0] in seen:
            sys.exit(f"chain {chain} forks or loops after {len(order)} flops")
        flop = found[0]
        seen.add(flop)
        order.append(flop)
        net = cells[flop][1]["Q"]


def broken(args):
    text, cells, aliases = read_netlist(args.netlist)
    order = trace_chain(cells, aliases, args.chain)
    if len(order) < 16:
        sys.exit(f"chain {args.chain} has only {len(order)} flops")
    middle = len(order) // 2
    victim = order[middle]
    kind, pins, (start, end) = cells[victim]
    if args.mode == "tie":
        source = "1'b0"
        note = "scan data input tied low"
    elif args.mode == "reset":
        source = f"({pins['SCD']} & hresetn)"
        note = "scan data input gated by hresetn"
    else:
        source = cells[order[middle - 4]][1]["SCD"]
        note = "four flops before it bypassed"

    body = text[start:end]
    new_body, count = re.subn(r"\.SCD\(\s*" + re.escape(pins["SCD"]) + r"\s*\)",
                              lambda _: f".SCD({source} )", body)
    if count != 1:
        sys.exit(f"cannot rewire {victim}")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + new_body + text[end:])
    print(f"chain {args.chain}: flop {middle + 1} of {len(order)} ({victim}), {note}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("lengths")
    table.add_argument("report")
    table.add_argument("netlist")
    table.add_argument("output")
    table.set_defaults(run=lengths)

    copy = commands.add_parser("break")
    copy.add_argument("netlist")
    copy.add_argument("chain", type=int)
    copy.add_argument("mode", choices=["tie", "skip", "reset"])
    copy.add_argument("output")
    copy.set_defaults(run=broken)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
