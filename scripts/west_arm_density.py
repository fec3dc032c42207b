#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = "region cells_um2 rows_um2 density pins pins_um2 peak_um2 gcells over_h over_v".split()
ROW = re.compile(r"^(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s+(\d+)\s+(\d+)$")


def read_regions(path):
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    if not lines or lines[0].split() != HEADER:
        raise ValueError(f"{path} does not start with the region report's header")
    regions = {}
    for line in lines[1:]:
        match = ROW.match(line.strip())
        if not match:
            raise ValueError(f"{path}: cannot read '{line}'")
        cells, rows = float(match.group(2)), float(match.group(3))
        if rows <= 0:
            raise ValueError(f"{path}: region {match.group(1)} has no row area")
        regions[match.group(1)] = (cells, rows)
    return regions


def main():
    parser = argparse.ArgumentParser(description="The west arm's cell density against the block's, from a region report")
    parser.add_argument("report", help="region report, such as 5_global_route_regions.rpt")
    parser.add_argument("--region", default="west_arm")
    parser.add_argument("--against", default="block")
    args = parser.parse_args()

    try:
        regions = read_regions(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    missing = [name for name in (args.region, args.against) if name not in regions]
    if missing:
        print(f"FAIL {args.report} has no row for {' or '.join(missing)}")
        return 1

    densities = {}
    for name in (args.region, args.against):
        cells, rows = regions[name]
        densities[name] = 100.0 * cells / rows
        print(f"{name:12s} {cells:9.1f} um2 of cells in {rows:9.1f} um2 of rows, {densities[name]:.2f}%")
    difference = densities[args.region] - densities[args.against]
    if difference > 0:
        print(f"FAIL {args.region} is {difference:.2f} points denser than the {args.against}")
        return 1
    print(f"PASS {args.region} is {-difference:.2f} points below the {args.against}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
