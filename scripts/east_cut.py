#!/usr/bin/env python3
import argparse
import bisect
import collections
import glob
import os
import re
import sys

TRACK_LAYERS = ("M6", "M4")
SEGMENT_LAYERS = ("M2", "M4", "M6")
STRAP_LAYER = "M9"
ROW_REGISTER = "u_output.row_data"
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class ParseError(Exception):
    pass


def platform_dir():
    if "PLATFORM_DIR" in os.environ:
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


# lef

def lef_tokens(path):
    with open(path) as lef:
        text = lef.read()
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise ParseError(f"no END {name}")


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def read_rects(tokens, scale):
    rects = []
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif token == "RECT":
            index += 1
            if tokens[index] == "MASK":
                index += 2
            values = [float(value) * scale for value in tokens[index:index + 4]]
            rects.append((layer, normal_rect(*values)))
            index += 4
        else:
            index += 1
    return rects


def read_layer(tokens, scale):
    layer = {"type": None, "width": None, "spacing": None, "table": None}
    for statement in split_statements(tokens):
        key = statement[0]
        if key == "TYPE":
            layer["type"] = statement[1]
        elif key == "WIDTH" and len(statement) == 2:
            layer["width"] = float(statement[1]) * scale
        elif key == "SPACING" and len(statement) == 2 and layer["spacing"] is None:
            layer["spacing"] = float(statement[1]) * scale
        elif key == "SPACINGTABLE" and statement[1] == "PARALLELRUNLENGTH":
            index = statement.index("WIDTH")
            lengths = [float(value) * scale for value in statement[2:index]]
            rows = []
            while index < len(statement):
                values = [float(value) * scale for value in statement[index + 1:index + 2 + len(lengths)]]
                rows.append((values[0], values[1:]))
                index += 2 + len(lengths)
            layer["table"] = (lengths, rows)
    return layer


def read_macro(tokens, scale):
    macro = {"size": None, "class": None, "pins": {}, "obs": []}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "PIN":
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            body = tokens[index + 2:end]
            direction = body[body.index("DIRECTION") + 1] if "DIRECTION" in body else None
            rects = [rect for layer, rect in read_rects(body, scale)]
            macro["pins"][name] = (direction, box_centre(rects) if rects else None)
            index = end + 2
        elif token == "OBS":
            end = tokens.index("END", index)
            macro["obs"] = read_rects(tokens[index + 1:end], scale)
            index = end + 1
        else:
            end = tokens.index(";", index)
            if token == "SIZE":
                macro["size"] = (float(tokens[index + 1]) * scale, float(tokens[index + 3]) * scale)
            elif token == "CLASS":
                macro["class"] = tokens[index + 1]
            index = end + 1
    return macro


def read_lef(paths, scale):
    library = {"layers": {}, "layer_order": [], "vias": {}, "macros": {}}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and tokens[index + 1] == "LIBRARY":
                break
            if token in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE"):
                name = tokens[index + 1]
                end = block_end(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if token == "LAYER":
                    library["layers"][name] = read_layer(body, scale)
                    library["layer_order"].append(name)
                elif token == "VIA":
                    library["vias"][name] = read_rects(body, scale)
                elif token == "MACRO":
                    library["macros"][name] = read_macro(body, scale)
                index = end + 2
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = block_end(tokens, index + 1, token) + 2
            else:
                index = tokens.index(";", index) + 1
    return library


# geometry

def normal_rect(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def box_centre(rects):
    return ((min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2,
            (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2)


def orient_point(x, y, orient, size):
    width, height = size
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    raise ParseError(f"orientation {orient} is not handled")


def orient_rect(rect, orient, size, origin):
    x0, y0 = orient_point(rect[0], rect[1], orient, size)
    x1, y1 = orient_point(rect[2], rect[3], orient, size)
    return normal_rect(x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def spans_at(polygon, x):
    crossings = []
    for (xa, ya), (xb, yb) in zip(polygon, polygon[1:] + polygon[:1]):
        if ya == yb and min(xa, xb) < x < max(xa, xb):
            crossings.append(ya)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def cut_spans(polygon, x):
    spans = []
    for west_low, west_high in spans_at(polygon, x - 0.5):
        for east_low, east_high in spans_at(polygon, x + 0.5):
            low, high = max(west_low, east_low), min(west_high, east_high)
            if low < high:
                spans.append((low, high))
    return spans


# def

def def_statements(path):
    parts = []
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not parts and text.startswith("END "):
                yield text.split()
                continue
            parts.append(text)
            if text.endswith(";"):
                yield " ".join(parts).split()
                parts = []
    if parts:
        raise ParseError("the file ends inside a statement")


def read_point(tokens, index, previous):
    if tokens[index] != "(":
        raise ParseError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    x = previous[0] if tokens[index + 1] == "*" else float(tokens[index + 1])
    y = previous[1] if tokens[index + 2] == "*" else float(tokens[index + 2])
    if tokens[index + 3] == ")":
        return (x, y), 0.0, index + 4
    if tokens[index + 4] != ")":
        raise ParseError(f"cannot read point '{' '.join(tokens[index:index + 5])}'")
    return (x, y), float(tokens[index + 3]), index + 5


def read_def_via(tokens, library):
    options = {}
    rects = []
    index = 2
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise ParseError(f"via {tokens[1]}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key == "RECT":
            layer = tokens[index]
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            first, _, index = read_point(tokens, index, None)
            second, _, index = read_point(tokens, index, None)
            rects.append((layer, normal_rect(*first, *second)))
        elif key == "POLYGON":
            raise ParseError(f"via {tokens[1]} has a polygon")
        else:
            end = index
            while end < len(tokens) and tokens[end] not in ("+", ";"):
                end += 1
            options[key] = tokens[index:end]
            index = end
    if "VIARULE" not in options:
        return rects
    cut_x, cut_y = (float(value) for value in options["CUTSIZE"])
    space_x, space_y = (float(value) for value in options["CUTSPACING"])
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (float(value) for value in options["ENCLOSURE"])
    origin_x, origin_y = (float(value) for value in options.get("ORIGIN", ["0", "0"]))
    offsets = [float(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    half_width = (columns * cut_x + (columns - 1) * space_x) / 2
    half_height = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = options["LAYERS"]
    for layer, enclose_x, enclose_y, offset_x, offset_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
        centre_x, centre_y = origin_x + offset_x, origin_y + offset_y
        rects.append((layer, (centre_x - half_width - enclose_x, centre_y - half_height - enclose_y,
                              centre_x + half_width + enclose_x, centre_y + half_height + enclose_y)))
    return rects


def via_metals(rects, library):
    metals = {layer for layer, rect in rects if library["layers"].get(layer, {}).get("type") == "ROUTING"}
    return sorted(metals, key=library["layer_order"].index)


def read_connections(tokens):
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    return connections, index


def skip_option(tokens, index):
    while tokens[index] not in ("+", ";"):
        index += 1
    return index


def read_special_net(tokens, design):
    connections, index = read_connections(tokens)
    net = tokens[1]
    layer = width = previous = None
    while tokens[index] != ";":
        token = tokens[index]
        if token == "+":
            key = tokens[index + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                layer, width, previous = tokens[index + 2], float(tokens[index + 3]), None
                index += 4
            elif key == "SHIELD":
                layer, width, previous = tokens[index + 3], float(tokens[index + 4]), None
                index += 5
            elif key in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif key == "RECT":
                rect_layer = tokens[index + 2]
                index += 3
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                first, _, index = read_point(tokens, index, None)
                second, _, index = read_point(tokens, index, None)
                design["special"].append((net, rect_layer, normal_rect(*first, *second)))
            elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE", "ESTCAP", "PROPERTY",
                         "FIXEDBUMP"):
                index = skip_option(tokens, index + 2)
            else:
                raise ParseError(f"special net {net}: cannot read '+ {key}'")
        elif token == "NEW":
            layer, width, previous = tokens[index + 1], float(tokens[index + 2]), None
            index += 3
        elif token == "(":
            point, extension, index = read_point(tokens, index, previous)
            if previous is not None and point != previous:
                design["special"].append((net, layer, wire_rect(previous, point, width, extension, net)))
            previous = point
        elif token in design["vias"]:
            if previous is None:
                raise ParseError(f"special net {net}: via {token} without a point")
            index += 1
            columns = rows = 1
            step_x = step_y = 0.0
            if tokens[index] == "DO":
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = float(tokens[index + 5]), float(tokens[index + 6])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    x, y = previous[0] + column * step_x, previous[1] + row * step_y
                    for via_layer, rect in design["vias"][token]:
                        design["special"].append((net, via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
        else:
            raise ParseError(f"special net {net}: cannot read '{token}'")


def wire_rect(start, end, width, extension, net):
    half = width / 2
    if start[1] == end[1]:
        return (min(start[0], end[0]) - extension, start[1] - half, max(start[0], end[0]) + extension, start[1] + half)
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]) - extension, start[0] + half, max(start[1], end[1]) + extension)
    raise ParseError(f"net {net} has a diagonal wire")


def read_net(tokens, design):
    connections, index = read_connections(tokens)
    net = {"name": tokens[1], "connections": connections, "use": "SIGNAL", "segments": []}
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ParseError(f"net {net['name']}: cannot read '{tokens[index]}'")
        key = tokens[index + 1]
        if key == "USE":
            net["use"] = tokens[index + 2]
            index += 3
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_routing(tokens, index + 2, net, design)
        else:
            index = skip_option(tokens, index + 2)
    return net


def read_routing(tokens, index, net, design):
    layer = tokens[index]
    index += 1
    previous = None
    virtual = False
    while tokens[index] not in ("+", ";"):
        token = tokens[index]
        if token == "NEW":
            layer, previous = tokens[index + 1], None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "RECT":
            index += 7
        elif token == "(":
            point, _, index = read_point(tokens, index, previous)
            if previous is not None and not virtual and point[1] == previous[1] and point[0] != previous[0]:
                if layer in SEGMENT_LAYERS:
                    net["segments"].append((layer, min(point[0], previous[0]), max(point[0], previous[0])))
            previous, virtual = point, False
        elif token in design["via_metals"]:
            metals = design["via_metals"][token]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            index += 1
            if tokens[index] in ORIENTS:
                index += 1
        else:
            raise ParseError(f"net {net['name']}: cannot read '{token}'")
    return index


def read_def(path, library):
    design = {"scale": None, "die": None, "tracks": collections.defaultdict(set), "vias": {}, "via_metals": {},
              "components": {}, "pins": {}, "special": [], "nets": [], "counts": {}, "ended": set()}
    for name, rects in library["vias"].items():
        design["vias"][name] = rects
        design["via_metals"][name] = via_metals(rects, library)
    section = None
    for tokens in def_statements(path):
        key = tokens[0]
        if section is None:
            if key in SECTIONS:
                section = key
                design["counts"][key] = (int(tokens[1]), 0)
            elif key == "UNITS":
                design["scale"] = float(tokens[3])
            elif key == "DIEAREA":
                numbers = [float(token) for token in tokens[1:] if token not in ("(", ")", ";")]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                if len(design["die"]) == 2:
                    (x0, y0), (x1, y1) = design["die"]
                    design["die"] = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif key == "TRACKS" and tokens[1] == "Y":
                start, count, step = float(tokens[2]), int(tokens[4]), float(tokens[6])
                for layer in tokens[tokens.index("LAYER") + 1:-1]:
                    design["tracks"][layer].update(start + index * step for index in range(count))
            elif key == "END" and tokens[1] == "DESIGN":
                design["ended"].add("DESIGN")
            continue
        if key == "END":
            if tokens[1] != section:
                raise ParseError(f"END {tokens[1]} inside {section}")
            design["ended"].add(section)
            section = None
            continue
        if key != "-":
            raise ParseError(f"{section}: cannot read '{' '.join(tokens[:6])}'")
        expected, found = design["counts"][section]
        design["counts"][section] = (expected, found + 1)
        if section == "VIAS":
            design["vias"][tokens[1]] = read_def_via(tokens, library)
            design["via_metals"][tokens[1]] = via_metals(design["vias"][tokens[1]], library)
        elif section == "COMPONENTS":
            design["components"][tokens[1]] = (tokens[2], placement(tokens))
        elif section == "PINS":
            direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
            design["pins"][tokens[1]] = (direction, placement(tokens))
        elif section == "SPECIALNETS":
            read_special_net(tokens, design)
        else:
            design["nets"].append(read_net(tokens, design))
    check_def(path, design)
    return design


def placement(tokens):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            return (float(tokens[index + 2]), float(tokens[index + 3])), tokens[index + 5]
    return None


def check_def(path, design):
    missing = [name for name in SECTIONS + ("DESIGN",) if name not in design["ended"]]
    if missing:
        raise ParseError(f"{path} has no complete {', '.join(missing)} section (truncated?)")
    for section, (expected, found) in design["counts"].items():
        if expected != found:
            raise ParseError(f"{path}: {section} declares {expected} entries and holds {found}")
    if design["scale"] is None or design["die"] is None:
        raise ParseError(f"{path} has no UNITS or DIEAREA")
    for layer in TRACK_LAYERS:
        if not design["tracks"][layer]:
            raise ParseError(f"{path} has no TRACKS Y on {layer}")


# measurements

def notch_x(die):
    xs = sorted({x for x, y in die})
    inner = xs[1:-1]
    if len(inner) != 1:
        raise ParseError("the die area is not an L, so give the cut with --x")
    return inner[0]


def strap_columns(design, cut):
    straps = {}
    for net, layer, rect in design["special"]:
        width, height = rect[2] - rect[0], rect[3] - rect[1]
        if layer == STRAP_LAYER and height > width:
            straps[(net, (rect[0] + rect[2]) / 2)] = width
    pitches = collections.Counter()
    for net in {net for net, x in straps}:
        xs = sorted(x for strap_net, x in straps if strap_net == net)
        pitches.update(round(b - a) for a, b in zip(xs, xs[1:]))
    if not pitches:
        raise ParseError(f"no {STRAP_LAYER} straps in SPECIALNETS")
    pitch = pitches.most_common(1)[0][0]
    columns = [(x, net, width) for (net, x), width in straps.items() if abs(x - cut) <= pitch]
    return pitch, sorted(columns)


def spacing(layer, width, length):
    if layer["table"] is None:
        return layer["spacing"]
    lengths, rows = layer["table"]
    row = [values for threshold, values in rows if threshold <= width][-1]
    column = max(index for index, threshold in enumerate(lengths) if threshold <= length)
    return row[column]


def blocking_shapes(design, library, layer, low, high):
    shapes = []
    for net, shape_layer, rect in design["special"]:
        if shape_layer == layer and rect[0] < high and rect[2] > low:
            shapes.append(("grid", rect))
    for obs_layer, rect in design["obstructions"]:
        if obs_layer == layer and rect[0] < high and rect[2] > low:
            shapes.append(("macro", rect))
    return shapes


def obstructions(design, library):
    shapes = []
    for master, place in design["components"].values():
        macro = library["macros"].get(master)
        if place is None or macro is None or macro["size"] is None:
            continue
        for layer, rect in macro["obs"]:
            if layer in TRACK_LAYERS:
                shapes.append((layer, orient_rect(rect, place[1], macro["size"], place[0])))
    return shapes


def track_count(design, library, layer, low, high):
    spans = cut_spans(design["die"], (low + high) / 2)
    tracks = sorted(y for y in design["tracks"][layer] if any(a <= y <= b for a, b in spans))
    rules = library["layers"][layer]
    half_wire = rules["width"] / 2
    covered = {"grid": set(), "macro": set()}
    near = set()
    for kind, rect in blocking_shapes(design, library, layer, low, high):
        first = bisect.bisect_left(tracks, rect[1])
        last = bisect.bisect_right(tracks, rect[3])
        covered[kind].update(range(first, last))
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        gap = spacing(rules, max(width, rules["width"]), rect[2] - rect[0])
        first = bisect.bisect_right(tracks, rect[1] - gap - half_wire)
        last = bisect.bisect_left(tracks, rect[3] + gap + half_wire)
        near.update(range(first, last))
    macro_only = covered["macro"] - covered["grid"]
    return {"spans": spans, "tracks": len(tracks), "grid": len(covered["grid"]), "macro": len(macro_only),
            "left": len(tracks) - len(covered["grid"] | covered["macro"]), "clear": len(tracks) - len(near)}


def crossing_segments(nets, layer, x):
    return sum(1 for net in nets for segment_layer, low, high in net["segments"]
               if segment_layer == layer and low <= x < high)


def pin_position(design, library, component, pin):
    if component == "PIN":
        direction, place = design["pins"][pin]
        if place is None:
            raise ParseError(f"block pin {pin} is not placed")
        return place[0][0], direction == "INPUT"
    master, place = design["components"][component]
    macro = library["macros"].get(master)
    if macro is None or pin not in macro["pins"]:
        raise ParseError(f"no LEF pin {master}/{pin}")
    if place is None:
        raise ParseError(f"component {component} is not placed")
    direction, centre = macro["pins"][pin]
    if centre is None:
        raise ParseError(f"LEF pin {master}/{pin} has no shape")
    x, y = orient_point(*centre, place[1], macro["size"])
    return place[0][0] + x, direction == "OUTPUT"


def crossing_nets(design, library, cut):
    counts = collections.Counter()
    row_reach = None
    for net in design["nets"]:
        if net["use"] in ("POWER", "GROUND"):
            continue
        row = any(component.startswith(ROW_REGISTER) for component, pin in net["connections"])
        net["row"] = row
        pins = [pin_position(design, library, component, pin) for component, pin in net["connections"]]
        if row and pins:
            west = min(x for x, driver in pins)
            row_reach = west if row_reach is None else min(row_reach, west)
        if not any(x < cut for x, driver in pins) or not any(x >= cut for x, driver in pins):
            continue
        drivers = [x for x, driver in pins if driver]
        if len(drivers) != 1:
            kind = "no single driver"
        elif drivers[0] < cut:
            kind = "eastward"
        else:
            kind = "westward"
        for group in ("all", "row") if row else ("all",):
            counts[(group, "crossing")] += 1
            counts[(group, kind)] += 1
    if row_reach is None:
        raise ParseError(f"no net connects to a component named {ROW_REGISTER}*")
    return counts, row_reach


# report

def report(path, design, library, cut_um):
    scale = design["scale"]
    cut = cut_um * scale
    pitch, columns = strap_columns(design, cut)
    design["obstructions"] = obstructions(design, library)
    lines = [("cut line", "", cut, cut, cut)]
    for x, net, width in columns:
        lines.append((f"{net} strap", net, x, x - width / 2, x + width / 2))

    print(f"{path}")
    print(f"cut at x = {cut_um:.3f} um, {STRAP_LAYER} strap pitch {pitch / scale:.3f} um, "
          f"{len(columns)} strap columns within one pitch")
    print()
    header = "layer  line        x um    span um          tracks  grid  macro  left  clear  segments  use"
    print(header)
    worst = {}
    for layer in TRACK_LAYERS:
        for name, net, x, low, high in lines:
            counts = track_count(design, library, layer, low, high)
            segments = crossing_segments(design["nets"], layer, x)
            span = " ".join(f"{a / scale:.3f}-{b / scale:.3f}" for a, b in counts["spans"])
            use = f"{100.0 * segments / counts['left']:.0f}%" if counts["left"] else "n/a"
            print(f"{layer:6s} {name:10s} {x / scale:8.3f}  {span:16s} {counts['tracks']:6d} {counts['grid']:5d} "
                  f"{counts['macro']:6d} {counts['left']:5d} {counts['clear']:6d} {segments:9d}  {use}")
            if net and (layer not in worst or counts["left"] < worst[layer][1]["left"]):
                worst[layer] = (x, counts)
    print()
    for layer in TRACK_LAYERS:
        if layer in worst:
            x, counts = worst[layer]
            print(f"worst {layer} column at x = {x / scale:.3f} um: {counts['left']} of {counts['tracks']} tracks "
                  f"left, {counts['clear']} clear of the grid's spacing")

    nets, row_reach = crossing_nets(design, library, cut)
    print()
    print("nets with pins on both sides   all   row register")
    for kind in ("crossing", "eastward", "westward", "no single driver"):
        print(f"  {kind:28s} {nets[('all', kind)]:5d}   {nets[('row', kind)]:5d}")
    print(f"the row register's nets reach west to x = {row_reach / scale:.3f} um")
    print()
    print("segments crossing the cut      all   row register   nets   row register nets")
    row_nets = [net for net in design["nets"] if net.get("row")]
    for layer in SEGMENT_LAYERS:
        crossing = [net for net in design["nets"] if any(
            segment_layer == layer and low <= cut < high for segment_layer, low, high in net["segments"])]
        print(f"  {layer:28s} {crossing_segments(design['nets'], layer, cut):5d}   "
              f"{crossing_segments(row_nets, layer, cut):5d}          {len(crossing):5d}   "
              f"{sum(1 for net in crossing if net.get('row')):5d}")


def main():
    parser = argparse.ArgumentParser(description="Tracks, grid blockage and routed use at a vertical cut of a routed DEF")
    parser.add_argument("def_file", help="routed DEF, such as 6_final.def")
    parser.add_argument("--x", type=float, help="cut in um (default: the notch's east edge from DIEAREA)")
    parser.add_argument("--lef-dir", default=os.path.join(platform_dir(), "lef"),
                        help="folder of the tech LEF and the cell and register file LEFs")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    tech = [path for path in lefs if "_tech_" in os.path.basename(path)]
    if len(tech) != 1:
        print(f"FAIL want one tech LEF in {args.lef_dir}, found {len(tech)}")
        return 1
    try:
        library = read_lef(tech + [path for path in lefs if path not in tech], 1000.0)
        design = read_def(args.def_file, library)
        if design["scale"] != 1000.0:
            raise ParseError(f"{args.def_file} has {design['scale']:g} units a micron, not 1000")
        cut_um = args.x if args.x is not None else notch_x(design["die"]) / design["scale"]
        report(args.def_file, design, library, cut_um)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {args.def_file}: {type(error).__name__} {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
