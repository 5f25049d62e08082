#!/usr/bin/env python3
"""Top outline, block places and pins"""

import argparse
import json
import math
import re

M6_TRACK = (0.016, 0.064)
M5_TRACK = (0.012, 0.048)

# Region sizes of the top's units, um
REGION_GAP = 2.0
REGION_STRIP = 11.0
REGION_PIN_REACH = 4.0
REGION_LOWER_HEIGHT = 50.0
REGION_DEFRAMER_WIDTH = 114.0
REGION_FLOW_WIDTH = 22.0
REGION_SPINE_INSET = 4.0
REGION_STAGE_DEPTH = 9.0
REGION_STAGE_WIDTH = 24.0
REGION_REGS_DEPTH = 30.0
FOOT_CORNER = 12.0
FOOT_DENSITY = 40
FOOT_BAND_REACH = 20.0
FOOT_BAND_WIDTH = 40.0
FOOT_BAND_DEPTH = 30.0


def on_track(value, track, up=True):
    offset, pitch = track
    count = (value - offset) / pitch
    return offset + (math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)) * pitch


def lef_size(path, name):
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise SystemExit(f"top_floorplan: no SIZE of {name} in {path}")


def signal_pin_span(path, name):
    """Lowest and highest signal pin of a LEF macro, in y."""
    inside, pin, signal, ys = False, None, False, []
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif not inside:
                continue
            elif words[:1] == ["PIN"]:
                pin, signal = words[1], False
            elif pin and words[:2] in (["USE", "SIGNAL"], ["USE", "CLOCK"]):
                signal = True
            elif pin and signal and words[:1] == ["RECT"]:
                ys += [float(words[2]), float(words[4])]
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", name]:
                break
    if not ys:
        raise SystemExit(f"top_floorplan: no signal pins of {name} in {path}")
    return min(ys), max(ys)


def partition_pins(path):
    pins = {}
    pattern = re.compile(r"-pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\}")
    with open(path) as text:
        for line in text:
            found = pattern.search(line)
            if found:
                pins[found.group(1)] = (found.group(2), float(found.group(3)), float(found.group(4)))
    return pins


def top_ports(netlist, top):
    declared = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    bits, inside = [], False
    with open(netlist) as text:
        for line in text:
            if line.startswith(f"module {top}("):
                inside = True
            elif inside:
                found = declared.match(line)
                if found:
                    _, high, low, name = found.groups()
                    bits += [name] if high is None else [f"{name}[{i}]" for i in range(int(high), int(low) - 1, -1)]
                elif line.strip().startswith(("wire", "endmodule")):
                    break
    return bits


def link_name(port):
    """Top port of a partition's outer pin: creq_X to cipher<p>_req_X and so on."""
    for local, outside in (("creq_", "req_"), ("crsp_", "rsp_"), ("clink_", "")):
        if port.startswith(local):
            return outside + port[len(local):]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="wrangell")
    parser.add_argument("--part-plan", required=True)
    parser.add_argument("--part-pins", required=True)
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--channel", type=float, required=True, help="partition to die edge, um")
    parser.add_argument("--spine", type=float, required=True, help="spine width, um")
    parser.add_argument("--keep-out", type=float, required=True, help="cell keep-out round the PHY, um")
    parser.add_argument("--top-band", type=float, required=True, help="band above the partitions, um")
    parser.add_argument("--row-gap", type=float, default=0.0, help="least gap between the rows of partitions, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--pins-tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    with open(args.part_plan) as text:
        part = json.load(text)
    part_width, part_height = part["core_width"], part["core_height"]
    phy_width, phy_height = lef_size(args.phy_lef, "ilkn_phy")

    # Rows of partitions above the PHY band; a copy turned upside down keeps its M6 pins on the top's tracks
    # only if its origin plus its height lies at 0.032 on the 0.064 grid, which a small gap between the rows buys.
    lower = on_track(phy_height + args.keep_out, (0.0, M6_TRACK[1]))
    upper = round(lower + part_height + args.row_gap, 3)
    while abs(((upper + part_height) - 2 * M6_TRACK[0]) / M6_TRACK[1] - round(((upper + part_height) - 2 * M6_TRACK[0]) / M6_TRACK[1])) > 1e-6:
        upper = round(upper + 0.001, 3)
    left = args.channel
    right = args.channel + part_width + args.spine
    width = round(2 * args.channel + 2 * part_width + args.spine, 3)
    height = on_track(upper + part_height + args.top_band, (0.0, 0.27))
    blocks = [
        {"name": "phy", "x": 0.0, "y": 0.0, "orient": "R0"},
        {"name": "part0", "x": left, "y": lower, "orient": "R0"},
        {"name": "part1", "x": left, "y": upper, "orient": "MX"},
        {"name": "part2", "x": right, "y": lower, "orient": "MY"},
        {"name": "part3", "x": right, "y": upper, "orient": "R180"},
    ]
    print(f"top_floorplan: die {width:.3f} x {height:.3f} um ({width * height:.0f} um2), spine x {left + part_width:.1f} to {right:.1f}, "
          f"rows of partitions at y {lower:.3f} and {upper:.3f} ({upper - lower - part_height:.3f} um apart)")

    # Cipher ports face their partition's outer pins across the channel
    local = partition_pins(args.part_pins)
    ports = top_ports(args.netlist, args.top)
    places, taken = [], set()
    for index, block in enumerate(blocks[1:]):
        mirrored_y = block["orient"] in ("MX", "R180")
        east = block["orient"] in ("MY", "R180")
        for pin, (layer, _, y_local) in local.items():
            name = link_name(pin)
            if name is None:
                continue
            port = f"cipher{index}_{name}"
            if port not in ports:
                raise SystemExit(f"top_floorplan: no port {port} for partition pin {pin}")
            y = block["y"] + (part_height - y_local if mirrored_y else y_local)
            x = width - 0.2 if east else 0.2
            places.append((port, layer, x, round(y, 3), (0.4, 0.032)))
            taken.add(port)

    # Register slave and scan at the top of the spine, PHY clock and core reset below the spine beside the PHY
    spine_ports = [p for p in ports if p not in taken and p not in ("phy_refclk", "core_rst_n")]
    low, high = left + part_width + 1.0, right - 1.0
    stride = max(1, int((high - low) / M5_TRACK[1] / max(1, len(spine_ports))))
    x = on_track(low, M5_TRACK)
    for port in spine_ports:
        places.append((port, "M5", round(x, 3), round(height - 0.2, 3), (0.024, 0.4)))
        x += stride * M5_TRACK[1]
    if x > high:
        raise SystemExit(f"top_floorplan: {len(spine_ports)} ports do not fit the spine's top edge")
    x = on_track(phy_width + args.keep_out + 1.0, M5_TRACK)
    for port in ("phy_refclk", "core_rst_n"):
        places.append((port, "M5", round(x, 3), 0.2, (0.024, 0.4)))
        x += 8 * M5_TRACK[1]
    missing = [p for p in ports if p not in {place[0] for place in places}]
    if missing:
        raise SystemExit(f"top_floorplan: no place for {missing[:6]}")

    # Regions of the top's units along the data flow. RX capture and the TX flops stand in a strip at the PHY's pins.
    # The merge takes the upper half of the band right of the PHY, below the spine, where all four egress ports come
    # down, and the deframer, flow control and framer its lower half, in the order of the XOFF path. A stage of the
    # spine stands at its foot and one at each row's ingress pins, and the core registers and the register slave under
    # the top edge. Each reset synchronizer stands beside its reset port, the core's below the strip. A region of
    # register stages takes only registers.
    pin_low, pin_high = signal_pin_span(args.phy_lef, "ilkn_phy")
    spine_left = left + part_width
    spine_middle = spine_left + args.spine / 2
    ingress = [y for pin, (_, _, y) in local.items() if pin.startswith("in_")]
    row_top = upper + part_height
    strip_left = phy_width + args.keep_out
    strip = strip_left + REGION_STRIP
    half = REGION_LOWER_HEIGHT
    gap = REGION_GAP
    deframer_end = strip + gap + REGION_DEFRAMER_WIDTH
    flow_end = deframer_end + gap + REGION_FLOW_WIDTH
    spine = (spine_left + REGION_SPINE_INSET, right - REGION_SPINE_INSET)
    stage = (spine_middle - REGION_STAGE_WIDTH / 2, spine_middle + REGION_STAGE_WIDTH / 2)
    regions = [
        ("phy_pins", ["u_rx_capture.*"], "u_phy", "registers",
         [(strip_left, pin_low - REGION_PIN_REACH, strip, pin_high + REGION_PIN_REACH)]),
        ("core_reset", ["u_reset_ctrl.u_core_sync.*"], None, "registers",
         [(strip_left, gap / 2, strip, pin_low - REGION_PIN_REACH - gap / 2)]),
        ("spine_bottom", ["u_rx_spine.bottom_*"], None, "registers",
         [(stage[0], lower, stage[1], lower + REGION_STAGE_DEPTH)]),
        ("spine_lower", ["u_rx_spine.lower_*"], None, "registers",
         [(stage[0], lower + min(ingress), stage[1], lower + max(ingress))]),
        ("spine_upper", ["u_rx_spine.upper_*"], None, "registers",
         [(stage[0], row_top - max(ingress), stage[1], row_top - min(ingress))]),
        ("merge", ["u_tx_merge.*"], None, "unit", [(strip + gap, half + gap, width - gap, lower - gap)]),
        ("deframer", ["u_rx_deframer.*"], None, "unit", [(strip + gap, gap, deframer_end, half)]),
        ("flow_ctrl", ["u_flow_ctrl.*"], None, "unit", [(deframer_end + gap, gap, flow_end, half)]),
        ("framer", ["u_tx_framer.*"], None, "unit", [(flow_end + gap, gap, width - gap, half)]),
        ("core_regs", ["u_core_regs.*"], None, "unit", [(spine[0], row_top - REGION_REGS_DEPTH, spine[1], row_top)]),
        ("axi_regs", ["u_axi_regs.*", "u_reset_ctrl.u_axi_sync.*", "u_reset_ctrl.u_core_axi_sync.*"], None, "unit",
         [(spine[0], row_top + gap, spine[1], height - gap)]),
    ]
    # Keep the spine's foot sparse at the lower partitions' inner corners, where their egress turns down into the band
    # Keep the band sparse under the right-hand partition's corner too, where that partition's egress turns right
    foot_corners = [(spine_left, lower - FOOT_CORNER, spine_left + FOOT_CORNER, lower + FOOT_CORNER),
                    (right - FOOT_CORNER, lower, right, lower + FOOT_CORNER),
                    (right - FOOT_BAND_REACH, lower - FOOT_BAND_DEPTH, right + FOOT_BAND_WIDTH, lower)]
    for name, _, _, _, boxes in regions:
        for x0, y0, x1, y1 in boxes:
            print(f"top_floorplan: region {name} x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f} ({(x1 - x0) * (y1 - y0):.0f} um2)")

    with open(args.pins_tcl, "w") as out:
        for port, layer, x, y, size in places:
            out.write(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{size[0]:.3f} {size[1]:.3f}}}\n")
    with open(args.tcl, "w") as out:
        out.write(f"set die_width {width:.3f}\nset die_height {height:.3f}\nset keep_out {args.keep_out:g}\n")
        out.write("set block_places {\n")
        for block in blocks:
            out.write(f"  {{{block['name']} {block['x']:.3f} {block['y']:.3f} {block['orient']}}}\n")
        out.write("}\n")
        out.write(f"set foot_density {FOOT_DENSITY}\nset foot_corners {{\n")
        for x0, y0, x1, y1 in foot_corners:
            out.write(f"  {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}\n")
        out.write("}\n")
        out.write("set unit_regions {\n")
        for name, patterns, drives, kind, boxes in regions:
            corners = " ".join(f"{{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}" for x0, y0, x1, y1 in boxes)
            out.write(f"  {{{name} {{{' '.join(patterns)}}} {{{drives or ''}}} {kind} {{{corners}}}}}\n")
        out.write("}\n")
    with open(args.json, "w") as out:
        json.dump({"die_width": width, "die_height": height, "spine": [left + part_width, right], "blocks": blocks,
                   "keep_out": args.keep_out, "pins": len(places),
                   "regions": [{"name": name, "patterns": patterns, "drives": drives, "kind": kind, "boxes": boxes}
                               for name, patterns, drives, kind, boxes in regions],
                   "foot_corners": foot_corners, "foot_density": FOOT_DENSITY}, out, indent=2)
    print(f"top_floorplan: {len(places)} pins, {len(spine_ports)} of them on the spine's top edge every {stride} M5 tracks")


if __name__ == "__main__":
    main()
