#!/usr/bin/env python3
"""Run M3: every trial form of the record, written again from the release 1.6 RTL of the release 1.1
function, judged by the property check of the handshake and by the four-state start-up of the
handshake modules, each with this folder's wrapper and the ports that the form adds.

usage: python3 run_m3.py --rtl build/fix/src/rtl --work build/four_state_m3 [--jobs 8] [--only NAME ...]
"""
import argparse
import concurrent.futures
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
PART = os.path.join(HERE, "handshake_part.sv")


def forms():
    table = [("h1", "form_h.py", ["req=0"], ["CORE_SEES_FABRIC_RESET"]),
             ("h2", "form_h.py", ["req=1"], ["CORE_SEES_FABRIC_RESET"])]
    for name, opts in [("n1", []), ("n2", ["cfrt=1"]), ("n3", ["age=1"]), ("n4", ["age=1", "cfrt=1"])]:
        table.append((name, "form_n.py", opts, ["NOTICE_PORT"]))
    for name, opts in [("l2", ["q=2"]), ("l3", ["q=3"]), ("l4", ["q=4"]), ("l3c", ["q=3", "cfrclr=1"])]:
        table.append((name, "form_l.py", opts, []))
    table.append(("ga", "form_ga.py", ["raise=0"], []))
    table.append(("gb", "form_ga.py", ["raise=1"], []))
    return table


def last_line(text):
    lines = [line for line in text.splitlines() if line.startswith(("PASS", "FAIL"))]
    return lines[-1] if lines else "FAIL no result line"


def judge(form, rtl, work):
    name, script, opts, defines = form
    out = os.path.join(work, "forms", name)
    made = subprocess.run([sys.executable, os.path.join(HERE, script), rtl, out] + opts,
                          capture_output=True, text=True)
    if made.returncode != 0:
        return name, "FAIL form not written: " + made.stderr.strip()[-200:], "not run"
    check = [sys.executable, os.path.join(ROOT, "formal/handshake_safety/run_check.py"), "--rtl", out,
             "--expect", "pass", "--work", os.path.join(work, "property", name), "--seconds", "900",
             "--part", PART] + [arg for d in defines for arg in ("--rtl-define", d)]
    prop = last_line(subprocess.run(check, capture_output=True, text=True).stdout)
    four = [sys.executable, os.path.join(ROOT, "formal/handshake_four_state/run.py"), "--rtl", out,
            "--expect", "pass", "--work", os.path.join(work, "four_state", name), "--part", PART]
    four += [arg for d in defines for arg in ("--define", d)]
    state = last_line(subprocess.run(four, capture_output=True, text=True).stdout)
    return name, prop.replace(out + ": ", ""), state.replace(out + ": ", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    rtl, work = os.path.abspath(args.rtl), os.path.abspath(args.work)
    table = [f for f in forms() if not args.only or f[0] in args.only]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda f: judge(f, rtl, work), table))
    passed = 0
    for name, prop, state in results:
        both = prop.startswith("PASS") and state.startswith("PASS")
        passed += both
        print(f"{name:26} | {prop} | {state}")
    print(f"{passed} of {len(results)} forms pass both checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
