#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts"""

import argparse
import re
import sys

import klayout.db as db


def lef_sizes(paths, names):
    """SIZE of each named macro in the LEFs."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro in names and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks placed from their LEF outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's layer map, naming the LEFs by full path, since the
    # technology's own LEF paths count from the DEF's folder and vias go missing from elsewhere
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_path}", flush=True)
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: FAIL no cell {args.top} in {args.def_path}")

    # Empty the cells that the LEFs made, so that the cells' layouts take their place
    vias = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA") or "_VIA" in cell.name or cell.name.startswith("via"):
            vias.add(cell.name)
            continue
        cell.clear()
    # Let each file replace a cell of the same name, because a block's GDS holds the cells again and adding
    # them would draw every shape of those cells twice
    merge_options = db.LoadLayoutOptions()
    merge_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        print(f"gds: merging {path}", flush=True)
        layout.read(path, merge_options)

    # Copy the top and what it uses into a fresh layout
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Place each hardened block so that its LEF outline, turned, starts at the DEF's point; the reader
    # turns a block about its own origin, which puts a flipped copy outside its slot
    sizes = lef_sizes(args.lef, args.blocks)
    for instance in merged_top.each_inst():
        name = instance.cell.name
        if name not in args.blocks:
            continue
        if name not in sizes:
            sys.exit(f"gds: FAIL no SIZE for block {name} in the LEFs")
        width, height = sizes[name]
        turned = db.DCplxTrans(1.0, instance.dcplx_trans.angle, instance.dcplx_trans.is_mirror(), 0.0, 0.0)
        outline = turned * db.DBox(0.0, 0.0, width, height)
        place = instance.dcplx_trans.disp
        instance.dcplx_trans = db.DCplxTrans(1.0, turned.angle, turned.is_mirror(), place.x - outline.left, place.y - outline.bottom)
        print(f"gds: {name} at {place.x:.3f} {place.y:.3f}, outline {instance.dbbox()}", flush=True)

    # Every cell but the vias and those allowed to be empty needs a layout
    allowed = [re.compile(pattern) for pattern in args.allow_empty]
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if any(pattern.fullmatch(cell.name) for pattern in allowed):
            print(f"gds: {cell.name} has no layout, as allowed", flush=True)
            continue
        empty.append(cell.name)
    if empty:
        print(f"gds: FAIL {len(empty)} cells have no layout: {', '.join(sorted(empty)[:20])}", flush=True)
        sys.exit(1)

    # Draw each pin's shape on its metal too, where the DEF gave it only on the pin layer
    copied = 0
    for info in list(merged.layer_infos()):
        if info.datatype != 251:
            continue
        pins = merged.layer(info)
        metal = merged.layer(info.layer, 0)
        pin_region = db.Region(merged_top.begin_shapes_rec(pins))
        metal_region = db.Region(merged_top.begin_shapes_rec(metal))
        missing = pin_region - metal_region
        if not missing.is_empty():
            merged_top.shapes(metal).insert(missing)
            copied += missing.count()
    print(f"gds: {copied} pin shapes copied onto their metal", flush=True)

    # Write no timestamps, so that the same layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)
    print(f"gds: wrote {args.out} with {merged.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
