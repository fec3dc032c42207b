#!/usr/bin/env python3
"""Four-state start-up of the core-bound handshake alone.

The two handshake modules, with the property check's wrapper, are synthesized by Yosys to generic
gates, with every flop a plain D flop and every synchronous reset and enable as logic, so that an
unknown select gives an unknown, as in a cell netlist; a flop with an asynchronous set or clear
keeps it. Icarus Verilog then runs the netlist from every flop unknown in each case below: both
resets low for the shortest power-up reset of the specification
(7 clk edges after the third hclk edge and 3 hclk edges after the seventh clk edge), hresetn
released at an hclk edge, rst_n with it or three clk cycles later, and back-to-back core-bound
accesses (ERRINJ write and ROWCOUNT read in turn, either first) from the first hclk edge after
release. A case passes when no handshake output (hreadyout, hresp, request, acknowledge) is unknown
at any edge after release, no flop of the two modules other than held data is unknown after 600
hclk cycles, and at least one access has ended with OKAY.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MODULES = ["cibch_pkg.sv", "cibch_sync.sv", "cibch_reset_sync.sv", "cibch_clock_gate.sv",
           "cibch_core_control.sv", "cibch_ahb_slave.sv"]
CELL_MODELS = os.path.join(ROOT, "formal/handshake/cell_models.sv")
PART = os.path.join(ROOT, "formal/handshake_safety/handshake_part.sv")
BENCH = os.path.join(HERE, "tb.sv")
# clk and hclk periods in ns
PAIRS = [(1.0, 9.756), (7.0, 5.0), (1.0, 2.5), (10.0, 2.5), (3.0, 2.5), (2.5, 1.0), (1.0, 1.37), (5.0, 5.3)]
CORE_RELEASE = [0, 3]
# data flops without a reset, whose value after power-up the specification leaves open
HELD = ("row_count_snapshot", "rows_sent", "insert_position", "held_position", "hrdata", "u_hold_sync")
RESULT = re.compile(r"^RESULT .* (PASS|FAIL)$")


def flop_check(netlist):
    text = open(netlist).read()
    regs = re.findall(r"^\s*reg\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M)
    lines = ["module flopcheck;", "  task automatic report(output int n);", "    n = 0;"]
    for reg in regs:
        name = reg.lstrip("\\")
        if any(part in name for part in HELD) or name.split(".")[-1] == "hold":
            continue
        ref = reg + " " if reg.startswith("\\") else reg
        lines.append(f'    if ($isunknown(tb.dut.{ref})) begin n++; $display("  unknown flop {name}"); end')
    lines += ["  endtask", "endmodule", ""]
    return "\n".join(lines), len(regs)


def main():
    parser = argparse.ArgumentParser(description="four-state start-up of the handshake modules")
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--part", default=PART, help="wrapper of the two modules")
    parser.add_argument("--define", action="append", default=[], help="a define for the RTL and wrapper")
    parser.add_argument("--expect", choices=["pass", "fail"], required=True,
                        help="pass: every case passes; fail: at least one case fails")
    args = parser.parse_args()

    sources = [os.path.abspath(os.path.join(args.rtl, name)) for name in MODULES]
    for path in sources + [CELL_MODELS, args.part, BENCH]:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    work = os.path.abspath(args.work)

    defines = [f"-D {name}" for name in args.define]
    with open(sources[4]) as handle:
        if re.search(r"input\s+logic\s+period_start", handle.read()):
            defines.append("-D PERIOD_START_PORT")
    # the release 1.6 RTL has the handshake's joint reset
    with open(sources[5]) as handle:
        if re.search(r"output\s+logic\s+joint_reset", handle.read()):
            defines.append("-D JOINT_RESET")
    netlist = os.path.join(work, "part.v")
    script = os.path.join(work, "synth.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang {' '.join(defines)} --top handshake_part "
                     f"{' '.join(sources + [CELL_MODELS, os.path.abspath(args.part)])}\n")
        handle.write("hierarchy -top handshake_part\nsynth -flatten -top handshake_part\n")
        handle.write("dfflegalize -cell $_DFF_P_ x -cell $_DFF_PP0_ x -cell $_DFF_PP1_ x -cell $_DLATCH_P_ x "
                     "-cell $_DLATCH_N_ x\n")
        handle.write("abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT\nopt_clean\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "synth.log"), script],
                         capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0 or not os.path.isfile(netlist):
        print(f"FAIL synthesis of {args.rtl} (see {work}/synth.log)")
        return 1
    check, count = flop_check(netlist)
    if count == 0:
        print(f"FAIL no flop found in {netlist}")
        return 1
    with open(os.path.join(work, "flopcheck.v"), "w") as handle:
        handle.write(check)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    simcells = os.path.join(datdir, "simcells.v")
    binary = os.path.join(work, "sim")
    run = subprocess.run(["iverilog", "-g2012", "-o", binary, simcells, netlist,
                          os.path.join(work, "flopcheck.v"), BENCH], capture_output=True, text=True)
    if run.returncode != 0:
        print(f"FAIL compile: {run.stderr.strip()[:400]}")
        return 1

    passed = total = 0
    with open(os.path.join(work, "cases.log"), "w") as log:
        for clk, hclk in PAIRS:
            for release in CORE_RELEASE:
                for read_first in (0, 1):
                    run = subprocess.run(["vvp", "-n", binary, f"+tc={clk}", f"+th={hclk}",
                                          f"+crel={release}", f"+read={read_first}"],
                                         capture_output=True, text=True, timeout=600)
                    log.write(run.stdout)
                    results = [m.group(1) for m in map(RESULT.match, run.stdout.splitlines()) if m]
                    total += 1
                    if len(results) != 1:
                        print(f"FAIL no result line for clk {clk} ns, hclk {hclk} ns")
                        return 1
                    line = [l for l in run.stdout.splitlines() if l.startswith("RESULT")][0]
                    print(line)
                    passed += results[0] == "PASS"
    summary = f"{args.rtl}: {passed} of {total} four-state cases passed"
    ok = passed == total if args.expect == "pass" else passed < total
    print(("PASS " if ok else "FAIL ") + summary + f" (expected: {args.expect})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
