#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MODULES = ["cibch_pkg.sv", "cibch_sync.sv", "cibch_reset_sync.sv", "cibch_clock_gate.sv",
           "cibch_core_control.sv", "cibch_ahb_slave.sv"]
MODELS = [os.path.join(ROOT, "formal/handshake/sync_late.sv"), os.path.join(ROOT, "formal/handshake/cell_models.sv")]
PART = os.path.join(HERE, "handshake_part.sv")
CHECK = os.path.join(HERE, "safety_check.v")

PROPERTIES = ["taken_after_error", "taken_without_request", "okay_not_once", "error_with_effect", "access_ends"]
FAILED = re.compile(r"failed assertion safety_check\.(\w+) at .* step (\d+)")
STATUS = re.compile(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)")


def parse_args():
    parser = argparse.ArgumentParser(description="unbounded property check of the core-bound handshake")
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", choices=["pass", "take-after-error"], required=True)
    parser.add_argument("--seconds", type=int, default=3600, help="time limit of the proof")
    parser.add_argument("--round-bound", type=int, default=40)
    parser.add_argument("--property", choices=PROPERTIES, action="append",
                        help="check only these properties (all by default)")
    parser.add_argument("--define", action="append", default=[],
                        help="a trial restriction of the check (POWER_UP_ROUNDS=N, MIN_FABRIC_RESET=N, RESET_LIMIT=N)")
    parser.add_argument("--part", default=PART, help="wrapper of the two modules (a trial form's own)")
    parser.add_argument("--rtl-define", action="append", default=[],
                        help="a define for the RTL and the wrapper (a trial form's ports)")
    return parser.parse_args()


def main():
    args = parse_args()
    sources = [os.path.abspath(os.path.join(args.rtl, name)) for name in MODULES]
    models = MODELS + [os.path.abspath(args.part)]
    for path in sources + models + [CHECK]:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1

    # the release 1.4 core control has the period start input
    defines = ["-D CIBCH_LATE_SYNC"] + [f"-D {name}" for name in args.rtl_define]
    with open(sources[4]) as handle:
        if re.search(r"input\s+logic\s+period_start", handle.read()):
            defines.append("-D PERIOD_START_PORT")
    # the release 1.6 RTL has the handshake's joint reset
    with open(sources[5]) as handle:
        if re.search(r"output\s+logic\s+joint_reset", handle.read()):
            defines.append("-D JOINT_RESET")
    check_defines = [f"-DROUND_BOUND={args.round_bound}"]
    # the released RTL is checked on the one property whose counterexample it must give
    properties = args.property or (["taken_after_error"] if args.expect == "take-after-error" else PROPERTIES)
    check_defines += [f"-DPROPERTY_{name}" for name in properties]
    check_defines += [f"-D{name}" for name in args.define]

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    names = [os.path.basename(path) for path in sources + models]
    with open(os.path.join(args.work, "check.sby"), "w") as handle:
        handle.write("[options]\nmode prove\nmulticlock on\n\n[engines]\nabc pdr\n\n[script]\n")
        handle.write(f"read_slang --threads 1 {' '.join(defines)} --top handshake_part {' '.join(names)}\n")
        handle.write(f"read_verilog -formal {' '.join(check_defines)} safety_check.v\n")
        handle.write("prep -top safety_check\n\n[files]\n")
        handle.write("\n".join(sources + models + [CHECK]) + "\n")

    start = time.time()
    try:
        run = subprocess.run(["sby", "-f", "check.sby"], cwd=args.work, capture_output=True, text=True,
                             timeout=args.seconds)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nstopped at the time limit\n"
    seconds = round(time.time() - start, 1)
    with open(os.path.join(args.work, "check.log"), "w") as handle:
        handle.write(output)

    status = STATUS.search(output)
    status = status.group(1) if status else "UNDECIDED"
    failed = FAILED.search(output)
    trace = os.path.join(args.work, "check", "engine_0", "trace.vcd")
    if failed and os.path.isfile(trace):
        shutil.copy(trace, os.path.join(args.work, f"{failed.group(1)}.vcd"))
    summary = f"{args.rtl}: {status}"
    if failed:
        summary += f", {failed.group(1)} fails at step {failed.group(2)}"
    summary += f", {seconds} s"

    if args.expect == "pass":
        ok = status == "PASS"
    else:
        ok = status == "FAIL" and failed is not None and failed.group(1) == "taken_after_error"
    print(("PASS " if ok else "FAIL ") + summary)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
