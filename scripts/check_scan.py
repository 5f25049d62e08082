#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist"""

import argparse
import glob
import os
import random
import re
import signal
import subprocess
import sys
import threading

FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL)\b")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_R$")
KIT_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")


class Unreadable(Exception):
    pass


def say(message):
    print(f"check_scan: {message}", flush=True)


def read_chains(path):
    """Port pair and flops of each stitch_chain line."""
    chains = []
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                if not line.strip():
                    continue
                found = re.match(r"^stitch_chain \{(\w+)\[(\d+)\]\} \{(\w+)\[(\d+)\]\} \{(.*)\}\s*$", line)
                if not found:
                    raise Unreadable(f"{path}:{number}: line not understood")
                scan_in, in_bit, scan_out, out_bit, body = found.groups()
                flops = re.findall(r"\{([^{}]+)\}", body)
                if not flops:
                    raise Unreadable(f"{path}:{number}: chain without flops")
                chains.append({"in": scan_in, "out": scan_out, "in_bit": int(in_bit), "out_bit": int(out_bit), "flops": flops})
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not chains:
        raise Unreadable(f"{path}: no chain")
    return chains


def read_netlist(path, top=None):
    """Text, module name, ports and instance masters of a netlist of one module."""
    try:
        with open(path) as text:
            netlist = text.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    modules = re.findall(r"^module\s+(\w+)\s*\(", netlist, re.M)
    if len(modules) != 1 or (top and modules[0] != top):
        raise Unreadable(f"{path}: holds modules {', '.join(modules) or 'none'}, expected {top or 'one'} alone")
    start = re.search(r"^module\s+\w+\s*\(", netlist, re.M)
    end = netlist.find("endmodule", start.end())
    if end < 0:
        raise Unreadable(f"{path}: {modules[0]} has no end")
    body = netlist[start.end():end]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 0)
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if master in KEYWORDS:
            continue
        instances[name[1:] if name.startswith("\\") else name] = master
    if not ports or not instances:
        raise Unreadable(f"{path}: no ports or instances in {modules[0]}")
    return {"path": path, "text": netlist, "module": modules[0], "ports": ports, "instances": instances}


def is_scan_flop(master):
    return bool(SCAN_FLOP.match(FLAVOUR.sub("_ASAP7_75t_R", master)))


def check_flops(chains, netlist):
    """Every chain flop is a scan flop of the netlist."""
    for chain in chains:
        for flop in chain["flops"]:
            master = netlist["instances"].get(flop)
            if master is None:
                raise Unreadable(f"chain flop {flop} is not in {netlist['path']}")
            if not is_scan_flop(master):
                raise Unreadable(f"chain flop {flop} of {netlist['path']} is a {master}, not a QN-only scan flop")


def loose_flops(chains, netlist, spare_prefix):
    """Spare scan flops and other scan flops that no chain holds."""
    chained = {flop for chain in chains for flop in chain["flops"]}
    loose = sorted(name for name, master in netlist["instances"].items() if is_scan_flop(master) and name not in chained)
    strays = [name for name in loose if not name.startswith(spare_prefix)]
    return len(loose) - len(strays), strays


def port_bits(chains, ports, side):
    """Each bit of the scan bus carries exactly one chain."""
    name = chains[0][side]
    width = max(ports[name][1], 1)
    bits = sorted(chain[f"{side}_bit"] for chain in chains)
    if bits != list(range(width)):
        unused = sorted(set(range(width)) - set(bits))
        doubled = sorted({bit for bit in bits if bits.count(bit) > 1})
        outside = sorted(bit for bit in bits if bit >= width)
        raise Unreadable(f"{name}[{width - 1}:0] does not carry one chain a bit (unused {unused[:4]}, doubled {doubled[:4]}, outside {outside[:4]})")
    return width


def testbench(top, ports, chains, cycles, clocks, scan_enable, period, out):
    """Shift each chain's pattern in and compare scan_out after the chain's length."""
    width_in = max(ports[chains[0]["in"]][1], 1)
    width_out = max(ports[chains[0]["out"]][1], 1)
    count = len(chains)
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(len(chain["flops"]) % 2) for chain in chains)
    in_bits = ", ".join(str(chain["in_bit"]) for chain in chains)
    out_bits = ", ".join(str(chain["out_bit"]) for chain in chains)
    connections = []
    declarations = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if name in clocks:
            connections.append(f"    .{name}(clock)")
        elif name == scan_enable:
            connections.append(f"    .{name}(1'b1)")
        elif name == chains[0]["in"]:
            connections.append(f"    .{name}(scan_in)")
        elif name == chains[0]["out"]:
            connections.append(f"    .{name}(scan_out)")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            declarations.append(f"  wire {vector}unread_{name};")
            connections.append(f"    .{name}(unread_{name})")
    with open(out, "w") as text:
        text.write(f"""// Scan shift testbench of {top}, written by scripts/check_scan.py

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam real PERIOD = {period};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
  localparam int IN_BIT [CHAINS] = '{{{in_bits}}};
  localparam int OUT_BIT [CHAINS] = '{{{out_bits}}};

  logic clock = 1'b0;
  logic [{width_in - 1}:0] scan_in = '0;
  wire [{width_out - 1}:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
{chr(10).join(declarations)}

  {top} dut (
{("," + chr(10)).join(connections)}
  );

  always #(PERIOD / 2) clock = ~clock;

  // Find the input, lag and polarity at which a failing chain's output matches
  function automatic string diagnose(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      int origin;
      origin = (chain + source) % CHAINS;
      for (int lag = 1; lag < CYCLES - 32; lag++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match = 1;
          for (int cycle = lag; cycle < CYCLES && match; cycle++) begin
            if (seen[cycle][chain] !== (pattern[cycle - lag][origin] ^ polarity[0])) match = 0;
          end
          if (match) return $sformatf("the output matches scan_in[%0d] through %0d flops with %s inversions", IN_BIT[origin], lag, polarity ? "odd" : "even");
        end
      end
    end
    return "the output matches no input at any length";
  endfunction

  initial begin
    static int failed = 0;
    $readmemb("patterns.mem", pattern);
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // Drive scan_in after the falling edge, so that a falling-edge flop at a chain's head takes it one cycle later, and strobe before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clock);
      #(PERIOD * 0.75);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[IN_BIT[chain]] = pattern[cycle][chain];
      #(PERIOD * 0.15);
      for (int chain = 0; chain < CHAINS; chain++) seen[cycle][chain] = scan_out[OUT_BIT[chain]];
      if (cycle % 500 == 0) $display("scan: cycle %0d", cycle);
    end

    // Compare each chain's output with its input, delayed by its length and inverted once for each flop
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int first;
      wrong = 0;
      unknown = 0;
      first = -1;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = pattern[cycle - LENGTH[chain]][chain] ^ INVERT[chain];
        if ($isunknown(seen[cycle][chain])) unknown++;
        if (seen[cycle][chain] !== expected) begin
          wrong++;
          if (first < 0) first = cycle;
        end
      end
      if (wrong) begin
        failed++;
        $display("scan: FAIL chain %0d (scan_in[%0d] to scan_out[%0d], %0d flops): %0d of %0d bits wrong (%0d unknown), first at cycle %0d; %s",
                 chain, IN_BIT[chain], OUT_BIT[chain], LENGTH[chain], wrong, CYCLES - LENGTH[chain], unknown, first, diagnose(chain));
      end else begin
        $display("scan: pass chain %0d (scan_in[%0d] to scan_out[%0d], %0d flops, %s): %0d bits",
                 chain, IN_BIT[chain], OUT_BIT[chain], LENGTH[chain], INVERT[chain] ? "inverting" : "not inverting", CYCLES - LENGTH[chain]);
      end
    end
    if (failed) $error("scan: FAIL %0d of %0d chains", failed, CHAINS);
    else $display("scan: PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
""")


def write_report(path, title, chains, results):
    """One line a chain with its length and result, and a total."""
    rows = [("chain", "path", "flops", "result")]
    for index, chain in enumerate(chains):
        result, note = results.get(index, ("FAIL", "not shifted"))
        rows.append((str(chain["in_bit"]), chain["label"], str(len(chain["flops"])), f"{result}{f' ({note})' if note else ''}"))
    passed = sum(1 for index in range(len(chains)) if results.get(index, ("FAIL",))[0] == "pass")
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    lines = [title] + ["  ".join(row[column].ljust(widths[column]) for column in range(3)) + "  " + row[3] for row in rows]
    lines.append(f"total: {len(chains)} chains, {passed} pass, {len(chains) - passed} fail")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--chains", required=True, help="stitch_chain lines of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="the project's models of macros")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--report", help="table of chains and results, by default report.txt in the scratch folder")
    parser.add_argument("--clock", nargs="+", default=["clk"], help="clock ports, all driven by the shift clock")
    parser.add_argument("--count", type=int, required=True, help="chains that the level itself must have")
    parser.add_argument("--block", help="netlist of the hardened block that the level instantiates")
    parser.add_argument("--block-chains", help="stitch_chain lines of the block")
    parser.add_argument("--block-count", type=int, default=0, help="chains that the block must have")
    parser.add_argument("--block-instances", nargs="*", default=[],
                        help="copies of the block, whose chains follow the level's own on the scan ports in this order")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--extra", type=int, default=96, help="cycles past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds that the simulation may take")
    parser.add_argument("--spare-prefix", default="eco_spare_", help="name prefix of the spare flops, which no chain holds")
    args = parser.parse_args()
    report = args.report or os.path.join(args.out, "report.txt")
    title = f"scan shift of {args.top}: {args.netlist}" + (f", {args.block} in {' '.join(args.block_instances)}" if args.block else "")
    expected = args.count + args.block_count * len(args.block_instances)
    chains = []
    if os.path.exists(report):
        os.remove(report)

    try:
        # Chains of the level and of each copy of the block
        say(f"reading {args.chains}")
        own = read_chains(args.chains)
        if len(own) != args.count:
            raise Unreadable(f"{args.chains} stitches {len(own)} chains, the level has {args.count}")
        for chain in own:
            chains.append(dict(chain, label=f"{chain['in']}[{chain['in_bit']}] to {chain['out']}[{chain['out_bit']}]"))
        if args.block:
            if not args.block_chains or not args.block_instances:
                raise Unreadable("a block needs its chains and instances")
            say(f"reading {args.block_chains}")
            inner = read_chains(args.block_chains)
            if len(inner) != args.block_count:
                raise Unreadable(f"{args.block_chains} stitches {len(inner)} chains, the block has {args.block_count}")
            for copy, instance in enumerate(args.block_instances):
                base = len(own) + copy * len(inner)
                for chain in inner:
                    in_bit, out_bit = base + chain["in_bit"], base + chain["out_bit"]
                    label = f"{own[0]['in']}[{in_bit}] to {own[0]['out']}[{out_bit}] through {instance} chain {chain['in_bit']}"
                    chains.append({"in": own[0]["in"], "out": own[0]["out"], "in_bit": in_bit, "out_bit": out_bit,
                                   "flops": [f"{instance}/{flop}" for flop in chain["flops"]], "label": label})
        chains.sort(key=lambda chain: chain["in_bit"])
        if len(chains) != expected:
            raise Unreadable(f"{len(chains)} chains read, {expected} expected")
        say(f"{len(chains)} chains of {min(len(chain['flops']) for chain in chains)} to {max(len(chain['flops']) for chain in chains)} flops")

        # Netlists: ports, chain flops and the copies of the block
        say(f"reading {args.netlist}")
        level = read_netlist(args.netlist, args.top)
        ports = level["ports"]
        for name in args.clock + [args.scan_enable, own[0]["in"], own[0]["out"]]:
            if name not in ports:
                raise Unreadable(f"{args.top} has no port {name}")
        for chain in chains:
            if chain["in"] != own[0]["in"] or chain["out"] != own[0]["out"]:
                raise Unreadable("chains use more than one scan_in or scan_out bus")
        port_bits(chains, ports, "in")
        port_bits(chains, ports, "out")
        check_flops(own, level)
        spares, strays = loose_flops(own, level, args.spare_prefix)
        netlists = [level]
        if args.block:
            say(f"reading {args.block}")
            block = read_netlist(args.block)
            for instance in args.block_instances:
                if level["instances"].get(instance) != block["module"]:
                    raise Unreadable(f"{args.top} has no instance {instance} of {block['module']}")
            copies = [instance for instance, master in level["instances"].items() if master == block["module"]]
            if sorted(copies) != sorted(args.block_instances):
                raise Unreadable(f"{args.top} holds {block['module']} as {', '.join(sorted(copies))}")
            check_flops(inner, block)
            block_spares, block_strays = loose_flops(inner, block, args.spare_prefix)
            spares += block_spares * len(copies)
            strays += [f"{block['module']}/{name}" for name in block_strays]
            netlists.insert(0, block)

        # Models: the kit's RVT cells for every flavour, since the flavours share one function
        kit = []
        for group in KIT_GROUPS:
            found = sorted(glob.glob(os.path.join(args.cells, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
            if len(found) != 1:
                raise Unreadable(f"expected one {group} model file in {args.cells}, found {len(found)}")
            kit += found
        kit.append(os.path.join(args.cells, "empty.v"))
        models = set()
        for path in kit + args.models:
            try:
                with open(path) as text:
                    models.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))
            except OSError as error:
                raise Unreadable(f"cannot read {path}: {error}")
        models |= {netlist["module"] for netlist in netlists}
        used = {FLAVOUR.sub("_ASAP7_75t_R", master) for netlist in netlists for master in netlist["instances"].values()}
        missing = sorted(used - models)
        if missing:
            raise Unreadable(f"no model for {', '.join(missing[:8])}")
        say(f"{sum(len(netlist['instances']) for netlist in netlists)} instances of {len(used)} cells, every one modelled")
    except Unreadable as error:
        say(f"FAIL cannot run: {error}")
        if chains:
            write_report(report, title, chains, {index: ("FAIL", "cannot run") for index in range(len(chains))})
        else:
            say(f"total: {expected} chains, 0 pass, {expected} fail (cannot run)")
        sys.exit(2)

    # Scan flops in no chain: only the spares may stand there
    say(f"{spares} spare scan flops ({args.spare_prefix}*) in no chain")
    if strays:
        say(f"FAIL {len(strays)} scan flops that are not spares are in no chain: {', '.join(strays[:4])}")
        write_report(report, title, chains, {index: ("FAIL", "not shifted, a scan flop is in no chain") for index in range(len(chains))})
        sys.exit(1)

    # Scratch netlist, patterns and testbench
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "netlist.v"), "w") as text:
        for netlist in netlists:
            text.write(FLAVOUR.sub("_ASAP7_75t_R", netlist["text"]))
    cycles = max(len(chain["flops"]) for chain in chains) + args.extra
    draw = random.Random(args.seed)
    with open(os.path.join(args.out, "patterns.mem"), "w") as text:
        for cycle in range(cycles):
            text.write("".join(str(draw.randint(0, 1)) for chain in chains) + "\n")
    testbench(args.top, ports, chains, cycles, args.clock, args.scan_enable, args.period, os.path.join(args.out, "scan_shift_tb.sv"))
    with open(os.path.join(args.out, "files.f"), "w") as text:
        for path in kit + [os.path.abspath(path) for path in args.models] + ["netlist.v", "scan_shift_tb.sv"]:
            text.write(path + "\n")

    # Simulate, killing the run's process group at the timeout
    say(f"simulating {cycles} shift cycles in {args.out}")
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        run = subprocess.Popen(args.simulator.split() + ["files.f", "scan_shift_tb"], cwd=args.out, start_new_session=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(args.timeout, os.killpg, (run.pid, signal.SIGKILL))
        timer.start()
        for line in run.stdout:
            log.write(line)
            if line.startswith("scan:") and not line.startswith("scan: pass chain"):
                say(line.rstrip()[6:])
        status = run.wait()
        timer.cancel()
    with open(log_path) as log:
        lines = log.read().splitlines()

    # Result of each chain; a chain that the log does not pass fails
    results = {}
    for line in lines:
        found = re.match(r"^scan: (pass|FAIL) chain (\d+) \(.*?\): (.*)$", line)
        if found and int(found.group(2)) < len(chains):
            results[int(found.group(2))] = ("pass", "") if found.group(1) == "pass" else ("FAIL", found.group(3))
    finished = status == 0 and f"scan: PASS {len(chains)} chains" in lines
    if not finished:
        reason = "the simulation timed out" if status == -9 else f"simulator exit {status}"
        for index in range(len(chains)):
            results.setdefault(index, ("FAIL", f"not shifted, {reason}"))
        for line in lines[-10:]:
            if not line.startswith("scan:"):
                say(f"  {line}")
    passed = write_report(report, title, chains, results)
    if not finished or passed != len(chains):
        say(f"FAIL ({passed} of {len(chains)} chains pass, simulator exit {status}); report in {report}, log in {log_path}")
        sys.exit(1)
    say(f"PASS, report in {report}")


if __name__ == "__main__":
    main()
