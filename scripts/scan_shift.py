#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a stitched netlist."""

import argparse
import csv
import os
import random
import re
import shlex
import subprocess
import sys

CHAINS = 12
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 96

INVERTING = re.compile(r"^(CK)?INV")
BUFFERING = re.compile(r"^(CK)?(BUF|HB)")
SCAN_FLOP = re.compile(r"^SDF")
# a flop with an asynchronous set and clear has no scan input and takes the chain through an AO22
# at its data input: A1 scan_en, A2 the scan input, B1 scan_en inverted, B2 the data
ASYNC_FLOP = re.compile(r"^DFFASRHQN")
SCAN_MUX = re.compile(r"^AO22")
CLOCK_GATE = re.compile(r"^ICG")


def fail(text):
    print(f"FAIL scan shift: {text}")
    sys.exit(1)


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:text.rindex("endmodule")]

    instances = {}
    drivers = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk or re.match(r"^(input|output|wire|inout|assign)\b", chunk):
            if chunk.startswith("assign"):
                left, right = chunk[len("assign"):].split("=", 1)
                drivers[net_key(left)] = ("assign", "assign", net_key(right))
            continue
        match = statement.match(chunk)
        if not match:
            continue
        cell, name = match.group(1), strip_name(match.group(2))
        pins = {p: net_key(n) for p, n in pin.findall(match.group(3))}
        instances[name] = (cell, pins)
        base = cell.split("_ASAP7")[0]
        if SCAN_FLOP.match(base) or ASYNC_FLOP.match(base):
            drivers[pins.get("QN", "")] = (name, cell, "QN")
        elif INVERTING.match(base) or BUFFERING.match(base):
            drivers[pins.get("Y", "")] = (name, cell, "Y")
        elif CLOCK_GATE.match(base):
            drivers[pins.get("GCLK", "")] = (name, cell, "GCLK")
    return instances, drivers


def trace_back(net, drivers, instances, stop):
    inversions = 0
    seen = set()
    while True:
        if stop(net):
            return net, inversions
        if net in seen or net not in drivers:
            return None, inversions
        seen.add(net)
        name, cell, output = drivers[net]
        if name == "assign":
            net = output
            continue
        base = cell.split("_ASAP7")[0]
        if output == "QN":
            return ("flop", name), inversions
        if output == "GCLK":
            net = instances[name][1]["CLK"]
            continue
        if INVERTING.match(base):
            inversions ^= 1
        net = instances[name][1]["A"]


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            chains.setdefault(chain, []).append((int(row["position"]), row["instance"], row["clock"]))
    for chain in chains:
        chains[chain].sort()
        positions = [p for p, _, _ in chains[chain]]
        if positions != list(range(len(positions))):
            fail(f"chain {chain} positions are not 0 to {len(positions) - 1}")
    return chains


def scan_pins(name, cell, pins, instances, drivers, muxes):
    """The scan input and scan enable nets of a chain member, or a problem."""
    if SCAN_FLOP.match(cell):
        return pins["SI"], pins["SE"], None
    if not ASYNC_FLOP.match(cell):
        return None, None, f"{name} is a {cell}"
    mux = muxes.get(pins.get("D", ""))
    if mux is None:
        return None, None, f"{name} has no scan multiplexer at D"
    mux_pins = instances[mux][1]
    root, inversions = trace_back(mux_pins["B1"], drivers, instances, lambda n: n == "scan_en")
    if root != "scan_en" or inversions != 1:
        return None, None, f"B1 of the scan multiplexer of {name} is not scan_en inverted"
    return mux_pins["A2"], mux_pins["A1"], None


def trace_chains(instances, drivers, chains):
    layout = {}
    problems = []
    muxes = {pins.get("Y", ""): name for name, (cell, pins) in instances.items() if SCAN_MUX.match(cell)}
    for chain in range(CHAINS):
        if chain not in chains:
            problems.append(f"chain {chain} missing from the chain file")
            continue
        flops = []
        polarity = 0
        previous = f"scan_in[{chain}]"
        for position, name, clock in chains[chain]:
            if name not in instances:
                problems.append(f"chain {chain} position {position}: {name} not in the netlist")
                break
            cell, pins = instances[name]
            scan_input, scan_enable, problem = scan_pins(name, cell, pins, instances, drivers, muxes)
            if problem:
                problems.append(f"chain {chain} position {position}: {problem}")
                break

            # scan input from the previous flop or the port
            source, inversions = trace_back(scan_input, drivers, instances, lambda n: n == previous)
            if source is None or (source != previous and source != ("flop", previous)):
                problems.append(f"chain {chain} position {position}: SI of {name} does not come from {previous}, "
                                f"found {source}")
                break
            # the kit's scan flops have only QN, so each flop inverts what it passes on
            if position == 0:
                polarity = inversions
            else:
                polarity = polarity ^ 1 ^ inversions

            # clock from the chain's own port, scan enable from scan_en
            root, _ = trace_back(pins["CLK"], drivers, instances, lambda n: n in ("clk", "hclk"))
            if root != clock:
                problems.append(f"chain {chain} position {position}: {name} is clocked from {root}, chain file says {clock}")
            root, inversions = trace_back(scan_enable, drivers, instances, lambda n: n == "scan_en")
            if root != "scan_en" or inversions:
                problems.append(f"chain {chain} position {position}: SE of {name} is not scan_en")
            flops.append((name, pins["QN"], polarity))
            previous = name
        else:
            source, inversions = trace_back(f"scan_out[{chain}]", drivers, instances, lambda n: False)
            if source != ("flop", previous):
                problems.append(f"chain {chain}: scan_out[{chain}] does not come from {previous}, found {source}")
            layout[chain] = (flops, polarity ^ 1 ^ inversions)
    return layout, problems


def verilog_net(net):
    if re.match(r"^[A-Za-z_][\w$]*$", net):
        return net
    return "\\" + net + " "


def write_bench(layout, work, seed):
    generator = random.Random(seed)
    longest = max(len(flops) for flops, _ in layout.values())
    cycles = longest + EXTRA_CYCLES
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("")
    add("// generated by scripts/scan_shift.py, not kept in the repository")
    add("module cibch_scan_tb;")
    add("  logic clk = 1'b0;")
    add("  logic hclk = 1'b0;")
    add("  logic [11:0] scan_in = '0;")
    add("  wire [11:0] scan_out;")
    add("  logic [CYCLES_PLACEHOLDER-1:0] pattern [12];")
    add("  logic [CYCLES_PLACEHOLDER-1:0] expected [12];")
    add("  logic [CYCLES_PLACEHOLDER-1:0] compared [12];")
    add("  int errors = 0;")
    add("  int checks = 0;")
    add("")
    add("  cibch_tx dut (")
    add("    .clk (clk), .rst_n (1'b0), .hclk (hclk), .hresetn (1'b0),")
    add("    .pl_data ('0), .pl_valid (1'b0), .pl_ready (),")
    add("    .row_data (), .row_valid (), .row_period_start (),")
    add("    .hsel (1'b0), .haddr ('0), .htrans ('0), .hwrite (1'b0), .hsize ('0), .hwdata ('0), .hready (1'b1),")
    add("    .hreadyout (), .hresp (), .hrdata (),")
    add("    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)")
    add("  );")
    add("")
    add("  task automatic check_flop(string name, logic value, logic expected_value);")
    add("    checks++;")
    add("    if (value !== expected_value) begin")
    add("      errors++;")
    add("      if (errors <= 20)")
    add("        $display(\"scan flop %s holds QN %b, expected %b\", name, value, expected_value);")
    add("    end")
    add("  endtask")
    add("")
    add("  initial begin")
    for chain, (flops, out_polarity) in sorted(layout.items()):
        length = len(flops)
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        expected = [0] * cycles
        compared = [0] * cycles
        # scan_out after edge t shows the bit shifted in at edge t - length + 1
        for t in range(length - 1, cycles):
            expected[t] = bits[t - length + 1] ^ out_polarity
            compared[t] = 1
        for name, vector in (("pattern", bits), ("expected", expected), ("compared", compared)):
            literal = "".join(str(b) for b in reversed(vector))
            add(f"    {name}[{chain}] = {cycles}'b{literal};")
    add("")
    add(f"    for (int t = 0; t < {cycles}; t++) begin")
    add("      for (int chain = 0; chain < 12; chain++)")
    add("        scan_in[chain] = pattern[chain][t];")
    add(f"      #{SHIFT_PERIOD_NS / 2};")
    add("      clk = 1'b1;")
    add("      hclk = 1'b1;")
    add(f"      #{SHIFT_PERIOD_NS / 2 - 1};")
    add("      for (int chain = 0; chain < 12; chain++)")
    add("        if (compared[chain][t]) begin")
    add("          checks++;")
    add("          if (scan_out[chain] !== expected[chain][t]) begin")
    add("            errors++;")
    add("            if (errors <= 20)")
    add("              $display(\"scan_out[%0d] is %b after shift %0d, expected %b\", chain, scan_out[chain], t + 1,")
    add("                       expected[chain][t]);")
    add("          end")
    add("        end")
    add("      #1;")
    add("      clk = 1'b0;")
    add("      hclk = 1'b0;")
    add("    end")
    add("")
    add("    // every flop holds the bit shifted in at its own distance from scan_in")
    last = cycles - 1
    for chain, (flops, _) in sorted(layout.items()):
        bits_literal = f"pattern[{chain}]"
        for position, (name, qn_net, polarity) in enumerate(flops):
            add(f"    check_flop(\"{chain}.{position}\", dut.{verilog_net(qn_net)}, "
                f"~({bits_literal}[{last - position}] ^ 1'b{polarity}));")
    add("")
    add(f"    $display(\"scan shift: %0d checks, %0d errors, %0d cycles\", checks, errors, {cycles});")
    add("    if (errors == 0)")
    add("      $display(\"SCAN PASS\");")
    add("    else")
    add("      $display(\"SCAN FAIL\");")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    text = "\n".join(lines).replace("CYCLES_PLACEHOLDER", str(cycles)) + "\n"
    bench = os.path.join(work, "cibch_scan_tb.sv")
    with open(bench, "w") as handle:
        handle.write(text)
    return bench, cycles


def write_cell_models(netlist_cells, cell_dir, work):
    # the kit has models of the regular-Vt cells only, so the other flavours are renamed copies;
    # physical-only cells (taps, fillers, decaps) come from the kit's empty modules
    sources = sorted(os.path.join(cell_dir, f) for f in os.listdir(cell_dir)
                     if f.endswith(".v") and "RVT" in f)
    if not sources:
        fail(f"no cell models in {cell_dir}")
    included = {}
    extra = {}
    for source in sources + [os.path.join(cell_dir, "empty.v")]:
        if not os.path.exists(source):
            continue
        with open(source) as handle:
            text = handle.read()
        target = included if source in sources else extra
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, flags=re.S | re.M):
            target.setdefault(match.group(1), match.group(0))
    generated = []
    for cell in sorted(netlist_cells):
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        if cell == base and base in included:
            continue
        text = included.get(base) or extra.get(base)
        if text is None:
            fail(f"no model for {cell}")
        generated.append("`timescale 1ns/10ps\n" + text.replace(base, cell, 1))
    models = os.path.join(work, "cells_other_vt.v")
    with open(models, "w") as handle:
        handle.write("// generated by scripts/scan_shift.py, not kept in the repository\n")
        handle.write("\n\n".join(generated) + "\n")
    return sources + [models]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--model", action="append", default=[], help="macro model, repeated")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", default=os.environ.get("SCAN_SIM"),
                        help="simulator command with {top}, {files} and {work} (default: $SCAN_SIM)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.cells] + args.model:
        if not os.path.exists(path):
            fail(f"{path} not found")
    if not args.sim:
        fail("no simulator command (--sim or SCAN_SIM)")
    os.makedirs(args.work, exist_ok=True)

    instances, drivers = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    listed = sum(len(c) for c in chains.values())
    flops = [n for n, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    unlisted = set(flops) - {name for c in chains.values() for _, name, _ in c}
    if unlisted:
        fail(f"{len(unlisted)} scan flops on no chain, such as {sorted(unlisted)[0]}")
    layout, problems = trace_chains(instances, drivers, chains)
    for problem in problems[:20]:
        print(problem)
    if problems:
        fail(f"{len(problems)} faults in the chain structure")
    lengths = [len(layout[c][0]) for c in range(CHAINS)]
    print(f"{listed} scan flops in {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}")

    bench, cycles = write_bench(layout, args.work, args.seed)
    cells = {cell for cell, _ in instances.values() if "_ASAP7_" in cell}
    files = write_cell_models(cells, args.cells, args.work) + args.model + [args.netlist, bench]
    file_list = os.path.join(args.work, "scan_files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(f) for f in files) + "\n")

    command = args.sim.format(top="cibch_scan_tb", files=shlex.quote(file_list), work=shlex.quote(args.work))
    log = os.path.join(args.work, "scan_sim.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation passed its {args.timeout} s limit, see {log}")
    with open(log) as handle:
        output = handle.read()
    for line in output.splitlines():
        if line.startswith("scan_out[") or line.startswith("scan flop") or line.startswith("scan shift:"):
            print(line)
    if result.returncode != 0:
        fail(f"simulator exit {result.returncode}, see {log}")
    if "SCAN FAIL" in output.splitlines():
        fail(f"shifted values differ from the pattern, see {log}")
    if "SCAN PASS" not in output.splitlines():
        fail(f"no pass line from the simulation, see {log}")
    print(f"PASS scan shift: {CHAINS} chains, {listed} flops, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns")


if __name__ == "__main__":
    main()
