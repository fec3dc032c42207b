#!/usr/bin/env python3
"""Four-state simulation from power-up, in which no control output may stay unknown after reset."""

import argparse
import os
import shlex
import re
import subprocess
import sys

from scan_shift import write_cell_models


def fail(text):
    print(f"FAIL four-state: {text}")
    sys.exit(1)


def simulate(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"simulation passed its {timeout} s limit, see {log}"
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if " ns: " in line or line.startswith("four-state check:"):
            print(line)
    if result.returncode != 0:
        return f"simulator exit {result.returncode}, see {log}"
    if "four-state check: no core-bound access ended with OKAY" in lines:
        return f"no core-bound access ended with OKAY, see {log}"
    if any(line.startswith("XCHECK FAIL") for line in lines):
        return f"unknown outputs after reset, see {log}"
    if "XCHECK PASS" not in lines:
        return f"no pass line from the simulation, see {log}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl-list", default="rtl/files.f", help="RTL file list, paths from the project root")
    parser.add_argument("--rtl-dir", help="take the listed files' names from this folder instead")
    parser.add_argument("--model", action="append", default=[], help="macro model, repeated")
    parser.add_argument("--cells", required=True, help="kit cell Verilog with the clock gate")
    parser.add_argument("--netlist", help="simulate this netlist with the kit's cell models instead of the RTL")
    parser.add_argument("--bench", default="tests/cibch_xcheck_tb.sv", help="bench, whose module is named as the file")
    parser.add_argument("--plusargs", action="append", default=[],
                        help="plusargs of one simulation, repeated for one simulation each")
    parser.add_argument("--clock-pairs", help="file with the clk and hclk periods in ns of one simulation a line")
    parser.add_argument("--runs", help="file with the plusargs of one simulation a line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", default=os.environ.get("XCHECK_SIM"),
                        help="simulator command with {top}, {files} and {work} (default: $XCHECK_SIM)")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if not args.sim:
        fail("no simulator command (--sim or XCHECK_SIM)")
    if not os.path.exists(args.rtl_list):
        fail(f"{args.rtl_list} not found")
    with open(args.rtl_list) as handle:
        rtl = [line.strip() for line in handle if line.strip()]
    if args.rtl_dir:
        rtl = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in rtl]
    if args.clock_pairs:
        if not os.path.exists(args.clock_pairs):
            fail(f"{args.clock_pairs} not found")
        pairs = []
        with open(args.clock_pairs) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                try:
                    clk, hclk = (float(word) for word in words)
                except ValueError:
                    fail(f"{args.clock_pairs}: cannot read the clock pair '{line.strip()}'")
                pairs.append(f"+clk_ns={clk:g} +hclk_ns={hclk:g}")
        if not pairs:
            fail(f"no clock pair in {args.clock_pairs}")
        args.plusargs += pairs
    if args.runs:
        if not os.path.exists(args.runs):
            fail(f"{args.runs} not found")
        runs = []
        with open(args.runs) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if not all(word.startswith("+") for word in words):
                    fail(f"{args.runs}: cannot read the run '{line.strip()}'")
                runs.append(" ".join(words))
        if not runs:
            fail(f"no run in {args.runs}")
        args.plusargs += runs
    os.makedirs(args.work, exist_ok=True)
    if args.netlist:
        if not os.path.exists(args.netlist):
            fail(f"{args.netlist} not found")
        with open(args.netlist) as handle:
            cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
        if not cells:
            fail(f"no kit cell in {args.netlist}")
        design = [args.netlist] + write_cell_models(cells, os.path.dirname(args.cells), args.work)
    else:
        design = rtl + [args.cells]
    files = design + args.model + [args.bench]
    for path in files:
        if not os.path.exists(path):
            fail(f"{path} not found")

    file_list = os.path.join(args.work, "xcheck_files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    top = os.path.splitext(os.path.basename(args.bench))[0]
    runs = args.plusargs or [""]
    failures = []
    for index, plusargs in enumerate(runs):
        work = os.path.join(args.work, f"run{index}") if args.plusargs else args.work
        os.makedirs(work, exist_ok=True)
        command = args.sim.format(top=top, files=shlex.quote(file_list), work=shlex.quote(work))
        if plusargs:
            command += " " + plusargs
            print(f"four-state check: {plusargs}")
        problem = simulate(command, os.path.join(work, "xcheck_sim.log"), args.timeout)
        if problem:
            print(f"MISS four-state: {plusargs or top}: {problem}")
            failures.append(plusargs or top)
    if failures:
        fail(f"{len(failures)} of {len(runs)} simulations failed: {'; '.join(failures)}")
    print("PASS four-state: pl_ready, row_valid, row_period_start, hreadyout, hresp, hrdata and valid rows "
          "known after both resets")


if __name__ == "__main__":
    main()
