#!/usr/bin/env python3
"""Payload-to-row latency and the shortest parity loop, from the testbench's FIGURE lines."""

import argparse
import os
import re
import subprocess
import sys

LATENCY_LIMIT = 7
LOOP_ROWS = 4
STAGE_LATENCY = {2: 3, 3: 4}


def fail(text):
    print(f"FAIL latency: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--log", help="log of the workload run")
    source.add_argument("--run", default=os.environ.get("LATENCY_RUN"),
                        help="command that runs the workload and prints its log (default: $LATENCY_RUN)")
    parser.add_argument("--stages", type=int, choices=sorted(STAGE_LATENCY), default=3,
                        help="PARITY_STAGES of the design")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if args.log:
        if not os.path.exists(args.log):
            fail(f"{args.log} not found")
        with open(args.log) as handle:
            text = handle.read()
    elif args.run:
        try:
            result = subprocess.run(args.run, shell=True, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"workload passed its {args.timeout} s limit")
        text = result.stdout + result.stderr
        if result.returncode != 0:
            print("\n".join(text.splitlines()[-10:]))
            fail(f"workload exit {result.returncode}")
    else:
        fail("no log and no command (--log, --run or LATENCY_RUN)")

    lines = text.splitlines()
    if "BENCH PASS" not in lines:
        fail("the run did not end with BENCH PASS")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (-?\d+)$", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    needed = ["payload_to_row_cycles", "parity_loop_rows", "parity_loop_rows_checked"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"no FIGURE {', '.join(missing)} in the log")

    latency = figures["payload_to_row_cycles"]
    loop_rows = figures["parity_loop_rows"]
    checked = figures["parity_loop_rows_checked"]
    # The shortest line's entry is written at the row register's edge, the latency after the word's
    # accept edge, and is read between E1 and E2 of the row that reuses it, so the last edge that can
    # write it is the loop's rows plus one after the accept edge. This follows from the pipeline and
    # is not seen at the ports.
    margin = loop_rows + 1 - latency
    unit = "cycle" if margin == 1 else "cycles"
    print(f"payload to row {latency} cycles (limit {LATENCY_LIMIT}, {STAGE_LATENCY[args.stages]} expected "
          f"at {args.stages} stages)")
    print(f"group 0 reused after {loop_rows} rows over {checked} gapless rows, loop margin {margin} {unit}")

    faults = []
    if latency > LATENCY_LIMIT:
        faults.append(f"latency {latency} above the limit of {LATENCY_LIMIT}")
    if latency != STAGE_LATENCY[args.stages]:
        faults.append(f"latency {latency}, {STAGE_LATENCY[args.stages]} expected")
    if loop_rows != LOOP_ROWS:
        faults.append(f"group 0 reused after {loop_rows} rows, {LOOP_ROWS} expected")
    if checked < 1000:
        faults.append(f"only {checked} gapless rows checked")
    if margin < 0:
        faults.append(f"loop margin {margin} cycles")
    if faults:
        fail("; ".join(faults))
    print(f"PASS latency: {latency} cycles payload to row, four-row loop closed with {margin} {unit} to spare")


if __name__ == "__main__":
    main()
