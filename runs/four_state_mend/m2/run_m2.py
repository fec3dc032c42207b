#!/usr/bin/env python3
"""Run M2: every trial form of the record, written again from the release 1.6 RTL of the release 1.1
function, judged by the property check of the handshake and by the four-state start-up of the
handshake modules, each with this folder's wrapper and the ports that the form adds.

usage: python3 run_m2.py --rtl build/fix/src/rtl --work build/four_state_m2 [--jobs 14] [--only NAME ...]
"""
import argparse
import concurrent.futures
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
PART = os.path.join(HERE, "handshake_part.sv")
BOTH = ["CORE_SEES_FABRIC_RESET", "FABRIC_SEES_CORE_RESET"]


def forms():
    table = [("c1", "form_c.py", [], [])]
    for force in ["none", "crst", "both"]:
        for block in ["0", "1"]:
            if force == "none" and block == "1":
                continue
            for absorb in ["r16", "crs", "cfs"]:
                for hold in ["r16", "crs", "clear"]:
                    for low in ["0", "1"]:
                        table.append((f"s_{force}_{block}_{absorb}_{hold}_{low}", "form_sweep.py",
                                      [f"force={force}", f"block={block}", f"absorb={absorb}",
                                       f"hold={hold}", f"low={low}"], BOTH))
    for force in ["crst", "both"]:
        for clear in ["fr", "frl"]:
            for absorb in ["r16", "crs"]:
                for hold in ["r16", "crs"]:
                    for low in ["0", "1"]:
                        table.append((f"b_{force}_{clear}_{absorb}_{hold}_{low}", "form_sweep.py",
                                      [f"force={force}", "block=1", f"bclr={clear}", f"absorb={absorb}",
                                       f"hold={hold}", f"low={low}"], BOTH))
    table.append(("q1", "form_q.py", [], ["BLOCK_PORT"]))
    for name, opts in [("r1", ["rclr=both"]), ("r2", ["rclr=crst"]), ("r3", ["rclr=both", "force=both"]),
                       ("r4", ["rclr=crst", "force=both"])]:
        table.append((name, "form_r.py", opts, ["CORE_SEES_FABRIC_RESET"]))
    table.append(("b5", "form_b.py", [], ["BLOCK_PORT", "BLOCK_SEEN_PORT"]))
    table.append(("b6", "form_b.py", ["cfrb=1"], ["BLOCK_PORT", "BLOCK_SEEN_PORT"]))
    for name, opts in [("s1", []), ("s2", ["tail=0"]), ("s3", ["tail=3"])]:
        table.append((name, "form_s.py", opts, BOTH))
    for name, opts in [("d1", []), ("d2", ["cfr=hold"]), ("d3", ["pendf=1"]), ("d4", ["force=crst"])]:
        table.append((name, "form_d.py", opts, ["CORE_SEES_FABRIC_RESET", "HELD_PORT"]))
    for name, opts in [("e1", []), ("e2", ["edges=1"]), ("e3", ["edges=3"])]:
        table.append((name, "form_e.py", opts, ["ECHO_PORT"]))
    table.append(("gx1", "form_g.py", ["release=fabric"], BOTH))
    table.append(("gx2", "form_g.py", ["release=both"], BOTH))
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
    parser.add_argument("--jobs", type=int, default=14)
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
