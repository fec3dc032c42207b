#!/usr/bin/env python3
import argparse
import os
import re
import sys

STAGE = re.compile(r"^\s+(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+) ([v^]) (\S+) \((\S+)\)")
EXTERNAL = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(input|output) external delay")


def read_paths(path):
    with open(path) as report:
        text = report.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not (end and group and slack):
            raise ValueError(f"{path}: a path from {start} has no endpoint, group or slack")
        launch, capture = [], []
        part = launch
        external = None
        for line in block.splitlines():
            if "data arrival time" in line:
                part = capture
                continue
            match = EXTERNAL.match(line)
            if match and external is None:
                external = float(match.group(1))
            match = STAGE.match(line)
            if match:
                part.append((float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)))
        paths.append({"start": start, "end": end.group(1), "group": group.group(1).strip(),
                      "slack": float(slack.group(1)), "launch": launch, "capture": capture,
                      "external": external})
    return paths


def clock_arrival(stages):
    """Arrival at the first register clock pin of a list of stages, or None."""
    for delay, time, pin, cell in stages:
        if pin.endswith("/CLK") or pin.endswith("/CLK_in"):
            return time
    return None


def describe(path, kind):
    launch = path["launch"]
    data = [s for s in launch if not s[2].split("/")[0].startswith("clkbuf")
            and not s[2].endswith("/GCLK")]
    cells = [s for s in data if "/" in s[2]]
    hold_cells = [s for s in cells if re.match(r"hold\d+/", s[2])]
    heaviest = sorted(cells, key=lambda s: -s[0])[:2]
    launch_clock = clock_arrival(launch)
    capture_clock = clock_arrival(path["capture"])
    words = [f"{path['slack'] * 1000:+.1f} ps", f"from {path['start']}", f"to {path['end']}",
             f"({path['group']})", f"{len(cells)} cells"]
    if hold_cells:
        words.append(f"{len(hold_cells)} hold buffers ({sum(s[0] for s in hold_cells) * 1000:.0f} ps)")
    if heaviest:
        words.append("largest " + ", ".join(f"{s[3]} {s[0] * 1000:.0f} ps" for s in heaviest))
    if path["external"] is not None:
        words.append(f"port delay {path['external'] * 1000:.0f} ps")
    if launch_clock is not None and capture_clock is not None:
        period = 0.0 if kind == "hold" else round(capture_clock - launch_clock)
        words.append(f"clock {launch_clock * 1000:.0f} / {(capture_clock - period) * 1000:.0f} ps")
    elif capture_clock is not None:
        period = 0.0 if kind == "hold" else float(int(capture_clock))
        words.append(f"capture clock {(capture_clock - period) * 1000:.0f} ps")
    return "  ".join(words)


def main():
    parser = argparse.ArgumentParser(description="The worst paths of the sign-off timing reports, a line each")
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    wanted = [(mode, corner, kind) for mode in ("func", "shift") for corner, kind in (("SS", "setup"), ("FF", "hold"))]
    for mode, corner, kind in wanted:
        report = os.path.join(args.timing, mode, corner, f"{kind}.rpt")
        if not os.path.exists(report):
            print(f"missing {report}")
            return 1
        paths = read_paths(report)
        if not paths:
            print(f"no path in {report}")
            return 1
        print(f"{mode} {corner} {kind}, worst {args.count} of {len(paths)} reported paths:")
        for path in sorted(paths, key=lambda p: p["slack"])[:args.count]:
            print("  " + describe(path, kind))
    return 0


if __name__ == "__main__":
    sys.exit(main())
