#!/usr/bin/env python3
import argparse
import functools
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# outline
ASPECT = 1.30
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.35
STRIP_HEIGHT = 0.10
UTILIZATION = 0.44

# Standard-cell area that sizes the outline, taps included, frozen at PARITY_STAGES=3. It was
# measured on 3_place.def of the placement on the plan's first outline (196.236 x 150.930 um).
CELL_AREA = 4381.9

# delay lines with their register file and macro count
LINES = {
    "0.1": ("fakeregfile_64x64", 1),
    "0.2": ("fakeregfile_128x64", 1),
    "0.3": ("fakeregfile_128x64", 2),
    "0.4": ("fakeregfile_128x64", 2),
    "0.5": ("fakeregfile_128x64", 2),
    "1.1": ("fakeregfile_64x64", 1),
    "1.2": ("fakeregfile_128x64", 1),
    "1.3": ("fakeregfile_128x64", 1),
    "1.4": ("fakeregfile_128x64", 2),
    "1.5": ("fakeregfile_128x64", 2),
}

# banks west to east; each entry is one channel and the lines whose macros face it
NORTH_BANK = [("0.1", "0.2"), ("0.3",), ("0.4",), ("0.5",)]
SOUTH_BANK = [("1.2", "1.3"), ("1.4",), ("1.5",), ("1.1",)]
MACRO_HALO = 1.5
# Pairs stand back to back but cannot abut with both pin edges beside their tracks, so they keep
# this much apart and their M1 to M3 obstructions keep the spacing rule.
BACK_GAP = 0.036
NORTH_PIN_ROOM = 40.0

# channel track budget
# Every channel is faced by two pin edges but the last one of the south bank, whose line has a
# single macro. The strip beside a pin edge carries the access vias and M4 stubs of its 210 pins
# and is not counted for nets that cross the mouth, which use M5 and M7 at most 0.7 of the tracks.
MOUTH_NETS = 146
TRACK_USE = 0.7
VERTICAL_PITCHES = (0.048, 0.064)
PIN_EDGE_STRIP = 1.5
PIN_EDGES = {"north": {}, "south": {("1.1",): 1}}

# read register and zeroing gates of one line, measured on the same placement
LINE_CELL_AREA = 29.7
CHANNEL_DENSITY = 0.6

# row register and port buffers, measured on the same placement
ROW_REGISTER_AREA = 315.0
ROW_BAND_DENSITY = 0.5
MOUTH_DEPTH = 10.0
CORNER_REACH = 15.0
# the pin and E1 payload registers, 1,412 flops of 0.365 um2, at the placement density of 0.5
# across the notch's width
PIN_BAND_DEPTH = 15.0
DENSITY_BIN = 20 * ROW_HEIGHT
# Highest placement density of a region, in percent. The global placement scales a bin's room by
# it, so at the placement density of 0.5 the pin band is held near 27%, 15 points under its
# density without the cap, and the logic behind the pin registers spreads up the arm.
PARTIAL_BLOCKAGES = {"pin_band": 60}

# supply straps
STRAP_WIDTH = 1.6
STRAP_PITCH = 10.8
STRAP_MARGIN = 0.1
# A 64x64 file has 18 supply stripes of each net, against 44 on a 128x64, so one stack a stripe
# leaves it over the drop limit. It gets one more strap of each net in the middle of a free gap
# over it, which keeps at least the 1.0 um that the M9 spacing table asks beside a 1.6 um strap.
# pdngen drops an added strap of 0.72 um, or one exactly 1.0 um from its neighbour, so the added
# ones stay under the table's 0.5 um step.
EXTRA_STRAP_MASTER = "fakeregfile_64x64"
EXTRA_STRAP_WIDTH = 0.48
STRAP_SPACING = 1.0

# pins, as routing tracks between neighbours
PIN_TRACKS = {"payload": 2, "rows": 2, "north": 8, "scan": 24}
PIN_COUNT = {"payload": 708, "rows": 770, "north": 90, "scan": 25}
STACK_CLEARANCE = 0.4
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
PIN_DEPTH = 0.192
EDGE_CLEARANCE = 0.2
PIN_WIDTH = 0.024
SCAN_FLOOR = 0.45
CORNER_KEEP = 1.0
# the payload row takes 67.97 um of the notch's 68.36, so it keeps clear of the corners by the
# notch blockage's clearance alone
PAYLOAD_KEEP = 0.2


def platform_dir():
    if "PLATFORM_DIR" in os.environ:
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


@functools.lru_cache(maxsize=None)
def macro_size(name):
    path = os.path.join(platform_dir(), "lef", name + ".lef")
    with open(path) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(match.group(1)), float(match.group(2))


def snap(value, step, mode=round):
    return round(mode(round(value / step, 6)) * step, 6)


def channel_width(lines, pin_edges=2, macro_height=33.6, widening=0.0):
    tracks_per_um = sum(1 / pitch for pitch in VERTICAL_PITCHES)
    routing = lines * MOUTH_NETS / (TRACK_USE * tracks_per_um) + pin_edges * PIN_EDGE_STRIP
    cells = 2 * MACRO_HALO + lines * LINE_CELL_AREA / (CHANNEL_DENSITY * macro_height)
    width = float(math.ceil(max(routing, cells)))
    if pin_edges == 1:
        width += widening
    return width


def pin_side_x(x, width, orient):
    """First x at or east of x that puts the nearest M5 track 12 nm outside the macro's pin edge.

    The pins end 24 nm short of the macro's M4 supply stripes, so an access via on a track over
    the pin itself needs an M4 patch that breaks the end-of-line rules against the stripes.
    A track just outside the edge takes the via off the macro and the patch away from the stripes.
    """
    if orient == "R0":
        phase = (x - 0.024) % M5_PITCH
    else:
        phase = (x + width) % M5_PITCH
    if phase > 1e-6 and M5_PITCH - phase > 1e-6:
        x += M5_PITCH - phase
    return round(x, 6)


def outline(cell_area):
    macro_area = 0.0
    for master, count in LINES.values():
        width, height = macro_size(master)
        macro_area += count * width * height
    l_area = (cell_area + macro_area) / UTILIZATION
    box_area = l_area / (1.0 - NOTCH_WIDTH * NOTCH_HEIGHT)
    height = snap(math.sqrt(box_area / ASPECT), ROW_HEIGHT)
    width = snap(height * ASPECT, SITE_WIDTH)
    return {
        "cell_area": cell_area,
        "macro_area": round(macro_area, 3),
        "width": width,
        "height": height,
        "notch_x": snap(NOTCH_WIDTH * width, SITE_WIDTH),
        "notch_y": snap(NOTCH_HEIGHT * height, ROW_HEIGHT),
        "strip_y": snap((NOTCH_HEIGHT + STRIP_HEIGHT) * height, ROW_HEIGHT),
    }


def l_polygon(width, height, notch_x, notch_y):
    return [0, notch_y, notch_x, notch_y, notch_x, 0, width, 0, width, height, 0, height]


def polygon_area(points):
    xs, ys = points[0::2], points[1::2]
    return abs(sum(xs[i] * ys[i - 1] - xs[i - 1] * ys[i] for i in range(len(xs)))) / 2


def bank_slots(bank, groups, x_start, y_of, widening=0.0):
    """Macro slots and channels west to east.

    Two macros face each other across their channel, the west one mirrored so that its pins are on
    its east side. A line with one macro of its own has its channel on its west side. A channel
    with one pin edge (PIN_EDGES) is widened by widening um. Neighbouring pairs stand back to back,
    BACK_GAP or a little more apart, and every pin edge sits beside an M5 track.
    """
    slots, channels = [], []
    x = x_start
    for group in groups:
        macros = [(line, index, LINES[line][0]) for line in group for index in range(LINES[line][1])]
        channel = channel_width(len(group), PIN_EDGES[bank].get(group, 2), widening=widening)
        if len(macros) == 2:
            (line, index, master) = macros[0]
            width, height = macro_size(master)
            x = pin_side_x(x + BACK_GAP if slots else x, width, "MY")
            slots.append(dict(bank=bank, line=line, index=index, master=master, x=x, y=y_of(height),
                              orient="MY"))
            x = round(x + width, 6)
            macros = macros[1:]
        channel_start = x
        (line, index, master), = macros
        width, height = macro_size(master)
        x = pin_side_x(x + channel, width, "R0")
        channels.append(dict(bank=bank, lines=group, x=(channel_start, x)))
        slots.append(dict(bank=bank, line=line, index=index, master=master, x=x, y=y_of(height),
                          orient="R0"))
        x = round(x + width, 6)
    low = min(slot["y"] for slot in slots)
    high = max(slot["y"] + macro_size(slot["master"])[1] for slot in slots)
    for channel in channels:
        channel["y"] = (low, high)
    return slots, channels, x


def strap_grid(banks):
    """Widest M9 pitch, on the M9 tracks, at which every macro lies under a strap of each net and
    no strap hangs over a macro's edge, since pdngen drops the stack of a strap that does.

    pdngen puts the centre of the first strap at the offset and alternates the nets at half the pitch.
    Where the banks in place allow no pitch, each bank may move east by whole M5 pitches, which keeps
    the macros' pins beside their tracks. Returns the pitch,
    the offset and each bank's shift.
    """
    for moves in (False, True):
        pitch = STRAP_PITCH
        while pitch > 4 * STRAP_WIDTH:
            offsets = [round(0.116 + 0.08 * step, 3) for step in range(int(pitch / 0.08))]
            shifts = {}
            for name, slots, room in banks:
                steps = int(min(room, pitch / 2) / M5_PITCH) + 1 if moves else 1
                shifts[name] = {}
                for step in range(steps):
                    moved = [dict(slot, x=round(slot["x"] + step * M5_PITCH, 6)) for slot in slots]
                    for offset in offsets:
                        if offset not in shifts[name] and all(macro_straps(slot, offset, pitch) for slot in moved):
                            shifts[name][offset] = round(step * M5_PITCH, 6)
            common = sorted(set.intersection(*(set(found) for found in shifts.values())))
            if common:
                return pitch, common[0], {name: shifts[name][common[0]] for name in shifts}
            pitch = round(pitch - 0.16, 3)
    raise AssertionError("no M9 strap pitch fits the macro banks")


def macro_straps(slot, offset, pitch):
    width, _ = macro_size(slot["master"])
    left, right = slot["x"], slot["x"] + width
    for net in range(2):
        centre = offset + net * pitch / 2
        inside = 0
        k = math.floor((left - centre) / pitch) - 1
        while centre + k * pitch - STRAP_WIDTH / 2 < right + STRAP_MARGIN:
            low = centre + k * pitch - STRAP_WIDTH / 2
            high = low + STRAP_WIDTH
            if low >= left + 2 * STRAP_MARGIN and high <= right - 2 * STRAP_MARGIN:
                inside += 1
            elif not (high <= left - STRAP_MARGIN or low >= right + STRAP_MARGIN):
                return False
            k += 1
        if inside == 0:
            return False
    return True


def extra_straps(slots, offset, pitch, spacing=STRAP_SPACING):
    """Net, centre and width of the added straps, as (net, x, width), with net 0 the ground net
    that pdngen puts at the offset.

    The free gaps over a file lie between its grid straps. The net whose grid strap stands
    further from the file's centre takes the gap nearest the centre, and the other net the
    next one. Every strap runs the height of the core, so none may cross another macro.
    """
    straps = []
    for slot in slots:
        if slot["master"] != EXTRA_STRAP_MASTER:
            continue
        width, _ = macro_size(slot["master"])
        left, right = slot["x"] + 2 * STRAP_MARGIN, slot["x"] + width - 2 * STRAP_MARGIN
        middle = slot["x"] + width / 2
        grid = [offset + net * pitch / 2 + k * pitch for net in range(2)
                for k in range(math.floor((left - offset) / pitch) - 1, math.ceil((right - offset) / pitch) + 1)]
        gaps = [(left, right)]
        for centre in grid:
            low, high = centre - STRAP_WIDTH / 2 - spacing, centre + STRAP_WIDTH / 2 + spacing
            gaps = [piece for start, end in gaps
                    for piece in ((start, min(end, low)), (max(start, high), end)) if piece[1] - piece[0] > 1e-6]
        gaps = [gap for gap in gaps if gap[1] - gap[0] >= EXTRA_STRAP_WIDTH]
        distance = {net: abs((middle - offset - net * pitch / 2 + pitch / 2) % pitch - pitch / 2) for net in range(2)}
        assert len(gaps) >= 2, f"no room for two added straps over {slot['line']}"
        for net in sorted(distance, key=distance.get, reverse=True):
            gap = min(gaps, key=lambda gap: abs(sum(gap) / 2 - middle))
            gaps.remove(gap)
            straps.append((net, snap(sum(gap) / 2, 0.004), EXTRA_STRAP_WIDTH))
    for net, centre, strap_width in straps:
        for slot in slots:
            low, high = slot["x"], slot["x"] + macro_size(slot["master"])[0]
            inside = low + 2 * STRAP_MARGIN <= centre - strap_width / 2 and centre + strap_width / 2 <= high - 2 * STRAP_MARGIN
            clear = centre + strap_width / 2 <= low - STRAP_MARGIN or centre - strap_width / 2 >= high + STRAP_MARGIN
            assert inside or clear, f"added strap at {centre:.3f} um hangs over {slot['line']}"
    return straps


def derive(cell_area=CELL_AREA):
    fp = outline(cell_area)
    width, height = fp["width"], fp["height"]
    notch_x, notch_y, strip_y = fp["notch_x"], fp["notch_y"], fp["strip_y"]
    fp["die"] = l_polygon(width, height, notch_x, notch_y)
    # Rows start a clearance east of the notch, whose corner the end of the rail on the notch's top
    # edge would otherwise touch, and one row above the strip, so that the strip's blockages cover it
    # whole and still keep clear of the first rail.
    core_x = snap(notch_x + EDGE_CLEARANCE, SITE_WIDTH, math.ceil)
    fp["core"] = l_polygon(width, height, core_x, strip_y + ROW_HEIGHT)
    fp["l_area"] = round(polygon_area(fp["die"]), 3)
    fp["core_area"] = round(polygon_area(fp["core"]), 3)
    fp["strip"] = [0.0, notch_y, notch_x, strip_y]
    fp["notch"] = [0.0, 0.0, notch_x, notch_y]

    # macro pins sit a whole number of M4 pitches above the macro's origin, so a bank's edge on
    # that pitch puts them on the M4 tracks
    north_y = lambda h: snap(height - h, M4_PITCH, math.floor)
    north, _, north_end = bank_slots("north", NORTH_BANK, 0.0, north_y)
    south, _, south_end = bank_slots("south", SOUTH_BANK, core_x, lambda h: 0.0)
    banks = [("north", north, width - NORTH_PIN_ROOM - north_end),
             ("south", south, width - MACRO_HALO - south_end)]
    fp["strap_pitch"], fp["strap_offset"], shift = strap_grid(banks)
    north, north_channels, north_end = bank_slots("north", NORTH_BANK, shift["north"], north_y)
    south, south_channels, south_end = bank_slots("south", SOUTH_BANK, core_x + shift["south"],
                                                  lambda h: 0.0)
    fp["north_bank"] = [shift["north"], north_end]
    fp["south_bank"] = [core_x + shift["south"], south_end]
    fp["slots"] = north + south
    fp["extra_straps"] = extra_straps(fp["slots"], fp["strap_offset"], fp["strap_pitch"])
    fp["channels"] = north_channels + south_channels

    # regions that the placement is measured in
    # The row register stands in a band along the east edge above the south bank, whose last macro
    # leaves no room for rows beside it. The band is as wide as its measured cells need.
    north_bottom = min(slot["y"] for slot in north)
    south_top = max(slot["y"] + macro_size(slot["master"])[1] for slot in south)
    row_floor = south_top + MACRO_HALO
    row_band = snap(ROW_REGISTER_AREA / (ROW_BAND_DENSITY * (height - row_floor)), SITE_WIDTH, math.ceil)
    fp["row_floor"] = row_floor
    fp["regions"] = {
        "west_arm": [0.0, strip_y, notch_x, north_bottom],
        "north_mouth": [0.0, north_bottom - MOUTH_DEPTH, north_end, north_bottom],
        "south_mouth": [notch_x, south_top, south_end, south_top + MOUTH_DEPTH],
        "pin_band": [0.0, strip_y, notch_x, snap(strip_y + PIN_BAND_DEPTH, ROW_HEIGHT)],
        "notch_corner": [notch_x - CORNER_REACH, notch_y, notch_x + CORNER_REACH, strip_y + CORNER_REACH],
        "east_edge": [snap(width - row_band, SITE_WIDTH), row_floor, width, height],
    }

    # the north edge east of the bank takes the AHB, clock and reset pins
    fp["north_pins"] = [snap(north_end + 2 * MACRO_HALO, M5_PITCH, math.ceil), width - CORNER_KEEP]
    assert north_end <= width - NORTH_PIN_ROOM, f"north bank ({north_end:.1f} um) leaves no room for the north pins"
    assert south_end <= width - MACRO_HALO, f"south bank ends at {south_end:.1f} um, past the east edge"
    assert north_bottom - MACRO_HALO > strip_y, "north bank reaches the strip"
    assert south_top + MOUTH_DEPTH < north_bottom - MOUTH_DEPTH, "the banks' mouths meet"
    assert width - row_band >= north_end + NORTH_PIN_ROOM / 2, "the row band reaches the north bank"
    return fp


def pin_positions(first, step, count, limit, avoid=()):
    """Pin centres along an edge from first, a step apart, passing over the places in avoid."""
    positions = []
    position = first
    while len(positions) < count:
        assert position <= limit, "pins overrun their edge"
        if all(abs(position - centre) > STACK_CLEARANCE for centre in avoid):
            positions.append(round(position, 4))
        position += step
    return positions


def pin_rows(fp):
    """Pin groups: layer, the axis along the edge, the centres along it, and the fixed coordinate."""
    width, height = fp["width"], fp["height"]
    rows = {}

    step = PIN_TRACKS["payload"] * M5_PITCH
    span = (PIN_COUNT["payload"] - 1) * step
    first = snap((fp["notch_x"] - span) / 2, M5_PITCH, math.floor) + M5_OFFSET
    assert first > PAYLOAD_KEEP, "payload pins overrun the notch edge"
    rows["payload"] = dict(layer="M5", axis="x", fixed=fp["notch_y"] + EDGE_CLEARANCE + PIN_DEPTH / 2,
                           positions=pin_positions(first, step, PIN_COUNT["payload"], fp["notch_x"] - PAYLOAD_KEEP),
                           size=[PIN_WIDTH, PIN_DEPTH])

    # row pins stand above the south bank, whose macros close M4 behind them
    step = PIN_TRACKS["rows"] * M4_PITCH
    low = fp["row_floor"] + CORNER_KEEP
    first = snap(low + (height - CORNER_KEEP - low - (PIN_COUNT["rows"] - 1) * step) / 2, M4_PITCH) + M4_OFFSET
    assert first > low, "row pins overrun the east edge"
    rows["rows"] = dict(layer="M4", axis="y", fixed=width - PIN_DEPTH / 2,
                        positions=pin_positions(first, step, PIN_COUNT["rows"], height - CORNER_KEEP),
                        size=[PIN_DEPTH, PIN_WIDTH])

    # the rails' stacks under the M9 straps reach the north edge, so the pins there pass them by
    straps = [fp["strap_offset"] + k * fp["strap_pitch"] / 2
              for k in range(int(2 * width / fp["strap_pitch"]) + 2)]
    straps += [centre for _, centre, _ in fp["extra_straps"]]
    low, high = fp["north_pins"]
    rows["north"] = dict(layer="M5", axis="x", fixed=height - PIN_DEPTH / 2,
                         positions=pin_positions(low + M5_OFFSET, PIN_TRACKS["north"] * M5_PITCH,
                                                 PIN_COUNT["north"], high, straps),
                         size=[PIN_WIDTH, PIN_DEPTH])

    first = snap(SCAN_FLOOR * height + CORNER_KEEP, M4_PITCH, math.ceil) + M4_OFFSET
    north_bank_bottom = min(s["y"] for s in fp["slots"] if s["bank"] == "north")
    rows["scan"] = dict(layer="M4", axis="y", fixed=PIN_DEPTH / 2,
                        positions=pin_positions(first, PIN_TRACKS["scan"] * M4_PITCH, PIN_COUNT["scan"],
                                                north_bank_bottom - CORNER_KEEP),
                        size=[PIN_DEPTH, PIN_WIDTH])
    return rows


def tcl_list(values):
    return "{" + " ".join(f"{v:g}" if isinstance(v, float) else str(v) for v in values) + "}"


def write_tcl(fp, path):
    lines = []
    for key in ("width", "height", "notch_x", "notch_y", "strip_y", "strap_pitch", "strap_offset"):
        lines.append(f"set floorplan({key}) {fp[key]:g}")
    for key in ("die", "core", "strip", "notch"):
        lines.append(f"set floorplan({key}) {tcl_list(fp[key])}")
    lines.append(f"set floorplan(halo) {MACRO_HALO:g}")
    lines.append(f"set floorplan(clearance) {EDGE_CLEARANCE:g}")
    lines.append(f"set floorplan(strap_width) {STRAP_WIDTH:g}")
    lines.append(f"set floorplan(bin) {DENSITY_BIN:g}")
    lines.append("set floorplan(slots) {")
    for slot in fp["slots"]:
        lines.append(f"  {{{slot['bank']} {slot['line']} {slot['index']} {slot['master']} "
                     f"{slot['x']:g} {slot['y']:g} {slot['orient']}}}")
    lines.append("}")
    lines.append("set floorplan(extra_straps) {")
    for net, centre, strap_width in fp["extra_straps"]:
        lines.append(f"  {{{('VSS', 'VDD')[net]} {centre:g} {strap_width:g}}}")
    lines.append("}")
    lines.append("set floorplan(channels) {")
    for channel in fp["channels"]:
        lines.append(f"  {channel['bank']}:{'+'.join(channel['lines'])} "
                     f"{tcl_list([channel['x'][0], channel['y'][0], channel['x'][1], channel['y'][1]])}")
    lines.append("}")
    lines.append("set floorplan(regions) {")
    for name, box in fp["regions"].items():
        lines.append(f"  {name} {tcl_list(box)}")
    lines.append("}")
    lines.append("set floorplan(partial_blockages) {")
    for name, density in PARTIAL_BLOCKAGES.items():
        lines.append(f"  {name} {density:g}")
    lines.append("}")
    for name, row in pin_rows(fp).items():
        lines.append(f"set pins({name}) {{{row['layer']} {row['axis']} {round(row['fixed'], 4):g} "
                     f"{tcl_list(row['size'])} {tcl_list(row['positions'])}}}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def report(fp):
    print(f"die {fp['width']:.3f} x {fp['height']:.3f} um (W/H {fp['width'] / fp['height']:.3f}), "
          f"notch {fp['notch_x']:.3f} x {fp['notch_y']:.3f} um, strip top {fp['strip_y']:.3f} um")
    print(f"L area {fp['l_area']:.0f} um2, rows area {fp['core_area']:.0f} um2, "
          f"cells {fp['cell_area']:.0f} + macros {fp['macro_area']:.0f} um2 "
          f"= {100 * (fp['cell_area'] + fp['macro_area']) / fp['l_area']:.1f}% of the L")
    print(f"north bank {fp['north_bank'][0]:.2f} to {fp['north_bank'][1]:.2f} um, "
          f"south bank {fp['south_bank'][0]:.2f} "
          f"to {fp['south_bank'][1]:.2f} um of {fp['width']:.2f}")
    print(f"M9 straps of each net every {fp['strap_pitch']:.2f} um from x = {fp['strap_offset']:.3f} um")
    for net, centre, strap_width in fp["extra_straps"]:
        print(f"added {('VSS', 'VDD')[net]} strap {strap_width:.2f} um wide at x = {centre:.3f} um")


def main():
    # the flow's hooks call this script; the rectangular derivative's configuration names its own outline
    if os.environ.get("FLOORPLAN_OUTLINE", "l") == "rect":
        import floorplan_rect
        return floorplan_rect.main()
    parser = argparse.ArgumentParser(description="Outline, banks, pins and straps of cibch_tx")
    parser.add_argument("--cell-area", type=float, default=CELL_AREA, help="standard-cell area in um2")
    parser.add_argument("--tcl", help="write the figures for the flow's hooks to this file")
    parser.add_argument("--die", action="store_true", help="print the die polygon")
    parser.add_argument("--core", action="store_true", help="print the core polygon")
    args = parser.parse_args()
    fp = derive(args.cell_area)
    if args.die:
        print(" ".join(f"{v:g}" for v in fp["die"]))
    elif args.core:
        print(" ".join(f"{v:g}" for v in fp["core"]))
    elif args.tcl:
        write_tcl(fp, args.tcl)
    else:
        report(fp)


if __name__ == "__main__":
    sys.exit(main())
