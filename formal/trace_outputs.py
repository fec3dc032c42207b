#!/usr/bin/env python3
"""List the outputs of the two sides that differ in a replayed counterexample."""

import argparse
import json
import sys


def read_vcd(path):
    codes = {}
    scope = []
    changes = {}
    steps = []
    step = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                codes.setdefault(fields[3], []).append(".".join(scope + [fields[4]]))
            elif line.startswith("#"):
                step = int(line[1:])
                steps.append(step)
            elif line.startswith("b"):
                value, code = line[1:].split()
                for name in codes.get(code, []):
                    changes.setdefault(name, {})[step] = value
            elif line[:1] in "01xz" and line[1:].strip() in codes:
                for name in codes[line[1:].strip()]:
                    changes.setdefault(name, {})[step] = line[0]
    return steps, changes


def values(steps, changes, name):
    current = None
    result = []
    for step in steps:
        current = changes.get(name, {}).get(step, current)
        result.append(current)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--side", required=True, help="JSON of one side, for its output names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    steps, changes = read_vcd(args.vcd)
    trigger = values(steps, changes, "miter.trigger")
    if "1" not in trigger:
        sys.exit("trace_outputs: the replay never sets the miter output, so the counterexample is not confirmed")

    with open(args.side) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    outputs = {name for name, port in module["ports"].items() if port["direction"] == "output"}

    lines = [f"miter output per cycle: {' '.join(value or '?' for value in trigger)}"]
    for name in sorted(changes):
        if not name.startswith("miter.gold.") or name.split(".", 2)[2] not in outputs:
            continue
        port = name.split(".", 2)[2]
        golden = values(steps, changes, name)
        changed = values(steps, changes, "miter.gate." + port)
        differ = [index for index, pair in enumerate(zip(golden, changed)) if pair[0] != pair[1]]
        if differ:
            first = differ[0]
            width = max(len(golden[first] or ""), len(changed[first] or ""))
            left = (golden[first] or "").rjust(width, "0")
            right = (changed[first] or "").rjust(width, "0")
            bits = [width - 1 - index for index in range(width) if left[index] != right[index]]
            shown = ", ".join(str(bit) for bit in sorted(bits)[:8]) + (" ..." if len(bits) > 8 else "")
            lines.append(f"{port} differs from cycle {first} in {len(bits)} bits ({shown}), "
                         f"in {len(differ)} of {len(steps)} cycles")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
