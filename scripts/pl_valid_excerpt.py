#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

HEAD = re.compile(r"^paths from (\S+), (\S+) mode, (\S+) corner, setup$")
CONE = re.compile(r"^cone (\d+) cells, (\d+) endpoints, (\d+) in u_sequencer$")
HOLDS = re.compile(r"^hold buffers (\d+)$")
HOLD = re.compile(r"^hold (\S+) (\S+) reaches (\d+)$")
PATH = re.compile(r"^path (-?[\d.]+) (\S+) cells (\d+)$")
UNTIMED = re.compile(r"^untimed (\d+)$")
END = re.compile(r"^  end (\S+)$")
CELL = re.compile(r"^  cell (\S+) (\S+)$")
SEQUENCER = "u_sequencer.*"


def read_report(path):
    with open(path) as report:
        lines = report.read().splitlines()
    head = HEAD.match(lines[0]) if lines else None
    if not head:
        raise ValueError(f"{path} is not a report of paths from a port")
    summary = {"port": head.group(1), "mode": head.group(2), "corner": head.group(3),
               "holds": [], "paths": [], "untimed": []}
    listed = {}
    current = None
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("Startpoint:"):
            break
        if line.startswith(("layout ", "parasitics ")):
            continue
        match = CONE.match(line)
        if match:
            summary["cells"], summary["endpoints"], summary["sequencer"] = map(int, match.groups())
            continue
        match = HOLDS.match(line)
        if match:
            listed["holds"] = int(match.group(1))
            continue
        match = HOLD.match(line)
        if match:
            current = {"name": match.group(1), "master": match.group(2), "count": int(match.group(3)), "ends": []}
            summary["holds"].append(current)
            continue
        match = PATH.match(line)
        if match:
            current = {"slack": float(match.group(1)), "end": match.group(2), "count": int(match.group(3)),
                       "cells": []}
            summary["paths"].append(current)
            continue
        match = UNTIMED.match(line)
        if match:
            listed["untimed"] = int(match.group(1))
            current = {"ends": summary["untimed"]}
            continue
        match = END.match(line)
        if match and current is not None and "ends" in current:
            current["ends"].append(match.group(1))
            continue
        match = CELL.match(line)
        if match and current is not None and "cells" in current:
            current["cells"].append((match.group(1), match.group(2)))
            continue
        raise ValueError(f"{path}:{number}: cannot read '{line}'")

    if "endpoints" not in summary or "holds" not in listed or "untimed" not in listed:
        raise ValueError(f"{path} lacks the cone, hold buffer or untimed summary")
    if listed["holds"] != len(summary["holds"]) or listed["untimed"] != len(summary["untimed"]):
        raise ValueError(f"{path} lists a different number of hold buffers or untimed endpoints than it says")
    for item in summary["holds"]:
        if item["count"] != len(item["ends"]):
            raise ValueError(f"{path}: {item['name']} lists {len(item['ends'])} endpoints, not {item['count']}")
    for item in summary["paths"]:
        if item["count"] != len(item["cells"]):
            raise ValueError(f"{path}: the path to {item['end']} lists {len(item['cells'])} cells, not {item['count']}")
    if not summary["paths"]:
        raise ValueError(f"{path} has no path")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Paths from a port and the hold buffers on them, for run records")
    parser.add_argument("report", help="report of scripts/pl_valid_paths.tcl")
    parser.add_argument("--endpoints", default="*", help="endpoints whose paths may carry no hold buffer")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    try:
        report = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    holds = {item["name"] for item in report["holds"]}
    paths = sorted(report["paths"], key=lambda item: item["slack"])
    print(f"{report['port']}, {report['mode']} {report['corner']} setup: {report['endpoints']} endpoints "
          f"({report['sequencer']} in u_sequencer), {report['cells']} cells in the fanout, "
          f"{len(paths)} endpoints timed")
    print(f"worst {min(args.count, len(paths))} paths:")
    for item in paths[:args.count]:
        on_path = [name for name, master in item["cells"] if name in holds]
        print(f"  {item['slack']:+.1f} ps  to {item['end']}  {item['count']} cells"
              + (f", hold buffers {' '.join(on_path)}" if on_path else ""))

    sequencer = [item for item in paths if fnmatch.fnmatchcase(item["end"], SEQUENCER)]
    if sequencer:
        item = sequencer[0]
        print(f"worst into u_sequencer: {item['slack']:+.1f} ps to {item['end']}, cells:")
        for name, master in item["cells"]:
            print(f"  {name:24s} {master}" + ("  hold buffer" if name in holds else ""))
    for end in report["untimed"]:
        print(f"note: no setup path timed from {report['port']} to {end}")

    print(f"hold buffers in the fanout of {report['port']}: {len(report['holds'])}")
    offending = []
    for item in report["holds"]:
        in_scope = [end for end in item["ends"] if fnmatch.fnmatchcase(end, args.endpoints)]
        into_sequencer = [end for end in item["ends"] if fnmatch.fnmatchcase(end, SEQUENCER)]
        print(f"  {item['name']} ({item['master']}) reaches {len(item['ends'])} endpoints, "
              f"{len(into_sequencer)} in u_sequencer")
        if in_scope:
            offending.append(item["name"])
    if offending:
        print(f"FAIL {len(offending)} hold buffers on paths from {report['port']} to endpoints '{args.endpoints}': "
              f"{' '.join(offending)}")
        return 1
    print(f"PASS no hold buffer on a path from {report['port']} to endpoints '{args.endpoints}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
