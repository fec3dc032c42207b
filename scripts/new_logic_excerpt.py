#!/usr/bin/env python3
import argparse
import re
import sys

SECTION = re.compile(r"^paths through new cells, (\S+) mode, (\S+) corner, (setup|hold)$", re.M)
WORST = re.compile(r"^worst slack (?:max|min) (-?[\d.]+)$", re.M)
CLOCKED = re.compile(r"\((?:[^()]*?) clocked by (\S+?)\)")


def read_sections(path):
    with open(path) as report:
        text = report.read()
    heads = list(SECTION.finditer(text))
    if not heads:
        raise ValueError(f"{path}: no section of paths through new cells")
    sections = []
    for number, head in enumerate(heads):
        end = heads[number + 1].start() if number + 1 < len(heads) else len(text)
        body = text[head.end():end]
        worst = WORST.search(body)
        if not worst:
            raise ValueError(f"{path}: {head.group(0)} has no worst slack")
        paths = [read_path(path, block) for block in body.split("Startpoint: ")[1:]]
        if not paths:
            raise ValueError(f"{path}: {head.group(0)} has no path")
        sections.append({"mode": head.group(1), "corner": head.group(2), "check": head.group(3),
                         "worst": float(worst.group(1)), "paths": paths})
    return sections


def read_path(path, block):
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block)
    group = re.search(r"Path Group: (.+)", block)
    slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
    launch = CLOCKED.search(block[:end.start()] if end else "")
    capture = CLOCKED.search(block[end.start():group.start()] if end and group else "")
    if not (end and group and slack and launch and capture):
        raise ValueError(f"{path}: the path from {start} lacks an endpoint, group, slack or clock")
    return {"start": start, "end": end.group(1), "group": group.group(1).strip(), "slack": float(slack.group(1)),
            "launch": launch.group(1), "capture": capture.group(1)}


def describe(path):
    clock = path["launch"] if path["launch"] == path["capture"] else f"{path['launch']} to {path['capture']}"
    return "  ".join([f"{path['slack']:+.1f} ps", f"from {path['start']}", f"to {path['end']}",
                      f"({path['group']})", f"clock {clock}"])


def main():
    parser = argparse.ArgumentParser(description="The worst paths through the new cells of a change, a line each")
    parser.add_argument("report", help="new_logic_paths.rpt of one revision")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    try:
        sections = read_sections(args.report)
    except (OSError, ValueError) as error:
        print(error)
        return 1
    for section in sections:
        paths = sorted(section["paths"], key=lambda p: p["slack"])
        print(f"{section['mode']} {section['corner']} {section['check']}, worst {min(args.count, len(paths))} "
              f"of {len(paths)} paths through new cells, whole design {section['worst']:+.2f} ps:")
        for path in paths[:args.count]:
            print("  " + describe(path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
