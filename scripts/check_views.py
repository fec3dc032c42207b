#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)]
GDS_METAL = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
REACH = 1000

parser = argparse.ArgumentParser(description="Load each hand-off view in a fresh session and compare the abstract with the routed DEF.")
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--def", dest="def_file", required=True, type=Path)
parser.add_argument("--abstract", type=Path, help="abstract to check in place of the one in --views")
parser.add_argument("--constraints", default=Path("constraints"), type=Path)
parser.add_argument("--sdc-name", default="cibch_tx", help="name of the source constraints, before _MODE.sdc")
parser.add_argument("--slow-libs", required=True)
parser.add_argument("--openroad", default="openroad")
args = parser.parse_args()

views = args.views
work = views / "check"
work.mkdir(exist_ok=True)
abstract = args.abstract or views / "cibch_tx.lef"
failures = []
lines = []


def note(text):
    lines.append(text)
    print(text)


def fail(text):
    failures.append(text)
    note("FAIL " + text)


def load(kind, view, tag, **env):
    report = work / f"{tag}.txt"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, VIEW_KIND=kind, VIEW_FILE=str(view), VIEW_REPORT=str(report),
                       VIEW_ABSTRACT=str(abstract), VIEW_LIBS=args.slow_libs, **env)
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "4", "-exit",
               str(Path(__file__).with_name("view_load.tcl"))]
    with open(work / f"{tag}.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    if status != 0 or not report.exists():
        fail(f"{view.name} did not load (exit {status}, see {work / (tag + '.log')})")
        return []
    return [line.split() for line in report.read_text().splitlines() if line.strip()]


# routed DEF: outline and pins
def read_def(path):
    text = path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*?);", text, re.M).group(1))]
    if len(die) == 4:
        die = [die[0], die[1], die[0], die[3], die[2], die[3], die[2], die[1]]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        head = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not head:
            continue
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                fail(f"DEF pin {name} has a port without a placement")
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(px), int(py), orient) for px, py in ((x1, y1), (x2, y2))]
                shapes.append((layer, min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                               max(c[0] for c in corners) + x, max(c[1] for c in corners) + y))
            if "POLYGON" in port or "+ VIA" in port:
                fail(f"DEF pin {name} has a polygon or via shape that this check does not read")
        pins[name] = dict(direction=direction, use=use.group(1) if use else "SIGNAL", shapes=sorted(shapes))
    return units, die, pins


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def polygon_region(points):
    return db.Region(db.Polygon([db.Point(points[i], points[i + 1]) for i in range(0, len(points), 2)]))


def edges_of(points):
    count = len(points) // 2
    xs, ys = points[0::2], points[1::2]
    for i in range(count):
        j = (i + 1) % count
        x1, y1, x2, y2 = xs[i], ys[i], xs[j], ys[j]
        if y1 == y2:
            name = "north" if y1 == max(ys) else "south" if y1 == min(ys) else "notch top"
        else:
            name = "east" if x1 == max(xs) else "west" if x1 == min(xs) else "notch side"
        yield name, x1, y1, x2, y2


def edge_of(shape, points):
    """Edge that a pin shape touches, or stands back from by at most REACH, with its access column."""
    _, x1, y1, x2, y2 = shape
    near = None
    for name, ex1, ey1, ex2, ey2 in edges_of(points):
        if ey1 == ey2 and min(ex1, ex2) <= x1 and x2 <= max(ex1, ex2):
            if y1 <= ey1 <= y2:
                return name, 0, None
            column = (x1, ey1, x2, y1) if y1 > ey1 else (x1, y2, x2, ey1)
        elif ex1 == ex2 and min(ey1, ey2) <= y1 and y2 <= max(ey1, ey2):
            if x1 <= ex1 <= x2:
                return name, 0, None
            column = (ex1, y1, x1, y2) if x1 > ex1 else (x2, y1, ex1, y2)
        else:
            continue
        gap = column[3] - column[1] if ey1 == ey2 else column[2] - column[0]
        if gap <= REACH and (near is None or gap < near[1]):
            near = (name, gap, column)
    return near or ("inside", None, None)


units, die, def_pins = read_def(args.def_file)
free_boxes = {}
die_region = polygon_region(die)
die_box = die_region.bbox()
note(f"routed DEF {args.def_file}: outline {[value / units for value in die]}, {len(def_pins)} pins")

# abstract
rows = load("abstract", abstract, "abstract")
lef = collections.defaultdict(list)
for row in rows:
    lef[row[0]].append(row[1:])
if rows:
    lef_units = int(lef["units"][0][0])
    scale = units / lef_units
    size = [int(round(int(value) * scale)) for value in lef["size"][0]]
    note(f"abstract {abstract.name}: class {lef['class'][0][0]}, size {size[0] / units} x {size[1] / units} um, "
         f"{len(set(row[0] for row in lef['pin']))} pins, obstructions on {len(set(row[0] for row in lef['obstruction']))} layers")
    if lef["class"][0][0] != "BLOCK":
        fail("abstract is not CLASS BLOCK")
    if lef["origin"][0] != ["0", "0"] or die_box.left != 0 or die_box.bottom != 0:
        fail(f"origin {lef['origin'][0]} against the DEF's lower left {die_box.left} {die_box.bottom}")
    if size != [die_box.width(), die_box.height()]:
        fail(f"SIZE {size} against the DEF's bounding box {die_box.width()} x {die_box.height()}")

    lef_pins = collections.defaultdict(lambda: dict(shapes=[]))
    for name, direction, use, layer, *box in lef["pin"]:
        lef_pins[name]["direction"] = direction
        lef_pins[name]["use"] = use
        lef_pins[name]["shapes"].append((layer, *[int(round(int(value) * scale)) for value in box]))

    # access columns of pins that stand back from an edge
    columns = collections.defaultdict(db.Region)
    edge_count = collections.Counter()
    for name, pin in def_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            edge, gap, column = edge_of(shape, die)
            edge_count[(edge, shape[0], gap / units if gap else 0.0)] += 1
            if column:
                columns[shape[0]].insert(db.Box(*column))
    for (edge, layer, gap), count in sorted(edge_count.items()):
        note(f"  DEF signal pins on {edge} edge, {layer}, {gap} um inside: {count}")
    if any(edge == "inside" for edge, _, _ in edge_count):
        fail("signal pins stand off every edge")

    # outline by layer
    obstruction = collections.defaultdict(db.Region)
    for layer, *box in lef["obstruction"]:
        obstruction[layer].insert(db.Box(*[int(round(int(value) * scale)) for value in box]))
    for layer in ROUTING_LAYERS:
        if layer not in obstruction:
            fail(f"no obstruction on {layer}")
    for layer, region in sorted(obstruction.items()):
        region.merge()
        outside = region - die_region
        open_area = die_region - region
        unexplained = open_area - columns[layer]
        shut = columns[layer] & region
        if not outside.is_empty():
            fail(f"{layer} obstruction reaches outside the DEF outline: {outside.bbox()}")
        if not unexplained.is_empty():
            fail(f"{layer} obstruction leaves {unexplained.area() / units ** 2:.3f} um2 of the outline open, at {unexplained.bbox()}")
        if not shut.is_empty():
            fail(f"{layer} obstruction shuts {shut.count()} pin access columns")
        if layer in GDS_METAL:
            free_boxes[GDS_METAL[layer]] = [[polygon.bbox().left / units, polygon.bbox().bottom / units,
                                             polygon.bbox().right / units, polygon.bbox().top / units]
                                            for polygon in open_area.each()]
    if not any("obstruction" in text for text in failures):
        note(f"  outline: the obstruction of every layer equals the DEF's L, but for "
             f"{sum(region.count() for region in columns.values())} pin access columns")

    # pins
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        fail(f"{len(missing)} DEF pins missing from the abstract, such as {missing[:3]}")
    if extra:
        fail(f"{len(extra)} abstract pins not in the DEF, such as {extra[:3]}")
    moved = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected, found = def_pins[name], lef_pins[name]
        if expected["direction"] != found["direction"] or expected["use"] != found["use"]:
            fail(f"pin {name}: {found['direction']} {found['use']} against the DEF's {expected['direction']} {expected['use']}")
        if sorted(expected["shapes"]) != sorted(found["shapes"]):
            moved.append(name)
    for name in moved[:5]:
        only_lef = sorted(set(lef_pins[name]["shapes"]) - set(def_pins[name]["shapes"]))
        only_def = sorted(set(def_pins[name]["shapes"]) - set(lef_pins[name]["shapes"]))
        fail(f"pin {name}: abstract {only_lef[:2]} against DEF {only_def[:2]}")
    if moved:
        fail(f"{len(moved)} pins differ in shape, layer or position from the DEF")
    else:
        note(f"  pins: {len(def_pins)} pins, every shape, layer and position equal to the DEF's")
signal_pins = {name: pin["direction"].lower() for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}

# liberty, one session a corner
late_rise = {}
for corner in CORNERS:
    view = views / f"cibch_tx_{corner}.lib"
    rows = load("liberty", view, f"liberty_{corner}")
    if not rows:
        continue
    ports = {row[1]: row[2] for row in rows if row[0] == "port"}
    roles = collections.Counter(row[3] for row in rows if row[0] == "arc")
    delays = {(row[1], row[2]): float(row[3]) for row in rows if row[0] == "clock_to_output"}
    late_rise[corner] = delays.get(("max", "rise"))
    note(f"{view.name}: library {rows[0][1]}, {len(ports)} ports, arcs "
         + ", ".join(f"{role} {count}" for role, count in sorted(roles.items()))
         + f"; clk to row_valid at 10 fF, early/late: rise {delays.get(('min', 'rise'))}/{delays.get(('max', 'rise'))} ps,"
         f" fall {delays.get(('min', 'fall'))}/{delays.get(('max', 'fall'))} ps")
    if rows[0][1] != f"cibch_tx_{corner}":
        fail(f"{view.name}: library {rows[0][1]}, not cibch_tx_{corner}")
    if ports != signal_pins:
        differ = sorted(set(ports.items()) ^ set(signal_pins.items()))
        fail(f"{view.name}: ports differ from the DEF's signal pins, such as {differ[:3]}")
    if not roles.get("setup") or not roles.get("Reg_Clk_to_Q"):
        fail(f"{view.name}: no setup or clock-to-output arcs")
if len(late_rise) == 3 and not late_rise["ss"] > late_rise["tt"] > late_rise["ff"]:
    fail(f"clock to output does not fall from SS to TT to FF: {late_rise}")

# netlist and parasitics
netlist = views / "cibch_tx.v"
rows = load("netlist", netlist, "netlist", VIEW_SPEF=str(views / "cibch_tx.spef"))
macros = {}
if rows:
    ports = {row[1]: row[2].lower() for row in rows if row[0] == "port"}
    macros = {row[1]: int(row[2]) for row in rows if row[0] == "macro"}
    counts = {row[0]: row[1] for row in rows if row[0] in ("instances", "nets")}
    note(f"{netlist.name}: linked with the kit's cells and register-file abstracts, {counts['instances']} instances,"
         f" {counts['nets']} nets, register files {macros}; cibch_tx.spef read onto it"
         + ("" if ["spef", "read"] in rows else " FAILED"))
    if ["spef", "read"] not in rows:
        fail("cibch_tx.spef was not read")
    if ports != signal_pins:
        fail(f"{netlist.name}: ports differ from the DEF's signal pins")

# constraints of each mode
for mode in MODES:
    view = views / f"cibch_tx_{mode}.sdc"
    rows = load("sdc", view, f"sdc_{mode}", VIEW_NETLIST=str(netlist))
    if not rows:
        continue
    clocks = {row[1]: float(row[2]) for row in rows if row[0] == "clock"}
    source = (args.constraints / f"{args.sdc_name}_{mode}.sdc").read_text()
    expected = {name: float(period) for period, name in
                re.findall(r"create_clock -name \S+ -period (\S+) \[get_ports (\w+)\]", source)}
    note(f"{view.name}: read on the netlist, clocks " + ", ".join(f"{name} {period:g} ps" for name, period in clocks.items()))
    if clocks != expected:
        fail(f"{view.name}: clocks {clocks} against the mode's constraints {expected}")

# layout
gds = views / "cibch_tx.gds"
notch_region = db.Region(die_box) - die_region
regions = {
    "notch": [[box.left / units, box.bottom / units, box.right / units, box.top / units]
              for box in (polygon.bbox() for polygon in notch_region.each())],
    "free": free_boxes,
}
(work / "regions.json").write_text(json.dumps(regions))
with open(work / "gds.log", "w") as log:
    status = subprocess.run([sys.executable, str(Path(__file__).with_name("view_gds.py")), str(gds),
                             "--regions", str(work / "regions.json"), "--report", str(work / "gds.json")],
                            stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
if status != 0:
    fail(f"{gds.name} did not load (exit {status})")
else:
    layout = json.loads((work / "gds.json").read_text())
    bbox = [round(value, 3) for value in layout["bbox"]]
    note(f"{gds.name}: top cells {layout['top_cells']}, bounding box {bbox} um, empty cells {layout['empty_cells']},"
         f" shapes in the notch {layout['notch_shapes'] or 0}, shapes where the abstract leaves a layer open {layout['free_shapes'] or 0}")
    if layout["top_cells"] != ["cibch_tx"]:
        fail(f"{gds.name}: top cells {layout['top_cells']}")
    outline = db.Region([db.Polygon([db.Point(round(x * units), round(y * units)) for x, y in polygon])
                         for polygon in layout["die_area"]])
    if outline.is_empty() or not (outline ^ die_region).is_empty():
        fail(f"{gds.name}: die area {layout['die_area']} against the DEF's outline")
    if layout["notch_shapes"]:
        fail(f"{gds.name}: shapes inside the notch {layout['notch_shapes']}")
    if macros and {name: count for name, count in layout["empty_cells"].items() if name.startswith("fakeregfile")} != macros:
        fail(f"{gds.name}: register-file cells {layout['empty_cells']} against the netlist's {macros}")

(views / "check.rpt").write_text("\n".join(lines + [f"{len(failures)} mismatches"]) + "\n")
print(f"{len(failures)} mismatches")
sys.exit(1 if failures else 0)
