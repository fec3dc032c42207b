#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan_rect  # noqa: E402

HEADER = "region cells_um2 rows_um2 density pins pins_um2 peak_um2 gcells over_h over_v".split()
NUMBER = r"(\d+(?:\.\d+)?)"
ROW = re.compile(rf"^(\S+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+(\d+)\s+(\d+)\s+(\d+)$")


def read_report(path):
    with open(path) as report:
        lines = [line.strip() for line in report if line.strip()]
    if not lines or lines[0].split() != HEADER:
        raise ValueError(f"{path} does not start with the region report's header")
    regions = {}
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            raise ValueError(f"{path}: cannot read '{line}'")
        name = match.group(1)
        if name in regions:
            raise ValueError(f"{path}: region {name} is given twice")
        cells, rows = float(match.group(2)), float(match.group(3))
        if rows <= 0:
            raise ValueError(f"{path}: region {name} has no row area")
        regions[name] = {"cells": cells, "rows": rows, "density": 100.0 * cells / rows,
                         "pin_density": float(match.group(6)), "peak": float(match.group(7)),
                         "gcells": int(match.group(8))}
    return regions


def main():
    parser = argparse.ArgumentParser(description="Density and pin density of the rectangular derivative's regions, "
                                                 "each held to the block's density")
    parser.add_argument("report", help="region report, such as 5_global_route_regions.rpt")
    parser.add_argument("--against", default="block")
    parser.add_argument("--region", action="append",
                        help="hold only this region to the block (repeatable); every region must still be reported")
    parser.add_argument("--pending", default="signoff/pending",
                        help="open items; a held region listed as rect_regions:NAME is printed as open and does not fail, "
                             "and a listed region that is not denser fails")
    parser.add_argument("--report-only", action="store_true",
                        help="hold no region, as after placement, and only print the figures")
    args = parser.parse_args()

    expected = list(floorplan_rect.derive()["regions"])
    held = [] if args.report_only else args.region or expected
    unknown = sorted(set(held) - set(expected))
    if unknown:
        print(f"FAIL {', '.join(unknown)} is no region of the derivation")
        return 1

    try:
        regions = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    missing = [name for name in [args.against] + expected if name not in regions]
    if missing:
        print(f"FAIL {args.report} has no row for {', '.join(missing)}")
        return 1
    extra = sorted(set(regions) - set(expected) - {args.against})

    open_rows = set()
    if os.path.exists(args.pending):
        for line in open(args.pending):
            words = line.split()
            if words and words[0].startswith("rect_regions:"):
                open_rows.add(words[0].split(":", 1)[1])

    block = regions[args.against]["density"]
    print(f"{'region':20s} {'cells_um2':>9s} {'rows_um2':>9s} {'density':>8s} {'pins_um2':>8s} {'peak_um2':>8s} "
          f"{'gcells':>6s}  against the {args.against}")
    failures = []
    open_items = []
    for name in [args.against] + expected + extra:
        region = regions[name]
        difference = region["density"] - block
        if name == args.against:
            verdict = ""
        elif name not in held:
            verdict = f"{difference:+.2f} points, not held"
        elif difference > 0 and any(fnmatch.fnmatchcase(name, row) for row in open_rows):
            verdict = f"{difference:+.2f} points, denser, open in {args.pending}"
            open_items.append(name)
        elif difference > 0:
            verdict = f"{difference:+.2f} points, denser"
            failures.append(name)
        elif any(fnmatch.fnmatchcase(name, row) for row in open_rows):
            verdict = f"{difference:+.2f} points, listed as open in {args.pending} but not denser"
            failures.append(name)
        else:
            verdict = f"{difference:+.2f} points"
        print(f"{name:20s} {region['cells']:9.1f} {region['rows']:9.1f} {region['density']:7.2f}% "
              f"{region['pin_density']:8.2f} {region['peak']:8.2f} {region['gcells']:6d}  {verdict}".rstrip())
    if failures:
        print(f"FAIL {', '.join(failures)} denser than the {args.against} ({block:.2f}%)")
        return 1
    if not held:
        print(f"PASS {len(expected)} regions reported, none held")
        return 0
    if open_items:
        print(f"OPEN {', '.join(open_items)} denser than the {args.against} ({block:.2f}%), listed in {args.pending}; "
              f"the other {len(held) - len(open_items)} held regions are not")
        return 0
    print(f"PASS {len(held)} of {len(expected)} regions held, none denser than the {args.against} ({block:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
