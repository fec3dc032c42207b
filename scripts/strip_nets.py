#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

RESULTS = "build/flow/results/asap7/cibch_tx/base"
ECO_DEF = "build/eco/cibch_tx_eco.def"
PAYLOAD = re.compile(r"^(pl_data\[\d+\]|pl_valid|pl_ready)$")
PAYLOAD_NETS = 708
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def crosses(x1, y1, x2, y2, box):
    """True where the segment or point from (x1, y1) to (x2, y2) reaches inside the box."""
    left, bottom, right, top = box
    return min(x1, x2) < right and max(x1, x2) > left and min(y1, y2) < top and max(y1, y2) > bottom \
        or (x1 == x2 and y1 == y2 and left < x1 < right and bottom < y1 < top)


def wired_layers(routing, box):
    """Layers of the wires, vias and patches of one net's routing that reach inside the box."""
    layers = set()
    for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", routing)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = []
        x = y = None
        for match in POINT.finditer(statement):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        if not points:
            continue
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect:
            px, py = points[0]
            dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
            if crosses(px + dx1, py + dy1, px + dx2, py + dy2, box):
                layers.add(layer)
            continue
        if len(points) == 1 and crosses(*points[0], *points[0], box):
            layers.add(layer)
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if crosses(ax, ay, bx, by, box):
                layers.add(layer)
    return layers


def main():
    parser = argparse.ArgumentParser(description="List the nets with wires in the ECO strip")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--eco", action="store_true",
                        help="the ECO's layout (default its DEF), whose notch takes in the strip and may hold no wire")
    args = parser.parse_args()
    if args.def_file is None:
        args.def_file = ECO_DEF if args.eco else os.path.join(RESULTS, "6_final.def")

    with open(args.def_file) as handle:
        text = handle.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    fp = floorplan.derive()
    region = [0.0, 0.0, fp["notch_x"], fp["strip_y"]] if args.eco else fp["strip"]
    strip = [round(value * scale) for value in region]
    where = "notch" if args.eco else "strip"
    print(f"{where} {' '.join(f'{value / scale:g}' for value in strip)} um")

    found = {}
    for block in section(text, "NETS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or "ROUTED" not in block:
            continue
        layers = wired_layers(block[block.index("ROUTED"):], strip)
        if layers:
            found[name.group(1).replace("\\", "")] = layers

    supply = {}
    for block in section(text, "SPECIALNETS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if name and "ROUTED" in block:
            layers = wired_layers(block[block.index("ROUTED"):], strip)
            if layers:
                supply[name.group(1)] = layers

    payload = sorted(net for net in found if PAYLOAD.match(net))
    others = sorted(net for net in found if not PAYLOAD.match(net))
    for net in sorted(found, key=lambda net: (not PAYLOAD.match(net), net)):
        print(f"{net}\t{','.join(sorted(found[net]))}")
    for net, layers in sorted(supply.items()):
        print(f"supply {net}\t{','.join(sorted(layers))}")
    print(f"{len(found)} signal nets in the {where}: {len(payload)} payload port nets of {PAYLOAD_NETS}, "
          f"{len(others)} others")
    if others:
        print("strip check failed: " + " ".join(others[:20]) + (" ..." if len(others) > 20 else ""))
        return 1
    if args.eco and (found or supply):
        print("strip check failed: the ECO's notch holds wires of " + " ".join(sorted(found)[:20] + sorted(supply)))
        return 1
    print("strip check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
