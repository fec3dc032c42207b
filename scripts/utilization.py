#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402
from check_spares import Missing, read_lefs  # noqa: E402

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SPARE = re.compile(r"^spare_c\d+_")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)? \+ (?:PLACED|FIXED|COVER) "
                       r"\( -?\d+ -?\d+ \) \w+[^;]*;\s*$")


def die_area(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if units is None or die is None:
        raise Missing(f"{path} gives no units or no die area")
    values = [int(value) / float(units.group(1)) for value in re.findall(r"-?\d+", die.group(1))]
    if len(values) == 4:
        x1, y1, x2, y2 = values
        values = [x1, y1, x1, y2, x2, y2, x2, y1]
    if len(values) < 8 or len(values) % 2:
        raise Missing(f"{path}: cannot read the die area '{die.group(1).strip()}'")
    return floorplan.polygon_area(values)


def components(text, path):
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if match is None:
        raise Missing(f"{path} has no COMPONENTS section")
    found = []
    for line in match.group(2).splitlines():
        if not line.strip():
            continue
        component = COMPONENT.match(line)
        if component is None:
            raise Missing(f"{path}: component line not read: {line.strip()[:100]}")
        found.append(component.groups())
    if len(found) != int(match.group(1)):
        raise Missing(f"{path}: {len(found)} components read of {match.group(1)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Utilization of a layout: standard cells with taps and spares, "
                                                 "and macros, over the die area, without fill and decaps")
    parser.add_argument("def_file", help="routed DEF, such as 6_final.def")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: every LEF of the platform)")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
        area = die_area(text, args.def_file)
        cells = read_lefs(args.lef or sorted(glob.glob(os.path.join(floorplan.platform_dir(), "lef", "*.lef"))))
        placed = components(text, args.def_file)
    except (OSError, Missing) as error:
        print(f"FAIL the utilization cannot be read: {error}")
        return 1
    unknown = sorted({master for _, master in placed if master not in cells})
    if unknown:
        print(f"FAIL no LEF view of {', '.join(unknown)}")
        return 1
    if area <= 0:
        print(f"FAIL die area of {area} um2")
        return 1

    # parts by kind
    counts, areas = Counter(), Counter()
    for name, master in placed:
        if cells[master]["class"] == "BLOCK":
            kind = "macros"
        elif FILL.match(master):
            kind = "fill and decaps"
        elif TAP.match(master):
            kind = "taps"
        elif SPARE.match(name):
            kind = "spares"
        else:
            kind = "logic"
        width, height = cells[master]["size"]
        counts[kind] += 1
        areas[kind] += width * height

    used = sum(areas[kind] for kind in ("logic", "spares", "taps", "macros"))
    print(f"die {area:.1f} um2")
    for kind in ("logic", "spares", "taps", "macros", "fill and decaps"):
        print(f"{kind:16s} {counts[kind]:7d} {areas[kind]:10.1f} um2 {100 * areas[kind] / area:6.2f}%"
              + ("  not counted" if kind == "fill and decaps" else ""))
    standard = areas["logic"] + areas["spares"] + areas["taps"]
    print(f"standard cells {standard:.1f} um2 and macros {areas['macros']:.1f} um2, {used:.1f} um2 in all")
    print(f"utilization {100 * used / area:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
