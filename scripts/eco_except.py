#!/usr/bin/env python3
"""The ECO configuration's [frozen] except list against the ECO stage's list.

The ECO stage writes the base cells that its patch sweeps, and the flops
that it adds, to reports/eco_frozen.txt. The sign-off configuration of the
ECO revision lists the same names under [frozen] except, so that its frozen
check knows them. The list follows the base layout, so it is generated:

    eco_except.py --check CONFIG LIST   fails if the two lists differ
    eco_except.py --write CONFIG LIST   rewrites the except list of CONFIG

Only the lines between 'except = [' and the closing ']' of the [frozen]
table are written; the rest of the file stays as it is.
"""
import re
import sys

WIDTH = 100


def stage_names(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            name = line.strip()
            if not name:
                continue
            if any(ch.isspace() or ch == '"' for ch in name):
                sys.exit(f"{path}:{number}: not a cell name: {line.rstrip()}")
            names.append(name)
    if not names:
        sys.exit(f"{path}: no names")
    if len(set(names)) != len(names):
        sys.exit(f"{path}: a name is listed twice")
    return names


def except_block(text, path):
    """(start, end, names) of the except list inside [frozen]."""
    frozen = re.search(r"^\[frozen\]\s*$", text, re.M)
    if not frozen:
        sys.exit(f"{path}: no [frozen] table")
    table_end = re.search(r"^\[", text[frozen.end():], re.M)
    limit = frozen.end() + table_end.start() if table_end else len(text)
    opening = re.compile(r"^except = \[\n", re.M).search(text, frozen.end(), limit)
    if not opening:
        sys.exit(f"{path}: [frozen] has no 'except = [' line")
    closing = re.compile(r"^\]\n", re.M).search(text, opening.end(), limit)
    if not closing:
        sys.exit(f"{path}: the except list of [frozen] is not closed")
    body = text[opening.end():closing.start()]
    names = re.findall(r'"([^"]*)"', body)
    leftover = re.sub(r'"[^"]*"', "", body).replace(",", "").split()
    if leftover:
        sys.exit(f"{path}: unread text in the except list: {' '.join(leftover)}")
    return opening.end(), closing.start(), names


def render(names):
    lines = []
    line = " "
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > WIDTH and line.strip():
            lines.append(line)
            line = " "
        line += item
    lines.append(line)
    return "".join(f"{text}\n" for text in lines)


def main(argv):
    if len(argv) != 4 or argv[1] not in ("--check", "--write"):
        sys.exit(__doc__)
    mode, config, listing = argv[1:]
    names = stage_names(listing)
    text = open(config).read()
    start, end, listed = except_block(text, config)
    if mode == "--write":
        with open(config, "w") as handle:
            handle.write(text[:start] + render(names) + text[end:])
        print(f"eco_except: {config} lists the {len(names)} names of {listing}")
        return 0
    missing = [name for name in names if name not in listed]
    extra = [name for name in listed if name not in names]
    if missing or extra:
        for name in missing:
            print(f"FAIL eco_except: {name} is in {listing} and not in the except list of {config}")
        for name in extra:
            print(f"FAIL eco_except: {name} is in the except list of {config} and not in {listing}")
        print(f"FAIL eco_except: {len(missing)} missing, {len(extra)} extra; "
              "make eco-except rewrites the list from the ECO stage's")
        return 1
    print(f"PASS eco_except: the {len(names)} names of {listing} are the except list of {config}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
