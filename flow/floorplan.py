#!/usr/bin/env python3
"""Partition outline and macro placement"""

import argparse
import json
import math
import re

ROW_UM = 0.270
SITE_UM = 0.054
TAP_WIDTH_UM = 0.108
TAP_PITCH_UM = 25.0
# Macro pins lie on M4 tracks (0.048 um) only where the macro's origin does; 2.16 um is a whole number of rows and tracks
MACRO_GRID_UM = 2.160
# The two middle columns stand back to back; their supply pins on M4 need the wide-metal spacing from the other's obstruction
MACRO_GAP_UM = 0.2


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def instance_masters(netlist):
    """Master of every instance in the flat netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    masters = []
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) not in keywords:
                masters.append(found.group(1))
    return masters


def snap(value, step, up=True):
    count = value / step
    return (math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--utilization", type=float, required=True, help="target in percent")
    parser.add_argument("--width", type=float, required=True, help="core width in um")
    parser.add_argument("--least-height", type=float, required=True, help="core height that the macro columns need")
    parser.add_argument("--height", type=float, help="core height fixed at RTL freeze; utilization then follows the netlist")
    parser.add_argument("--buffer", default="fakeram_256x128")
    parser.add_argument("--regfile", default="fakeregfile_64x64")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    target = args.utilization / 100

    sizes = lef_sizes(args.lef)
    masters = instance_masters(args.netlist)
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        raise SystemExit(f"floorplan: no LEF size for {', '.join(unknown[:5])}")
    macros = [m for m in masters if m in (args.buffer, args.regfile)]

    # Count each flop at the size of the scan flop that replaces it after the floorplan
    cells = [re.sub(r"^DFF([HL])QNx(\d)_", r"SDF\1x\2_", m) for m in masters if m not in (args.buffer, args.regfile)]
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in cells)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros)
    print(f"floorplan: {len(cells)} cells of {cell_area:.0f} um2, {len(macros)} macros of {macro_area:.0f} um2")

    # Size the core at the target utilization, taps included, with the width that the macro columns set
    width = snap(args.width, SITE_UM, up=False)
    height = args.least_height
    for _ in range(20):
        rows = int(height / ROW_UM)
        taps = rows * (int(width / TAP_PITCH_UM) + 2) * TAP_WIDTH_UM * ROW_UM
        needed = (cell_area + macro_area + taps) / target / width
        height = snap(max(needed, args.least_height), ROW_UM)

    # Keep the frozen outline where one is given
    if args.height:
        height = snap(args.height, ROW_UM)
        rows = int(height / ROW_UM)
        taps = rows * (int(width / TAP_PITCH_UM) + 2) * TAP_WIDTH_UM * ROW_UM
    utilization = (cell_area + macro_area + taps) / (width * height)
    print(f"floorplan: core {width:.3f} x {height:.3f} um ({width * height:.0f} um2) at {100 * utilization:.1f}% utilization")
    if needed < args.least_height:
        print(f"floorplan: {target:.0%} alone would give a core {needed:.1f} um high; the macro columns hold it at {args.least_height:g}")

    # Four columns of two buffer macros, pins facing two logic strips:
    # pending pair west (MY) and east (R0) of the egress strip, reassembly pair west (MY) and east (R0) of the ingress strip
    macro_width, macro_height = sizes[args.buffer]
    strip = (width - 4 * macro_width) / 2
    gap = ROW_UM * 4
    bottom = snap((height - 2 * macro_height - gap) / 2, MACRO_GRID_UM, up=False)
    reassembly_west_x = snap(2 * macro_width + strip, SITE_UM, up=False)
    columns = [
        ("pending_west", 0.0, "MY"),
        ("pending_east", reassembly_west_x - macro_width - MACRO_GAP_UM, "R0"),
        ("reassembly_west", reassembly_west_x, "MY"),
        ("reassembly_east", width - macro_width, "R0"),
    ]
    placements = []
    for column, x, orient in columns:
        for level in range(2):
            y = snap(bottom + level * (macro_height + gap), MACRO_GRID_UM)
            placements.append({"slot": f"{column}_{level}", "x": round(snap(x, SITE_UM, up=False), 3), "y": round(y, 3), "orient": orient})

    # Register file in the middle of the ingress strip, clear of both columns' pin edges
    rf_width, rf_height = sizes[args.regfile]
    strip_left = 3 * macro_width + strip
    rf_x = snap(strip_left + (strip - rf_width) / 2, SITE_UM, up=False)
    rf_y = snap((height - rf_height) / 2, MACRO_GRID_UM, up=False)
    placements.append({"slot": "context", "x": round(rf_x, 3), "y": round(rf_y, 3), "orient": "R0"})

    plan = {"core_width": round(width, 3), "core_height": round(height, 3), "utilization_pct": round(100 * utilization, 2),
            "cell_area": round(cell_area, 1), "macro_area": round(macro_area, 1), "strip_width": round(strip, 3),
            "macros": placements}
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=2)

    # Tcl for the router: the slots are filled by query in the floorplan stage
    with open(args.tcl, "w") as out:
        out.write(f"set core_width {width:.3f}\nset core_height {height:.3f}\n")
        out.write("set macro_slots {\n")
        for place in placements:
            out.write(f"  {{{place['slot']} {place['x']:.3f} {place['y']:.3f} {place['orient']}}}\n")
        out.write("}\n")
    print(f"floorplan: strips {strip:.2f} um wide; plan in {args.json}")


if __name__ == "__main__":
    main()
