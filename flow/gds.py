#!/usr/bin/env python3
# GDS merge of the routed layout

import glob
import os
import sys

import klayout.db as db

METAL_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWN_PIN_DATATYPE = 20


def main():
    flow_dir, def_path, gds_path = sys.argv[1:4]
    pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd")

    # Read the DEF with absolute LEF paths, since the technology's own paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sky130hd.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = [
        os.path.join(pdk, "sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"),
        os.path.join(pdk, "sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"),
    ] + sorted(os.path.abspath(path) for path in glob.glob(os.path.join(flow_dir, "macros", "*.lef")))
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"gds: read {def_path}, top cell {top.name}, {layout.cells()} cells")

    # Empty the abstract cells that a cell layout replaces, and merge those layouts in by name.
    sources = [os.path.join(pdk, "sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")] + sorted(
        os.path.join(pdk, "sky130_sram_macros/gds", f"{os.path.basename(lef)[:-4]}.gds")
        for lef in glob.glob(os.path.join(flow_dir, "macros", "*.lef")))
    drawn = set()
    for source in sources:
        library = db.Layout()
        library.read(source)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()
    for source in sources:
        layout.read(source)
        print(f"gds: merged {source}")

    # Remove the library cells that the top does not use. A chip's merge takes every top cell of the file, so the top
    # must be its only top cell.
    used = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
    layout.delete_cells(unused)
    print(f"gds: removed {len(unused)} unused cells, {len(list(layout.each_cell()))} cells left")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        sys.exit(f"gds: top cells {', '.join(tops)}, not {top.name} alone")

    # Stop on any used cell that no layout filled.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty())
    if empty:
        sys.exit(f"gds: no layout for {', '.join(empty)}")

    # Copy the top's pin shapes to the drawn pin datatype, which the rule deck reads as metal.
    copied = 0
    for number in METAL_LAYERS:
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWN_PIN_DATATYPE)
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape)
            copied += 1
    print(f"gds: copied {copied} pin shapes to datatype {DRAWN_PIN_DATATYPE}")

    # Leave out the file's timestamps, so that a rerun writes the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(gds_path, save_options)
    print(f"gds: wrote {gds_path}")


if __name__ == "__main__":
    main()
