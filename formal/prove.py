#!/usr/bin/env python3
"""Run ABC on one survivor miter or unknown-value model and decide from its logs."""

import argparse
import json
import re
import subprocess
import sys
import time

NO_OUTPUT = re.compile(r"No output asserted in (\d+) frames", re.M)
ASSERTED = re.compile(r"^Output 0 of miter \S+ was asserted in frame (\d+)\.", re.M)
PROVED = re.compile(r"^Property proved\.", re.M)
SIZE = re.compile(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)")


def abc(commands, log, seconds, binary):
    start = time.time()
    try:
        run = subprocess.run([binary, "-c", "; ".join(commands)], capture_output=True, text=True,
                             timeout=seconds)
        output = run.stdout + run.stderr
        code = run.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nstopped at the time limit\n"
        code = None
    with open(log, "w") as handle:
        handle.write(output)
    return output, code, round(time.time() - start, 1)


def unknown(args, result):
    # property directed reachability alone, after the registers that agree in every cycle are merged
    output, code, seconds = abc([
        f"read_aiger {args.unknown}",
        "print_stats",
        "&get -n",
        "&scorr",
        "&put",
        "print_stats",
        f"pdr -T {args.seconds}",
        f"write_cex -a {args.work}/cex.aiw",
    ], f"{args.work}/proof.log", args.seconds + 600, args.abc)
    sizes = SIZE.findall(output)
    result["proof_seconds"] = seconds
    result["size"] = sizes[0] if sizes else None
    result["size_after_correspondence"] = sizes[1] if len(sizes) > 1 else None
    asserted = ASSERTED.search(output)
    if code == 0 and PROVED.search(output) and not asserted:
        result["verdict"] = "proved"
        result["reason"] = "no output is unknown in any reachable state"
    elif code == 0 and asserted:
        result["verdict"] = "unknown"
        result["frame"] = int(asserted.group(1))
        result["reason"] = f"an output can be unknown in cycle {asserted.group(1)}"
    else:
        result["verdict"] = "undecided"
        result["reason"] = f"no proof within {args.seconds} s"


def miter(args, result):
    # a bounded search on the outputs alone, for a difference that shows within a few cycles
    output, code, seconds = abc([
        f"read_aiger {args.miter}",
        "&get -n",
        "&scorr",
        "&put",
        f"bmc3 -F {args.search} -T {args.search_seconds}",
        f"write_cex -a {args.work}/cex.aiw",
    ], f"{args.work}/search.log", args.search_seconds + 600, args.abc)
    result["search_seconds"] = seconds
    asserted = ASSERTED.search(output)
    searched = NO_OUTPUT.search(output)
    result["searched_cycles"] = int(searched.group(1)) if searched else None
    if code == 0 and asserted:
        result["verdict"] = "differs"
        result["frame"] = int(asserted.group(1))
        result["reason"] = f"the outputs differ in cycle {asserted.group(1)}"
    else:
        # proof: property directed reachability on the outputs and the invariants, after the
        # registers that agree in every cycle are merged
        output, code, seconds = abc([
            f"read_aiger {args.strengthened}",
            "print_stats",
            "&get -n",
            "&scorr",
            "&put",
            "print_stats",
            f"pdr -T {args.seconds}",
        ], f"{args.work}/proof.log", args.seconds + 600, args.abc)
        sizes = SIZE.findall(output)
        result["proof_seconds"] = seconds
        result["size"] = sizes[0] if sizes else None
        result["size_after_correspondence"] = sizes[1] if len(sizes) > 1 else None
        if code == 0 and PROVED.search(output) and not ASSERTED.search(output):
            result["verdict"] = "proved"
            result["reason"] = "the outputs and invariants hold in every reachable state"
        elif code == 0 and ASSERTED.search(output):
            result["verdict"] = "undecided"
            result["reason"] = "an invariant or output fails, and the search found no output difference"
        else:
            result["verdict"] = "undecided"
            result["reason"] = f"no proof within {args.seconds} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--miter", help="AIGER miter of the outputs")
    parser.add_argument("--strengthened", help="AIGER miter of the outputs and invariants")
    parser.add_argument("--unknown", help="AIGER model whose output is 1 where an output is unknown")
    parser.add_argument("--work", required=True)
    parser.add_argument("--search", type=int, default=12, help="cycles of the search for a difference")
    parser.add_argument("--search-seconds", type=int, default=300)
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of the proof")
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()

    result = {}
    if args.unknown:
        unknown(args, result)
    elif args.miter and args.strengthened:
        miter(args, result)
    else:
        parser.error("give --unknown, or --miter and --strengthened")

    with open(f"{args.work}/result.json", "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"{args.work}: {result['verdict']} ({result['reason']})")


if __name__ == "__main__":
    main()
