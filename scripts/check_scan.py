#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist"""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL)\b")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_R$")
KIT_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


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


def read_netlist(path, top):
    """Ports of the top module and the master of every instance."""
    try:
        with open(path) as text:
            netlist = text.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", netlist, re.M)
    if not start:
        raise Unreadable(f"{path}: no module {top}")
    end = netlist.find("endmodule", start.end())
    body = netlist[start.end():end]
    if end < 0 or re.search(r"^module\s", body, re.M):
        raise Unreadable(f"{path}: {top} is not the only module, or has no end")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 0)
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances[name[1:] if name.startswith("\\") else name] = master
    if not ports or not instances:
        raise Unreadable(f"{path}: no ports or instances in {top}")
    return netlist, ports, instances


def block_netlists(paths):
    """Module names and instance masters of the netlists of hardened blocks."""
    modules, masters, texts = set(), set(), []
    for path in paths:
        try:
            with open(path) as text:
                netlist = text.read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        found = set(re.findall(r"^module\s+(\w+)", netlist, re.M))
        if not found:
            raise Unreadable(f"{path}: no module")
        modules |= found
        masters |= {master for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", netlist, re.M)
                    if master not in ("module", "input", "output", "inout", "wire", "assign")}
        texts.append(netlist)
    return modules, masters, texts


def module_names(paths):
    names = set()
    for path in paths:
        try:
            with open(path) as text:
                names.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
    return names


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

  // Find the lag and polarity at which a failing chain's output matches
  function automatic string diagnose(int chain);
    for (int lag = 1; lag < CYCLES - 32; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1;
        for (int cycle = lag; cycle < CYCLES && match; cycle++) begin
          if (seen[cycle][chain] !== (pattern[cycle - lag][chain] ^ polarity[0])) match = 0;
        end
        if (match) return $sformatf("the output matches a chain of %0d flops%s", lag, polarity ? " with odd inversions" : " with even inversions");
      end
    end
    return "the output matches no chain length";
  endfunction

  initial begin
    int failed = 0;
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the stitched netlist")
    parser.add_argument("--chains", required=True, help="stitch_chain lines of the flow")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="the project's models of macros")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--clock", nargs="+", default=["clk"], help="clock ports, all driven by the shift clock")
    parser.add_argument("--count", type=int, required=True, help="chains that the level must have")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of hardened blocks in the level")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--extra", type=int, default=96, help="cycles past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", default="eco_spare_", help="name prefix of the spare flops, which no chain holds")
    args = parser.parse_args()

    try:
        # Chains and netlist
        say(f"reading {args.chains}")
        chains = read_chains(args.chains)
        if len(chains) != args.count:
            raise Unreadable(f"{args.chains} stitches {len(chains)} chains, the level has {args.count}")
        say(f"{len(chains)} chains of {min(len(chain['flops']) for chain in chains)} to {max(len(chain['flops']) for chain in chains)} flops")
        say(f"reading {args.netlist}")
        netlist, ports, instances = read_netlist(args.netlist, args.top)
        for name in args.clock + [args.scan_enable, chains[0]["in"], chains[0]["out"]]:
            if name not in ports:
                raise Unreadable(f"{args.top} has no port {name}")
        for chain in chains:
            if chain["in"] != chains[0]["in"] or chain["out"] != chains[0]["out"]:
                raise Unreadable("chains use more than one scan_in or scan_out bus")
            for flop in chain["flops"]:
                master = instances.get(flop)
                if master is None:
                    raise Unreadable(f"chain flop {flop} is not in the netlist")
                if not SCAN_FLOP.match(FLAVOUR.sub("_ASAP7_75t_R", master)):
                    raise Unreadable(f"chain flop {flop} is a {master}, not a QN-only scan flop")

        # Models: the kit's RVT cells for every flavour, since the flavours share one function
        kit = []
        for group in KIT_GROUPS:
            found = sorted(glob.glob(os.path.join(args.cells, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
            if len(found) != 1:
                raise Unreadable(f"expected one {group} model file in {args.cells}, found {len(found)}")
            kit += found
        kit.append(os.path.join(args.cells, "empty.v"))
        blocks, block_masters, block_texts = block_netlists(args.blocks)
        models = module_names(kit + args.models) | blocks
        used = {FLAVOUR.sub("_ASAP7_75t_R", master) for master in set(instances.values()) | block_masters}
        missing = sorted(used - models)
        if missing:
            raise Unreadable(f"no model for {', '.join(missing[:8])}")
        say(f"{len(instances)} instances of {len(used)} cells, every one modelled")
    except Unreadable as error:
        say(f"FAIL cannot run: {error}")
        sys.exit(2)

    # Scan flops in no chain: only the spares may stand there
    chained = {flop for chain in chains for flop in chain["flops"]}
    loose = sorted(name for name, master in instances.items()
                   if SCAN_FLOP.match(FLAVOUR.sub("_ASAP7_75t_R", master)) and name not in chained)
    strays = [name for name in loose if not name.startswith(args.spare_prefix)]
    say(f"{len(loose) - len(strays)} spare scan flops ({args.spare_prefix}*) in no chain")
    if strays:
        say(f"FAIL {len(strays)} scan flops that are not spares are in no chain: {', '.join(strays[:4])}")
        sys.exit(1)

    # Scratch netlist, flop wrappers, patterns and testbench
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "netlist.v"), "w") as text:
        for source in block_texts + [netlist]:
            text.write(FLAVOUR.sub("_ASAP7_75t_R", source))
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + args.extra
    draw = random.Random(args.seed)
    with open(os.path.join(args.out, "patterns.mem"), "w") as text:
        for cycle in range(cycles):
            text.write("".join(str(draw.randint(0, 1)) for chain in chains) + "\n")
    testbench(args.top, ports, chains, cycles, args.clock, args.scan_enable, args.period, os.path.join(args.out, "scan_shift_tb.sv"))
    with open(os.path.join(args.out, "files.f"), "w") as text:
        for path in kit + [os.path.abspath(path) for path in args.models] + ["netlist.v", "scan_shift_tb.sv"]:
            text.write(path + "\n")

    # Simulate
    say(f"simulating {cycles} shift cycles in {args.out}")
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        run = subprocess.Popen(args.simulator.split() + ["files.f", "scan_shift_tb"], cwd=args.out,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            log.write(line)
            if line.startswith("scan:"):
                say(line.rstrip()[6:])
        status = run.wait()
    with open(log_path) as log:
        lines = log.read().splitlines()
    passes = [line for line in lines if line.startswith("scan: pass chain")]
    if status != 0 or f"scan: PASS {len(chains)} chains" not in lines or len(passes) != len(chains):
        for line in lines[-10:]:
            if not line.startswith("scan:"):
                say(f"  {line}")
        say(f"FAIL (simulator exit {status}, {len(passes)} of {len(chains)} chains pass); log in {log_path}")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
