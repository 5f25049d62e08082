#!/usr/bin/env python3
"""Clock insertion and skew across the top and its partitions"""

import argparse
import sys


class Unreadable(Exception):
    pass


def read_report(path):
    """Level, root and sinks of a report of the clock tree script."""
    report = {"level": None, "root": None, "corner": None, "parasitics": None, "sinks": [], "unknown": [], "end": None,
              "launch": {}, "nolaunch": []}
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] in ("level", "root", "corner", "parasitics") and len(words) == 2:
                    report[words[0]] = words[1]
                elif words[0] == "end" and len(words) == 2:
                    report["end"] = int(words[1])
                elif words[0] == "unknown" and len(words) == 3:
                    report["unknown"].append(words[2])
                elif words[0] == "launch" and len(words) == 4:
                    report["launch"][words[1]] = (float(words[2]), int(words[3]))
                elif words[0] == "nolaunch" and len(words) == 2:
                    report["nolaunch"].append(words[1])
                elif words[0] == "sink" and len(words) == 8:
                    kind, edge, late, early, depth, driver, name = words[1:]
                    report["sinks"].append({"kind": kind, "edge": edge, "late": float(late), "early": float(early),
                                            "depth": int(depth), "driver": driver, "name": name})
                else:
                    raise Unreadable(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    if None in (report["level"], report["root"], report["corner"], report["parasitics"]) or not report["sinks"]:
        raise Unreadable(f"{path}: no level, root, corner, parasitics or sink")
    if report["end"] != len(report["sinks"]) + len(report["unknown"]):
        raise Unreadable(f"{path}: {len(report['sinks']) + len(report['unknown'])} sinks read, the last line says {report['end']}")
    return report


def summary(sinks):
    late = max(sinks, key=lambda sink: sink["late"])
    early = min(sinks, key=lambda sink: sink["late"])
    return late, early


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="the partition's report")
    parser.add_argument("--top", required=True, help="the top's report")
    parser.add_argument("--copies", type=int, default=4, help="partition clock pins expected at the top")
    parser.add_argument("--insertion", type=float, default=600.0, help="limit in ps")
    parser.add_argument("--skew", type=float, default=100.0, help="limit in ps")
    parser.add_argument("--memory-lead", type=float, default=100.0, help="most that an SRAM clock pin may lead its launching registers, in ps")
    args = parser.parse_args()

    faults = []

    def verdict(name, good, detail):
        print(f"check_clocks: {'pass' if good else 'FAIL'} {name}: {detail}", flush=True)
        if not good:
            faults.append(name)

    def tree(report):
        flat = [sink for sink in report["sinks"] if sink["depth"] <= 0]
        drivers = sorted({sink["driver"] for sink in flat})
        verdict(f"{report['level']} tree", not flat and not report["unknown"],
                f"{len(report['sinks'])} sinks, {len(flat)} with no buffer between them and {report['root']}"
                + (f" (reached by: {', '.join(drivers[:4])})" if flat else "")
                + (f", {len(report['unknown'])} without an arrival" if report["unknown"] else ""))

    try:
        # Partition on its own, from its clock pin
        print(f"check_clocks: reading {args.part}", flush=True)
        part = read_report(args.part)
        tree(part)
        inner = [sink for sink in part["sinks"] if sink["kind"] != "block"]
        late, early = summary(inner)
        print(f"check_clocks: {part['level']}: insertion from {part['root']} {early['late']:.1f} to {late['late']:.1f} ps "
              f"({late['name']}), skew {late['late'] - early['late']:.1f} ps", flush=True)

        # Top, from the PHY's clock pin
        print(f"check_clocks: reading {args.top}", flush=True)
        top = read_report(args.top)
        tree(top)
        if (top["corner"], top["parasitics"]) != (part["corner"], part["parasitics"]):
            raise Unreadable(f"the partition was timed at {part['corner']} on {part['parasitics']} parasitics, "
                             f"the top at {top['corner']} on {top['parasitics']}")
        print(f"check_clocks: both levels at {top['corner']} on {top['parasitics']} parasitics", flush=True)
        blocks = [sink for sink in top["sinks"] if sink["kind"] == "block"]
        own = [sink for sink in top["sinks"] if sink["kind"] != "block"]
        verdict("partition clock pins", len(blocks) == args.copies, f"{len(blocks)} found at the top, {args.copies} expected")
        if not own:
            raise Unreadable(f"{args.top}: no register or macro of the top's own")
    except Unreadable as error:
        print(f"check_clocks: FAIL cannot run: {error}", flush=True)
        sys.exit(2)

    # Add each partition pin's arrival to the partition's own insertion
    combined = list(own)
    for block in blocks:
        instance = block["name"].rsplit("/", 1)[0]
        print(f"check_clocks: {instance}: pin at {block['late']:.1f} ps", flush=True)
        for sink in inner:
            combined.append({"late": block["late"] + sink["late"], "early": block["early"] + sink["early"],
                             "kind": sink["kind"], "name": f"{instance}/{sink['name']}"})
    late, early = summary(combined)
    verdict("insertion", late["late"] <= args.insertion,
            f"{late['late']:.1f} ps at {late['name']}, from {top['root']}; limit {args.insertion:g} ps over {len(combined)} "
            f"register and macro clock pins of both levels")

    # Skew among registers; SRAM clock pins are built early on purpose and are held to their lead instead
    registers = [sink for sink in combined if sink["kind"] == "register"]
    macros = [sink for sink in combined if sink["kind"] == "macro"]
    if not registers:
        print("check_clocks: FAIL cannot run: no register among the sinks", flush=True)
        sys.exit(2)
    late, early = summary(registers)
    verdict("skew", late["late"] - early["late"] <= args.skew,
            f"{late['late'] - early['late']:.1f} ps between {early['name']} ({early['late']:.1f}) and {late['name']}; "
            f"limit {args.skew:g} ps over {len(registers)} register clock pins of both levels")
    # Each SRAM clock pin against the mean of the registers that launch into its inputs, both within the partition
    memories = [sink for sink in inner if sink["kind"] == "macro"]
    if memories:
        missing = [sink["name"] for sink in memories if sink["name"] not in part["launch"]]
        if missing or part["nolaunch"]:
            print(f"check_clocks: FAIL cannot run: no launching registers for {', '.join((missing + part['nolaunch'])[:4])}", flush=True)
            sys.exit(2)
        leads = sorted((part["launch"][sink["name"]][0] - sink["late"], sink["name"]) for sink in memories)
        for lead, name in leads:
            mean, count = part["launch"][name]
            print(f"check_clocks: {name}: {lead:.1f} ps ahead of its {count} launching registers ({mean:.1f} ps)", flush=True)
        verdict("memory lead", leads[0][0] >= 0 and leads[-1][0] <= args.memory_lead,
                f"{len(memories)} SRAM clock pins lead the registers that launch into them by {leads[0][0]:.1f} "
                f"({leads[0][1]}) to {leads[-1][0]:.1f} ps ({leads[-1][1]}); limit 0 to {args.memory_lead:g} ps")
        register_mean = sum(sink["late"] for sink in inner if sink["kind"] == "register") / len([s for s in inner if s["kind"] == "register"])
        ahead = sorted(register_mean - sink["late"] for sink in memories)
        print(f"check_clocks: for reference, the same pins lead the mean of all the partition's registers ({register_mean:.1f} ps) "
              f"by {ahead[0]:.1f} to {ahead[-1]:.1f} ps", flush=True)

    print(f"check_clocks: {top['corner']} {'FAIL ' + ', '.join(faults) if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
