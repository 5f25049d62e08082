#!/usr/bin/env python3
"""View-based timing of the top against flat timing of both levels."""

import argparse
import re
import sys
from pathlib import Path

SECTIONS = ["setup paths", "hold paths", "setup_boundary paths", "hold_boundary paths"]
FIGURES = ["cells", "unannotated", "partially_unannotated", "setup_wns", "hold_wns"]


def project(name, instances):
    """A pin or instance inside a partition copy stands for that copy."""
    head = name.split("/")[0]
    return head if head in instances else name


def read_paths(text, instances):
    """Each path of a timing report as a dict of slack, start, end and whether it passes the top's own cells."""
    paths = []
    for block in re.split(r"^Startpoint: ", text, flags=re.M)[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:VIOLATED|MET)\)", block, re.M)
        if not end or not slack:
            return None
        arrival = block.split("data arrival time")[0]
        pins = re.findall(r"^\s+(?:\d+\s+)?-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+) \(", arrival, re.M)
        via_top = any(project(pin, instances) == pin for pin in pins)
        paths.append({"slack": float(slack.group(1)), "start": start, "end": end.group(1), "via_top": via_top,
                      "key": (project(start, instances), project(end.group(1), instances), via_top)})
    return paths


def read_report(path, instances):
    """Figures and paths of one report, and the reasons it cannot be compared."""
    reasons = []
    if not path.exists():
        return None, None, [f"no report {path}"]
    text = path.read_text(errors="replace")
    lines = text.splitlines()
    if not lines or lines[-1].strip() != "end":
        reasons.append(f"{path.name} is cut short")
    figures = {}
    for line in lines:
        if line.startswith("== "):
            break
        words = line.split(None, 1)
        if len(words) == 2:
            figures.setdefault(words[0], words[1].strip())
    values = {}
    for name in FIGURES:
        try:
            values[name] = None if figures.get(name) == "none" else float(figures[name])
        except (KeyError, ValueError):
            reasons.append(f"no number for {name} in {path.name}")
    for name in ("unannotated", "partially_unannotated"):
        if values.get(name):
            reasons.append(f"{int(values[name])} drivers {name.replace('_', ' ')} in {path.name}")
    for instance in instances:
        if not any(line.startswith(f"instance {instance} ") for line in lines):
            reasons.append(f"no line for {instance} in {path.name}")
    parts = re.split(r"^== (.+)$", text, flags=re.M)
    sections = {parts[index].strip(): parts[index + 1] for index in range(1, len(parts) - 1, 2)}
    paths = {}
    for name in SECTIONS:
        if name not in sections:
            reasons.append(f"no {name} section in {path.name}")
            continue
        found = read_paths(sections[name], instances)
        if found is None:
            reasons.append(f"unparsed path in the {name} section of {path.name}")
        elif not found:
            reasons.append(f"no path in the {name} section of {path.name}")
        else:
            paths[name] = found
    for kind in ("setup", "hold"):
        listed = paths.get(f"{kind} paths")
        worst = values.get(f"{kind}_wns")
        if listed and worst is not None and abs(min(p["slack"] for p in listed) - worst) > 0.15:
            reasons.append(f"worst {kind} path disagrees with the worst slack in {path.name}")
    return values, paths, reasons


def worst_by_key(paths):
    """The worst listed path for each projected start, end and route."""
    found = {}
    for path in paths:
        if path["key"] not in found or path["slack"] < found[path["key"]]["slack"]:
            found[path["key"]] = path
    return found


def label(path):
    return f"{path['start']} -> {path['end']}"


def crosses(path, instances):
    return path["key"][0] in instances or path["key"][1] in instances


def compare(kind, view_paths, flat_paths, instances):
    """The worst paths of one check at one corner, each with the flat slack of the same start and end."""
    view = worst_by_key(view_paths[f"{kind} paths"] + view_paths[f"{kind}_boundary paths"])
    flat = worst_by_key(flat_paths[f"{kind} paths"] + flat_paths[f"{kind}_boundary paths"])
    rows = []
    view_worst = min(view.values(), key=lambda path: path["slack"])
    flat_worst = min(flat.values(), key=lambda path: path["slack"])
    rows.append(("worst", view_worst, flat.get(view_worst["key"]), flat_worst))
    view_crossing = [path for path in view.values() if crosses(path, instances)]
    flat_crossing = [path for path in flat.values() if crosses(path, instances) and path["via_top"]]
    if view_crossing:
        view_boundary = min(view_crossing, key=lambda path: path["slack"])
        flat_boundary = min(flat_crossing, key=lambda path: path["slack"], default=None)
        rows.append(("boundary", view_boundary, flat.get(view_boundary["key"]), flat_boundary))
    matched = sorted((view[key]["slack"], flat[key]["slack"], key) for key in view if key in flat)
    inside = [path for path in flat.values() if not path["via_top"] and path["key"][0] == path["key"][1]]
    return rows, matched, min(inside, key=lambda path: path["slack"], default=None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of the view reports, with the flat run's in flat/")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--summary", type=Path, required=True)
    args = parser.parse_args()

    out = [f"View-based against flat timing, {args.mode} mode. Slack in ps; difference is view minus flat, "
           "so a positive difference means the views are optimistic.", ""]
    failed = False
    for corner in args.corners:
        print(f"compare: {args.mode} {corner}")
        view_values, view_paths, reasons = read_report(args.dir / f"view_{args.mode}_{corner}.txt", args.instances)
        flat_values, flat_paths, flat_reasons = read_report(args.dir / "flat" / f"{args.mode}_{corner}.txt", args.instances)
        reasons += flat_reasons
        if not reasons:
            for kind in ("setup", "hold"):
                rows, matched, inside = compare(kind, view_paths, flat_paths, args.instances)
                if not matched:
                    reasons.append(f"no {kind} path of the view run matches one of the flat run")
                    continue
                out.append(f"{corner} {kind}: view WNS {view_values[kind + '_wns']:.1f}, flat WNS {flat_values[kind + '_wns']:.1f}")
                for name, view, flat_same, flat_worst in rows:
                    same = f"{flat_same['slack']:.1f}" if flat_same else "not listed"
                    difference = f"{view['slack'] - flat_same['slack']:+.1f}" if flat_same else "-"
                    out.append(f"  {name:8} view {view['slack']:7.1f}  {label(view)}")
                    out.append(f"  {'':8} flat {same:>7}  same start and end, difference {difference}")
                    if flat_worst and flat_worst is not flat_same:
                        out.append(f"  {'':8} flat {flat_worst['slack']:7.1f}  {label(flat_worst)} (the flat run's {name})")
                if inside:
                    out.append(f"  inside   flat {inside['slack']:7.1f}  {label(inside)} (within one partition, hidden by the views)")
                for name, pairs in (("within the top", [pair for pair in matched if not set(pair[2][:2]) & set(args.instances)]),
                                    ("across a boundary", [pair for pair in matched if set(pair[2][:2]) & set(args.instances)])):
                    if not pairs:
                        out.append(f"  no start and end pair {name} in both lists")
                        continue
                    differences = [view - flat for view, flat, _ in pairs]
                    view, flat, key = max(pairs, key=lambda pair: pair[0] - pair[1])
                    out.append(f"  {len(pairs)} pairs {name} in both lists: difference {min(differences):+.1f} to {max(differences):+.1f}, "
                               f"mean {sum(differences) / len(differences):+.1f}; most optimistic view {view:.1f} against flat {flat:.1f}, "
                               f"{key[0]} -> {key[1]}")
                out.append("")
        if reasons:
            failed = True
            out.append(f"{corner}: cannot compare")
            out += [f"  {reason}" for reason in reasons]
            out.append("")
    out.append("FAIL" if failed else "PASS")
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
