#!/usr/bin/env python3
"""Run-time copies of the SRAM views that the flow and sign-off need changed."""
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


def kit_views():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
    views = root / "libs.ref" / "sky130_sram_macros"
    return views / "lib" / f"{MACRO}_TT_1p8V_25C.lib", views / "lef" / f"{MACRO}.lef"


def liberty_without_pin_slew(text):
    # The address and mask buses carry a 0.04 ns limit that no sky130hd driver meets at ss, which stops
    # repair_design. The limit is dropped here and set again by set_max_transition in the constraints.
    kept, count = re.subn(r"^[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;[ \t]*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit("prepare_kit: no 0.04 ns pin limit found in the SRAM Liberty")
    return kept


def lef_with_gate_area(text):
    # The kit LEF has no antenna figures, so the router can leave long wires on the macro inputs.
    # A gate area on every input pin lets check_antennas and repair_antennas see them.
    out = []
    count = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
            count += 1
    if count == 0:
        sys.exit("prepare_kit: no input pin found in the SRAM LEF")
    return "".join(out)


def main():
    out_dir = Path(sys.argv[1] if len(sys.argv) > 1 else "build/kit")
    out_dir.mkdir(parents=True, exist_ok=True)
    liberty, lef = kit_views()
    (out_dir / liberty.name).write_text(liberty_without_pin_slew(liberty.read_text()))
    (out_dir / lef.name).write_text(lef_with_gate_area(lef.read_text()))


if __name__ == "__main__":
    main()
