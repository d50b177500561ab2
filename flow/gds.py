# GDS of the slice: the routed DEF with the kit's cell and SRAM layouts streamed in
# Run as: klayout -zz -r flow/gds.py -rd def_path=DEF -rd out_path=GDS -rd lefs="TECH CELLS SRAM" -rd gds="CELLS SRAM"
import os
import sys

import pya

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_FILE = os.path.join(FLOW_HOME, "platforms", "sky130hd", "sky130hd.lyt")

# Layers whose pin shapes (datatype 16) are copied to drawing (datatype 20):
# li1, met1 to met5
PIN_LAYERS = [67, 68, 69, 70, 71, 72]


def main():
    def_file = def_path
    out_file = out_path
    lef_files = [os.path.abspath(path) for path in lefs.split()]
    gds_files = [os.path.abspath(path) for path in gds.split()]

    # The technology's LEF list counts from the DEF's folder, so the LEFs are given by absolute path.
    tech = pya.Technology()
    tech.load(TECH_FILE)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Abstracts of the cells are emptied, so that the GDS read fills them with the kit's layouts.
    abstracts = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            abstracts[cell.name] = cell
            cell.clear()
    for path in gds_files:
        layout.read(path)

    empty = [name for name, cell in abstracts.items() if cell.is_empty()]
    if empty:
        sys.exit("gds: no layout for " + ", ".join(sorted(empty)[:20]))

    # Pin shapes on drawing layers too, so that wires of a parent reach them
    for number in PIN_LAYERS:
        pin = layout.find_layer(number, 16)
        if pin is None:
            continue
        drawing = layout.layer(number, 20)
        top.shapes(drawing).insert(top.shapes(pin))

    # One top cell only
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        for cell in layout.top_cells():
            if cell.cell_index() != top.cell_index():
                cell.prune_cell()
    # No time stamps, so that the same DEF streams to the same bytes
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(out_file, save)
    print(f"gds: wrote {out_file} with {len(abstracts)} cell layouts from {len(gds_files)} files")


main()
