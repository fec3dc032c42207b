#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import handshake_mutants  # noqa: E402

MODULES = ["cibch_pkg.sv", "cibch_sync.sv", "cibch_reset_sync.sv", "cibch_clock_gate.sv",
           "cibch_core_control.sv", "cibch_ahb_slave.sv"]


def check(args, number, name, file_name, original, replacement):
    work = os.path.join(args.work, f"m{number:02d}")
    rtl = os.path.join(work, "rtl")
    os.makedirs(rtl, exist_ok=True)
    for module in MODULES:
        shutil.copy(os.path.join(args.rtl, module), rtl)
    handshake_mutants.mutate(os.path.join(args.rtl, file_name), original, replacement, os.path.join(rtl, file_name))
    run = subprocess.run([sys.executable, os.path.join(HERE, "run_check.py"), "--rtl", rtl, "--expect", "pass",
                          "--seconds", str(args.seconds), "--work", os.path.join(work, "check")],
                         capture_output=True, text=True)
    line = (run.stdout.strip().splitlines() or ["no verdict"])[-1]
    return number, name, line


def main():
    parser = argparse.ArgumentParser(description="the property check on each mutant of the fixed handshake")
    parser.add_argument("--rtl", required=True, help="folder of the fixed RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)

    # a mutant is killed by a counterexample; one that passes keeps every property, so the check
    # cannot tell it from the RTL, and a run without a verdict kills nothing
    mutants = handshake_mutants.FIX_MUTANTS
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = sorted(pool.map(lambda item: check(args, item[0], *item[1]), enumerate(mutants)))
    killed = 0
    for number, name, line in results:
        verdict = "killed" if ": FAIL, " in line else ("passes" if ": PASS, " in line else "undecided")
        killed += verdict == "killed"
        print(f"{verdict:12s} m{number:02d} {name}  ({line.split(': ', 1)[-1]})")
    print(f"{len(results)} mutants, {killed} killed by the property check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
