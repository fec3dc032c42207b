#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

RESULTS = "build/flow/results/asap7/cibch_tx/base"
RECT_RESULTS = "build/flow_rect/results/asap7/cibch_tx/base"
ECO_DEF = "build/eco/cibch_tx_eco.def"
UTILIZATION_BAND = 0.04
ECO_UTILIZATION = 0.47
CHAIN_BALANCE = 0.02
CORE_CHAINS = 11
SIGNAL_PINS = 1593
EDGE_TOLERANCE = 0.5
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LINE_PATTERN = re.compile(r"lane\W*(\d)\D*?line\W*(\d)")
DEF_ORIENT = {"R0": "N", "MY": "FN"}


class Failure(Exception):
    pass


def lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(floorplan.platform_dir(), "lef", "*.lef")):
        with open(path) as lef:
            for name, width, height in re.findall(
                    r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
                sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"components": [], "pins": {}, "pin_shapes": {}, "blockages": [], "supply_layers": set(),
              "stripes": []}
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    design["die"] = [int(value) / scale for value in re.findall(r"-?\d+", die)]
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    design["components_declared"] = int(declared.group(1)) if declared else 0
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)[^;]*;",
            section(text, "COMPONENTS"), re.M):
        design["components"].append((name, master, int(x) / scale, int(y) / scale, orient))
    declared = re.search(r"^PINS (\d+) ;", text, re.M)
    design["pins_declared"] = int(declared.group(1)) if declared else 0
    design["supply_pins"] = 0
    for block in section(text, "PINS").split(";")[:-1]:
        name = re.search(r"- (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\w+)", block)
        if "USE POWER" in block or "USE GROUND" in block:
            design["supply_pins"] += 1
        elif name and place:
            design["pins"][name.group(1)] = (layer.group(1), int(place.group(1)) / scale,
                                             int(place.group(2)) / scale)
            design["pin_shapes"][name.group(1)] = " ".join(block.split())
    declared = re.search(r"^BLOCKAGES (\d+) ;", text, re.M)
    design["blockages_declared"] = int(declared.group(1)) if declared else 0
    for layer, x1, y1, x2, y2 in re.findall(
            r"- (LAYER \w+|PLACEMENT)[^;(]*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
        design["blockages"].append((layer.replace("LAYER ", ""),
                                    *(int(value) / scale for value in (x1, y1, x2, y2))))
    for layer in re.findall(r"(?:ROUTED|NEW) (\w+) \d+ \+ SHAPE (?:STRIPE|FOLLOWPIN|RING) "
                            r"\( [-\d*]+ [-\d*]+ \) \( [-\d*]+ [-\d*]+ \)", section(text, "SPECIALNETS")):
        design["supply_layers"].add(layer)
    for block in section(text, "SPECIALNETS").split(";"):
        net = re.match(r"\s*- (\S+)", block)
        if not net:
            continue
        for width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            if x2 in ("*", x1) and y2 != "*":
                design["stripes"].append((net.group(1), int(x1) / scale, int(width) / scale,
                                          min(int(y1), int(y2)) / scale, max(int(y1), int(y2)) / scale))
    return design


def unplaced(pin):
    return re.sub(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \)", "", pin)


def footprint(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(box, area, margin=0.0):
    return (box[0] < area[2] + margin - 1e-6 and box[2] > area[0] - margin + 1e-6
            and box[1] < area[3] + margin - 1e-6 and box[3] > area[1] - margin + 1e-6)


def config_values(path, values=None):
    """Exported settings of a flow configuration, following its includes of sibling files."""
    values = {} if values is None else values
    with open(path) as config:
        for line in config:
            include = re.match(r"^include \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if include:
                config_values(os.path.join(os.path.dirname(path), include.group(1)), values)
                continue
            match = re.match(r"^export (\w+)\s*([?:]?)=\s*(\S+)", line)
            if match and not (match.group(2) == "?" and match.group(1) in values):
                values[match.group(1)] = match.group(3)
    return values


def config_value(path, name):
    return config_values(path).get(name)


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_chains(path):
    chains, clocks = {}, {}
    with open(path) as order:
        header = next(order, "").split()
        if header != ["chain", "position", "instance", "clock"]:
            raise Failure(f"{path} does not start with the chain list's header")
        for line in order:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit():
                raise Failure(f"{path}: cannot read '{line.strip()}'")
            chain, position, instance, clock = fields
            chains.setdefault(int(chain), []).append(instance)
            clocks.setdefault(int(chain), set()).add(clock)
    if not chains:
        raise Failure(f"{path} lists no chain")
    return chains, clocks


class Checker:
    """Misses, and misses under a key of the pending list, which are printed as open and do not fail."""

    def __init__(self, pending):
        self.pending = pending
        self.misses = []
        self.open_items = []

    def __call__(self, condition, message, key=None):
        if condition:
            return
        if key in self.pending:
            self.open_items.append(f"{key}: {message}")
        else:
            self.misses.append(message)

    def finish(self):
        for item in self.open_items:
            print("OPEN", item)
        for miss in self.misses[:50]:
            print("MISS", miss)
        if len(self.misses) > 50:
            print(f"MISS and {len(self.misses) - 50} more")
        print("floorplan check", "failed" if self.misses else "passed", f"({len(self.misses)} misses)")
        return 1 if self.misses else 0


def check_utilization(design, sizes, area, target, check, shape, key):
    cells = [c for c in design["components"] if not PHYSICAL_ONLY.match(c[1])]
    placed = sum((lambda b: (b[2] - b[0]) * (b[3] - b[1]))(footprint(c, sizes)) for c in cells)
    utilization = placed / area
    print(f"utilization {100 * utilization:.1f}% of the {shape} ({placed:.0f} of {area:.0f} um2), "
          f"target {100 * target:.0f}%")
    check(abs(utilization - target) <= UTILIZATION_BAND,
          f"utilization {100 * utilization:.1f}% is more than {100 * UTILIZATION_BAND:.0f} points "
          f"from {100 * target:.0f}%", key)


def check_keepouts(design, sizes, macros, regions, check):
    for component in design["components"]:
        box = footprint(component, sizes)
        for region, bounds in regions.items():
            check(not overlaps(box, bounds), f"{component[0]} lies in the {region}")
        if component in macros or PHYSICAL_ONLY.match(component[1]):
            continue
        for macro in macros:
            check(not overlaps(box, footprint(macro, sizes), floorplan.MACRO_HALO),
                  f"{component[0]} lies in the halo of {macro[0]}")


def check_macros(macros, fp, sizes, check):
    channel_edges = {round(edge, 2) for channel in fp["channels"] for edge in channel["x"]}
    check(len(macros) == 15, f"{len(macros)} register files, not 15")
    for macro in macros:
        name, master, x, y, orient = macro
        check(orient in ("N", "FN"), f"{name} is not upright ({orient})")
        pin_x = x if orient == "N" else x + sizes[master][0]
        check(any(abs(pin_x - edge) < 0.06 for edge in channel_edges), f"{name} has no channel on its pin side")


def check_straps(design, macros, fp, sizes, check):
    for net, centre, strap_width in fp["extra_straps"]:
        net_name = ("VSS", "VDD")[net]
        under = [m for m in macros if m[1] == floorplan.EXTRA_STRAP_MASTER
                 and footprint(m, sizes)[0] < centre < footprint(m, sizes)[2]]
        check(len(under) == 1, f"no {floorplan.EXTRA_STRAP_MASTER} under the added {net_name} strap at x = {centre:g} um")
        for macro in under:
            box = footprint(macro, sizes)
            found = [stripe for stripe in design["stripes"] if stripe[0] == net_name
                     and abs(stripe[1] - centre) < 1e-6 and abs(stripe[2] - strap_width) < 1e-6
                     and stripe[3] <= box[1] and stripe[4] >= box[3]]
            check(found, f"no {strap_width:g} um M9 {net_name} strap at x = {centre:g} um over {macro[0]}")
    print(f"{len(fp['extra_straps'])} added M9 straps planned over the {floorplan.EXTRA_STRAP_MASTER} files")


def check_chains(path, design, check):
    chains, clocks = read_chains(path)
    # the joint reset's flops take their chain through a multiplexer
    flops = sum(1 for c in design["components"] if c[1].startswith(("SDFH", "DFFASRHQN")))
    chained = sum(len(chain) for chain in chains.values())
    core = [len(chains.get(c, [])) for c in range(CORE_CHAINS)]
    print(f"{len(chains)} chains, {chained} flops chained of {flops}, "
          f"core chains {min(core)} to {max(core)} flops")
    check(sorted(chains) == list(range(CORE_CHAINS + 1)), f"chains {sorted(chains)}, not 0 to {CORE_CHAINS}")
    check(chained == flops, f"{chained} flops on chains, {flops} scan flops placed")
    check(max(core) - min(core) <= CHAIN_BALANCE * sum(core) / len(core), "core chains differ by more than 2%")
    for index in chains:
        wanted = "hclk" if index == CORE_CHAINS else "clk"
        check(clocks[index] == {wanted}, f"chain {index} holds flops of {sorted(clocks[index])}, not only {wanted}")
    for index, chain in chains.items():
        check(not re.search(r"[./]stage1([$_]|$)", chain[-1]), f"chain {index} ends on {chain[-1]}")


def check_layers(config, design, check):
    check(config_value(config, "MAX_ROUTING_LAYER") == "M7", "the top routing layer is not M7")
    check(config_value(config, "MIN_ROUTING_LAYER") in ("M1", "M2"), "the bottom routing layer is above M2")
    check(design["supply_layers"] <= SUPPLY_LAYERS,
          f"supply straps on {sorted(design['supply_layers'] - SUPPLY_LAYERS)}")


def check_l(args, design, sizes, check):
    fp = floorplan.derive()

    # The ECO gives the strip to the notch, so its notch top is the base's strip top.
    width, height = fp["width"], fp["height"]
    notch_y = fp["strip_y"] if args.eco else fp["notch_y"]
    notch = [0.0, 0.0, fp["notch_x"], notch_y]
    die = floorplan.l_polygon(width, height, fp["notch_x"], notch_y)
    l_area = floorplan.polygon_area(die)
    target = ECO_UTILIZATION if args.eco else floorplan.UTILIZATION
    check(sorted(zip(design["die"][0::2], design["die"][1::2])) == sorted(zip(die[0::2], die[1::2])),
          f"die {design['die']} is not the L {die}")

    # utilization of the L
    check_utilization(design, sizes, l_area, target, check, "L",
                      "eco_utilization" if args.eco else "floorplan_utilization")

    # notch, strip and macro keep-outs
    macros = [c for c in design["components"] if c[1].startswith("fakeregfile")]
    regions = {"notch": notch} if args.eco else {"notch": notch, "strip": fp["strip"]}
    check_keepouts(design, sizes, macros, regions, check)
    check(len(design["blockages"]) == design["blockages_declared"],
          f"{design['blockages_declared'] - len(design['blockages'])} blockages not read")
    planned = {(layer, tuple(round(v, 1) for v in fp["strip"][:2]))
               for layer in ("M1", "M2", "M3", "M4", "M6", "M7", "PLACEMENT")}
    planned |= {(layer, (0.0, 0.0)) for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7")}
    blocked = {(b[0], tuple(round(v, 1) for v in b[1:3])) for b in design["blockages"]}
    if args.eco:
        for layer, *box in design["blockages"]:
            check(not overlaps(box, notch) and box[0] >= 0 and box[1] >= 0 and box[2] <= width and box[3] <= height,
                  f"{layer} blockage {box} reaches outside the die")
    elif not args.start:
        for layer, corner in sorted(planned):
            check((layer, corner) in blocked, f"no {layer} blockage over the {'notch' if corner == (0.0, 0.0) else 'strip'}")
        check(("M5", tuple(round(v, 1) for v in fp["strip"][:2])) not in blocked, "M5 is blocked over the strip")

    # pin sides
    north_start = fp["north_pins"][0]
    for name, (layer, x, y) in design["pins"].items():
        if name.startswith("pl_"):
            check(abs(y - notch_y) < EDGE_TOLERANCE and 0 < x < fp["notch_x"],
                  f"{name} is not on the notch top edge")
        elif name.startswith("row_"):
            check(abs(x - width) < EDGE_TOLERANCE, f"{name} is not on the east edge")
        elif name.startswith("scan_"):
            check(abs(x) < EDGE_TOLERANCE and y > floorplan.SCAN_FLOOR * height,
                  f"{name} is not on the west edge above {floorplan.SCAN_FLOOR} H")
        else:
            check(abs(y - height) < EDGE_TOLERANCE and x >= north_start,
                  f"{name} is not on the north edge east of the bank")
    check(len(design["pins"]) == SIGNAL_PINS, f"{len(design['pins'])} signal pins, not {SIGNAL_PINS}")

    # macros upright, pins facing their channel
    check_macros(macros, fp, sizes, check)

    # added M9 straps over the 64x64 files
    check_straps(design, macros, fp, sizes, check)

    # scan chains
    check_chains(args.chains, design, check)

    # the ECO against its base
    if args.eco:
        base = read_def(args.base)
        growth = fp["strip_y"] - fp["notch_y"]
        base_macros = {c[0]: c for c in base["components"] if c[1].startswith("fakeregfile")}
        eco_macros = {c[0]: c for c in macros}
        check(set(base_macros) == set(eco_macros), "the register files differ from the base's")
        for name in set(base_macros) & set(eco_macros):
            check(base_macros[name] == eco_macros[name], f"{name} moved from {base_macros[name][2:]} "
                  f"to {eco_macros[name][2:]}")
        check(set(base["pins"]) == set(design["pins"]), "the signal pins differ from the base's")
        payload = [name for name in design["pins"] if name.startswith("pl_") and name in base["pins"]]
        for name in payload:
            layer, x, y = base["pins"][name]
            check(design["pins"][name][:2] == (layer, x) and abs(design["pins"][name][2] - y - growth) < 1e-6
                  and unplaced(design["pin_shapes"][name]) == unplaced(base["pin_shapes"][name]),
                  f"{name} did not move straight up by {growth:.3f} um")
        check(sorted(payload, key=lambda name: design["pins"][name][1])
              == sorted(payload, key=lambda name: base["pins"][name][1]), "the payload pins are not in the base's order")
        for name in set(base["pins"]) & set(design["pins"]) - set(payload):
            check(design["pin_shapes"][name] == base["pin_shapes"][name], f"{name} is not where it was in the base")
        print(f"{len(eco_macros)} register files and {len(design['pins']) - len(payload)} other signal pins against the base, "
              f"{len(payload)} payload pins moved up by {growth:.3f} um")

    if args.start:
        check_start(args, design, macros, planned, check)

    # routing layers
    check_layers(args.config, design, check)


def check_start(args, design, macros, planned, check):
    """A functional ECO against the routed layout it started from."""
    start = read_def(args.start)
    start_macros = {c[0]: c for c in start["components"] if c[1].startswith("fakeregfile")}
    for name, macro in start_macros.items():
        check(name in {c[0] for c in macros}, f"{name} is missing")
    for macro in macros:
        check(start_macros.get(macro[0]) == macro, f"{macro[0]} is not where it was in {args.start}")
    check(start["die"] == design["die"], f"the die differs from {args.start}")
    # The routed DEF keeps only the placement blockage. An ECO may put back the floorplan's
    # routing blockages, and may drop none.
    for blockage in start["blockages"]:
        check(blockage in design["blockages"], f"{blockage[0]} blockage {blockage[1:]} of {args.start} is missing")
    for blockage in design["blockages"]:
        check(blockage in start["blockages"] or args.eco
              or (blockage[0], tuple(round(v, 1) for v in blockage[1:3])) in planned,
              f"{blockage[0]} blockage {blockage[1:]} is neither in {args.start} nor in the floorplan")
    check(start["pin_shapes"] == design["pin_shapes"], f"the signal pins differ from {args.start}")
    print(f"{len(macros)} register files, {len(design['pins'])} signal pins and {len(design['blockages'])} "
          f"blockages against {args.start}")


def die_limit(path):
    with open(path, "rb") as limits:
        goals = tomllib.load(limits).get("goal", [])
    found = [goal["max"] for goal in goals if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(found) != 1:
        raise Failure(f"{path} holds no single die_area_um2 goal with a max")
    return float(found[0])


def pin_group(name):
    if name.startswith("pl_"):
        return "payload"
    if name.startswith("row_"):
        return "rows"
    if name.startswith("scan_"):
        return "scan"
    if re.match(r"^(clk|rst_n|h\w+)(\[\d+\])?$", name):
        return "north"
    return None


def check_rect(args, design, sizes, check):
    import floorplan_rect

    fp = floorplan_rect.derive()
    width, height = fp["width"], fp["height"]

    # die
    corners = design["die"]
    if len(corners) == 4:
        corners = [corners[0], corners[1], corners[0], corners[3], corners[2], corners[3], corners[2], corners[1]]
    die = [0.0, 0.0, 0.0, height, width, height, width, 0.0]
    check(sorted(zip(corners[0::2], corners[1::2])) == sorted(zip(die[0::2], die[1::2])),
          f"die {design['die']} is not the rectangle of {width:g} x {height:g} um")
    limit = die_limit(args.limits)
    area = floorplan.polygon_area(corners)
    print(f"die {width:.3f} x {height:.3f} um, {area:.0f} um2, limit {limit:.0f} um2")
    check(area <= limit, f"die area {area:.0f} um2 is over the limit of {limit:.0f} um2")

    # utilization against the derivation's
    target = (fp["cell_area"] + fp["macro_area"]) / fp["die_area"]
    check_utilization(design, sizes, area, target, check, "die", "rect_utilization")

    # macro halos, the west column and the row band, and no blockage
    check(len(design["components"]) == design["components_declared"],
          f"{design['components_declared'] - len(design['components'])} components not read")
    macros = [c for c in design["components"] if c[1].startswith("fakeregfile")]
    check_keepouts(design, sizes, macros, {}, check)
    for macro in macros:
        box = footprint(macro, sizes)
        for region in ("west_column", "row_band"):
            check(not overlaps(box, fp["regions"][region], floorplan.MACRO_HALO),
                  f"{macro[0]} or its halo reaches the {region.replace('_', ' ')}")
        check(box[0] - floorplan.MACRO_HALO > EDGE_TOLERANCE and box[2] + floorplan.MACRO_HALO < width - EDGE_TOLERANCE,
              f"{macro[0]} reaches the west or east edge")
    check(design["blockages_declared"] == 0 and not design["blockages"],
          f"{max(design['blockages_declared'], len(design['blockages']))} blockages left in the layout")

    # pin sides, layers and places
    rows = floorplan_rect.pin_rows(fp)
    places = {group: {round(position, 3) for position in row["positions"]} for group, row in rows.items()}

    # the north and scan pins may stand at either end that their bank leaves free
    def beside(x, bank):
        return 0 < x < bank[0] - floorplan.MACRO_HALO or bank[1] + floorplan.MACRO_HALO < x < width

    spans = {group: [] for group in rows}
    for name, (layer, x, y) in sorted(design["pins"].items()):
        group = pin_group(name)
        if group is None:
            check(False, f"{name} belongs to no pin group")
            continue
        row = rows[group]
        spans[group].append(y if row["axis"] == "y" else x)
        if group == "payload":
            check(abs(x) < EDGE_TOLERANCE, f"{name} is not on the west edge")
        elif group == "rows":
            check(abs(x - width) < EDGE_TOLERANCE, f"{name} is not on the east edge")
        elif group == "north":
            check(abs(y - height) < EDGE_TOLERANCE and beside(x, fp["north_bank"]),
                  f"{name} is not on the north edge beside the bank")
        else:
            check(abs(y) < EDGE_TOLERANCE and beside(x, fp["south_bank"]),
                  f"{name} is not on the south edge beside the bank")
        check(layer == row["layer"], f"{name} is on {layer}, not {row['layer']}")
        along, across = (y, x) if row["axis"] == "y" else (x, y)
        check(round(along, 3) in places[group] and abs(across - row["fixed"]) < 1e-3,
              f"{name} at ({x:g}, {y:g}) is not on a place of the {group} row")
    for group, row in rows.items():
        check(len(spans[group]) == len(row["positions"]),
              f"{len(spans[group])} {group} pins, not {len(row['positions'])}")
    check(len(design["pins"]) == SIGNAL_PINS, f"{len(design['pins'])} signal pins, not {SIGNAL_PINS}")
    check(len(design["pins"]) + design["supply_pins"] == design["pins_declared"],
          f"{design['pins_declared'] - len(design['pins']) - design['supply_pins']} pins not read")
    edges = {"payload": "west", "rows": "east", "north": "north", "scan": "south"}
    for group, row in rows.items():
        if spans[group]:
            print(f"{group}: {len(spans[group])} pins on {row['layer']} on the {edges[group]} edge, "
                  f"{row['axis']} = {min(spans[group]):.3f} to {max(spans[group]):.3f} um")

    # macros upright, in their line's slot, pins facing their channel beside an M5 track
    check_macros(macros, fp, sizes, check)
    slots = {}
    for slot in fp["slots"]:
        slots.setdefault(slot["line"], []).append(
            (slot["master"], round(slot["x"], 3), round(slot["y"], 3), DEF_ORIENT[slot["orient"]]))
    for name, master, x, y, orient in macros:
        line = LINE_PATTERN.search(name)
        place = (master, round(x, 3), round(y, 3), orient)
        check(line and place in slots.get(f"{line.group(1)}.{line.group(2)}", []),
              f"{name} ({master} {orient} at {x:g}, {y:g}) is not in a slot of its line")
        slot_orient = "R0" if orient == "N" else "MY"
        check(abs(floorplan.pin_side_x(x, sizes[master][0], slot_orient) - x) < 1e-6,
              f"{name} has no M5 track just outside its pin edge")
    for channel in fp["channels"]:
        low, high = channel["x"]
        facing = 0
        for macro in macros:
            name, master, x, y, orient = macro
            beside = overlaps(footprint(macro, sizes), [low - 0.1, channel["y"][0], high + 0.1, channel["y"][1]])
            pin_x = x + sizes[master][0] if orient == "FN" else x
            facing += beside and abs(pin_x - (high if orient == "N" else low)) < 0.06
        wanted = floorplan.PIN_EDGES[channel["bank"]].get(tuple(channel["lines"]), 2)
        check(facing == wanted, f"the {channel['bank']} channel of {'+'.join(channel['lines'])} is faced by "
                                f"{facing} pin edges, not {wanted}")
    print(f"{len(macros)} register files in {len(fp['channels'])} channels")

    # added M9 straps over the 64x64 files
    check_straps(design, macros, fp, sizes, check)

    # scan chains
    check_chains(args.chains, design, check)

    if args.start:
        check_start(args, design, macros, set(), check)

    # routing layers
    check_layers(args.config, design, check)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--chains")
    parser.add_argument("--config")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--eco", action="store_true",
                        help="hold --def (default the ECO's DEF) to the framer-growth ECO of the base in --base")
    parser.add_argument("--base", default=os.path.join(RESULTS, "6_final.def"), help="routed base DEF")
    parser.add_argument("--start", help="routed DEF from which a functional ECO made --def; its macros, pins and "
                                        "blockages must stay as they are there")
    parser.add_argument("--rect", action="store_true",
                        help="hold --def to the rectangular derivative (flow/floorplan_rect.py)")
    parser.add_argument("--limits", default="signoff/cibch_tx_rect.limits.toml",
                        help="locked limits that give the derivative's die area")
    args = parser.parse_args()
    if args.rect and args.eco:
        parser.error("the rectangular derivative has no framer-growth ECO")
    results = RECT_RESULTS if args.rect else RESULTS
    if args.def_file is None:
        args.def_file = ECO_DEF if args.eco else os.path.join(results, "3_place.def")
    if args.chains is None:
        args.chains = os.path.join(results, "scan_chains.tsv")
    if args.config is None:
        args.config = "flow/config_rect.mk" if args.rect else "flow/config.mk"

    check = Checker(read_pending(args.pending))
    sizes = lef_sizes()
    design = read_def(args.def_file)
    try:
        if args.rect:
            check_rect(args, design, sizes, check)
        else:
            check_l(args, design, sizes, check)
    except (OSError, ValueError, Failure) as error:
        check(False, f"the check cannot run: {error}")
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
