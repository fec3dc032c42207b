#!/usr/bin/env python3
import argparse
import functools
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan as shared  # noqa: E402
from floorplan import (LINES, MACRO_HALO, M4_PITCH, M4_OFFSET, M5_PITCH, M5_OFFSET, PIN_DEPTH, PIN_WIDTH,  # noqa: E402
                       CORNER_KEEP, ROW_HEIGHT, SITE_WIDTH, STRAP_WIDTH, DENSITY_BIN, EDGE_CLEARANCE,
                       macro_size, snap)

# Cells that size the outline, spares and taps included and fill left out, and the part of them in
# the channels, measured on the routed layout of the derivative's trial (run P9)
CELL_AREA = 4736.3
CHANNEL_CELL_AREA = 458.0
# the die may never grow past the locked limit
DIE_AREA_LIMIT = 17800.0
ASPECT = 1.1
# Placed density of the floor outside the channels: the release 1.0 payload pin band routed at
# 41.6% placed (8.6 pins/um2) and overflowed two gcells at 51.8% after the repairs.
FLOOR_DENSITY = 0.416

# west column: the payload pins' registers over its whole height
WEST_COLUMN = 15.0

# banks west to east, as in the L
NORTH_BANK = shared.NORTH_BANK
SOUTH_BANK = shared.SOUTH_BANK

# Supply straps. The drop scales with the current density under the straps and with the square
# of their pitch. The L's drop (2.21% on the release 1.4 spare-cell base, run V7, with the pitch of
# its own derivation) was read at its logic's average placed density; the band between the banks
# places denser, so the pitch is cut until the band's estimate comes under the target. The target
# keeps 0.4 points of the 3% limit for the estimate, which scales by cell area and not by current.
L_DROP = 2.21
L_CELL_AREA = 4565.1
DROP_TARGET = 2.6
# cells in the band between the banks on the same layout
BAND_CELL_AREA = 2844.5

# pins: routing tracks between neighbours, and the edge of each group
PIN_TRACKS = {"payload": 2, "rows": 2, "north": 2, "scan": 8}
PIN_COUNT = shared.PIN_COUNT

# row register band along the east edge, from the cells of its region in the derivative's first
# layouts (the registers and their port buffers, 335.0 um2 after global route in runs P3 and P4)
ROW_REGISTER_AREA = 335.0

# The global placement scales a bin's room by a partial blockage's density, so a region capped at
# its target over PLACE_DENSITY places near its target. The band places at the block's planned
# density, since it gains 0.5 to 0.9 points by global route against the block's 1.2 to 1.6 (runs P3
# and P4). A cap on the channels moved nothing (run P5). The west column holds only the pin
# registers and stays uncapped, and so do the ends of the banks, which take what the others leave.
PLACE_DENSITY = float(os.environ.get("PLACE_DENSITY", 0.50))


def bank_floor(groups):
    """Floor of a bank's register files with their halos, and the open floor of its channels."""
    bank = "north" if groups is NORTH_BANK else "south"
    slots, channels, _ = shared.bank_slots(bank, groups, 0.0, lambda h: 0.0)
    macros = sum((macro_size(slot["master"])[0]) * (macro_size(slot["master"])[1] + MACRO_HALO) for slot in slots)
    open_floor = 0.0
    halos = 2 * MACRO_HALO * (macro_size(slots[0]["master"])[1] + MACRO_HALO)
    for channel in channels:
        width = channel["x"][1] - channel["x"][0]
        depth = channel["y"][1] - channel["y"][0]
        open_floor += (width - 2 * MACRO_HALO) * depth
        halos += 2 * MACRO_HALO * depth
    # back-to-back pairs keep only the small gap between them
    gaps = 0.0
    x_sorted = sorted(slots, key=lambda slot: slot["x"])
    for west, east in zip(x_sorted, x_sorted[1:]):
        gap = east["x"] - (west["x"] + macro_size(west["master"])[0])
        if gap < 2 * MACRO_HALO:
            gaps += gap * macro_size(east["master"])[1]
    return macros + halos + gaps, open_floor


def die_area(cell_area):
    """Die area that puts the cells outside the channels at the floor density."""
    macro_floor = sum(bank_floor(bank)[0] for bank in (NORTH_BANK, SOUTH_BANK))
    channel_floor = sum(bank_floor(bank)[1] for bank in (NORTH_BANK, SOUTH_BANK))
    area = (cell_area - CHANNEL_CELL_AREA) / FLOOR_DENSITY + channel_floor + macro_floor
    return area, macro_floor, channel_floor


@functools.lru_cache(maxsize=None)
def l_outline():
    return shared.derive()


def l_logic_density():
    """Placed density of the L's logic outside the macros, their halos, the channels and the
    strip, from its own derivation, with the cell area at which its drop was read."""
    fp = l_outline()
    macro_floor = sum(bank_floor(bank)[0] for bank in (NORTH_BANK, SOUTH_BANK))
    channel_floor = sum(bank_floor(bank)[1] for bank in (NORTH_BANK, SOUTH_BANK))
    strip = (fp["strip"][2] - fp["strip"][0]) * (fp["strip"][3] - fp["strip"][1])
    l_channel_cells = len(LINES) * shared.LINE_CELL_AREA
    return (L_CELL_AREA - l_channel_cells) / (fp["l_area"] - macro_floor - channel_floor - strip)


def start_pitch(band_area):
    """Widest strap pitch whose drop estimate in the band stays at the target."""
    band_density = BAND_CELL_AREA / band_area
    l_pitch = l_outline()["strap_pitch"]
    estimate = L_DROP * band_density / l_logic_density()
    pitch = min(shared.STRAP_PITCH, l_pitch * math.sqrt(DROP_TARGET / estimate))
    # the search steps down from a multiple of its 0.16 um step
    return snap(pitch, 0.16, math.floor), band_density, estimate


# pdngen dropped an added strap that stood 1.012 um from its neighbour (run P7), so the added
# straps keep 1.1 um, the L's are 1.14 um from theirs
EXTRA_STRAP_SPACING = 1.1


def strap_grid(bank_sets, start):
    """The L's strap search (floorplan.strap_grid) from the given pitch down, which also takes
    only a grid under which every 64x64 file has room for its two added straps. bank_sets gives
    the banks for each width that the one-pin-edge channel may be widened by, narrowest first;
    each pitch takes the narrowest that fits. Returns pitch, offset, each bank's shift and the
    widening."""
    for moves in (False, True):
        pitch = start
        while pitch > 4 * STRAP_WIDTH:
            offsets = [round(0.116 + 0.08 * step, 3) for step in range(int(pitch / 0.08))]
            for widening, banks in bank_sets:
                shifts = {}
                for name, slots, room in banks:
                    steps = int(min(room, pitch / 2) / M5_PITCH) + 1 if moves else 1
                    shifts[name] = {}
                    for step in range(steps):
                        moved = [dict(slot, x=round(slot["x"] + step * M5_PITCH, 6)) for slot in slots]
                        for offset in offsets:
                            if offset in shifts[name]:
                                continue
                            if not all(shared.macro_straps(slot, offset, pitch) for slot in moved):
                                continue
                            try:
                                shared.extra_straps(moved, offset, pitch, EXTRA_STRAP_SPACING)
                            except AssertionError:
                                continue
                            shifts[name][offset] = round(step * M5_PITCH, 6)
                common = sorted(set.intersection(*(set(found) for found in shifts.values())))
                if common:
                    return pitch, common[0], {name: shifts[name][common[0]] for name in shifts}, widening
            pitch = round(pitch - 0.16, 3)
    raise AssertionError("no M9 strap pitch fits the macro banks")


def derive(cell_area=CELL_AREA):
    area, macro_floor, channel_floor = die_area(cell_area)
    assert area <= DIE_AREA_LIMIT, f"the cells need a die of {area:.0f} um2, over the limit of {DIE_AREA_LIMIT:.0f}"
    height = snap(math.sqrt(area / ASPECT), ROW_HEIGHT)
    width = snap(area / height, SITE_WIDTH)
    # snapping may not carry the die past the limit
    while width * height > DIE_AREA_LIMIT:
        width = round(width - SITE_WIDTH, 6)
    fp = {"cell_area": cell_area, "sized_area": round(area, 1), "macro_floor": round(macro_floor, 1),
          "channel_floor": round(channel_floor, 1), "width": width, "height": height}
    fp["die"] = [0.0, 0.0, width, height]
    fp["core"] = [0.0, 0.0, width, height]
    fp["die_area"] = round(width * height, 3)
    fp["core_area"] = fp["die_area"]
    macro_area = sum(count * macro_size(master)[0] * macro_size(master)[1] for master, count in LINES.values())
    fp["macro_area"] = round(macro_area, 3)
    # no notch and no strip
    fp["notch"] = [0.0, 0.0, 0.0, 0.0]
    fp["strip"] = [0.0, 0.0, 0.0, 0.0]

    # the rows' area is the die's less the register files with their halos
    fp["planned_density"] = round(cell_area / (width * height - macro_floor), 4)
    row_band = snap(ROW_REGISTER_AREA / (fp["planned_density"] * height), SITE_WIDTH, math.ceil)
    row_band_x = snap(width - row_band, SITE_WIDTH)
    bank_x = WEST_COLUMN + MACRO_HALO
    north_y = lambda h: snap(height - h, M4_PITCH, math.floor)  # noqa: E731
    south_y = lambda h: 0.0  # noqa: E731

    # first pass for the room that each bank has to move east, then the strap search
    north, _, north_end = shared.bank_slots("north", NORTH_BANK, bank_x, north_y)
    south, _, south_end = shared.bank_slots("south", SOUTH_BANK, bank_x, south_y)
    east_limit = row_band_x - MACRO_HALO
    assert north_end <= east_limit, f"north bank ends at {north_end:.2f} um, in the row band ({row_band_x:.2f})"
    assert south_end <= east_limit, f"south bank ends at {south_end:.2f} um, in the row band ({row_band_x:.2f})"
    north_bottom = min(slot["y"] for slot in north) - MACRO_HALO
    south_top = max(slot["y"] + macro_size(slot["master"])[1] for slot in south) + MACRO_HALO
    band_area = (row_band_x - WEST_COLUMN) * (north_bottom - south_top)
    pitch, band_density, estimate = start_pitch(band_area)
    fp["band_density_estimate"] = round(band_density, 3)
    fp["band_drop_estimate"] = round(estimate, 2)
    fp["l_logic_density"] = round(l_logic_density(), 3)
    fp["start_pitch"] = pitch
    # The south bank's last line has a single 64x64 file beside a channel with one pin edge; that
    # channel may widen by whole M5 pitches, up to half a strap pitch, to bring the file under a
    # strap phase that leaves room for its added straps.
    bank_sets = []
    for steps in range(int(pitch / 2 / M5_PITCH) + 1):
        widening = round(steps * M5_PITCH, 6)
        wide_south, _, wide_end = shared.bank_slots("south", SOUTH_BANK, bank_x, south_y, widening)
        if wide_end <= east_limit:
            bank_sets.append((widening, [("north", north, east_limit - north_end),
                                         ("south", wide_south, east_limit - wide_end)]))
    fp["strap_pitch"], fp["strap_offset"], shift, widening = strap_grid(bank_sets, pitch)
    fp["channel_widening"] = widening
    north, north_channels, north_end = shared.bank_slots("north", NORTH_BANK, bank_x + shift["north"], north_y)
    south, south_channels, south_end = shared.bank_slots("south", SOUTH_BANK, bank_x + shift["south"], south_y, widening)
    fp["north_bank"] = [bank_x + shift["north"], north_end]
    fp["south_bank"] = [bank_x + shift["south"], south_end]
    fp["slots"] = north + south
    fp["extra_straps"] = shared.extra_straps(fp["slots"], fp["strap_offset"], fp["strap_pitch"], EXTRA_STRAP_SPACING)
    fp["channels"] = north_channels + south_channels
    # no strap over the west or east edge's pins
    straps = strap_centres(fp)
    assert min(straps) - STRAP_WIDTH / 2 > PIN_DEPTH + EDGE_CLEARANCE, "a strap stands over the west edge's pins"
    assert max(straps) + STRAP_WIDTH / 2 < width - PIN_DEPTH - EDGE_CLEARANCE, "a strap stands over the east edge's pins"

    north_bottom = min(slot["y"] for slot in north)
    south_top = max(slot["y"] + macro_size(slot["master"])[1] for slot in south)
    fp["row_floor"] = 0.0
    fp["row_band"] = row_band
    # regions that the placement is measured in; each channel's open floor between its halos
    fp["regions"] = {
        "west_column": [0.0, 0.0, WEST_COLUMN, height],
        "band": [WEST_COLUMN, south_top + MACRO_HALO, row_band_x, north_bottom - MACRO_HALO],
        "row_band": [row_band_x, 0.0, width, height],
        "north_end": [north_end + MACRO_HALO, north_bottom - MACRO_HALO, row_band_x, height],
        "south_end": [south_end + MACRO_HALO, 0.0, row_band_x, south_top + MACRO_HALO],
    }
    for channel in fp["channels"]:
        x1, x2 = channel["x"]
        y1, y2 = channel["y"]
        fp["regions"][f"channel_{channel['bank']}_{'_'.join(line.replace('.', '') for line in channel['lines'])}"] = \
            [x1 + MACRO_HALO, y1, x2 - MACRO_HALO, y2]
    fp["partial_blockages"] = {}
    cap = math.floor(100 * fp["planned_density"] / PLACE_DENSITY)
    if cap < 100:
        fp["partial_blockages"]["band"] = cap
    fp["band_area"] = round((row_band_x - WEST_COLUMN) * (north_bottom - south_top - 2 * MACRO_HALO), 1)

    # The AHB-Lite, clock and reset pins stand on the north edge west of the bank, above the west
    # column, since the row band leaves too little of the edge east of the bank. The scan pins stand
    # on the south edge west of the bank, at the chains' ends, and as near the slave's flops as
    # that edge allows, because scan_en reaches them against the short hclk tree.
    corner = snap(CORNER_KEEP, M5_PITCH, math.ceil)
    fp["north_pins"] = [corner, snap(fp["north_bank"][0] - 2 * MACRO_HALO, M5_PITCH, math.floor)]
    fp["south_pins"] = [corner, snap(fp["south_bank"][0] - 2 * MACRO_HALO, M5_PITCH, math.floor)]
    return fp


def strap_centres(fp):
    centres = [fp["strap_offset"] + k * fp["strap_pitch"] / 2
               for k in range(int(2 * fp["width"] / fp["strap_pitch"]) + 2)
               if fp["strap_offset"] + k * fp["strap_pitch"] / 2 + STRAP_WIDTH / 2 <= fp["width"]]
    return centres + [centre for _, centre, _ in fp["extra_straps"]]


def pin_rows(fp):
    """Pin groups: layer, the axis along the edge, the centres along it, and the fixed coordinate."""
    width, height = fp["width"], fp["height"]
    rows = {}
    band = fp["regions"]["band"]
    centre = (band[1] + band[3]) / 2

    # payload on the west edge, centred on the band between the banks that holds the lanes
    step = PIN_TRACKS["payload"] * M4_PITCH
    span = (PIN_COUNT["payload"] - 1) * step
    first = snap(centre - span / 2, M4_PITCH) + M4_OFFSET
    assert first > CORNER_KEEP and first + span < height - CORNER_KEEP, "payload pins overrun the west edge"
    rows["payload"] = dict(layer="M4", axis="y", fixed=PIN_DEPTH / 2,
                           positions=shared.pin_positions(first, step, PIN_COUNT["payload"], height - CORNER_KEEP),
                           size=[PIN_DEPTH, PIN_WIDTH])

    # rows on the east edge, centred on the band
    step = PIN_TRACKS["rows"] * M4_PITCH
    span = (PIN_COUNT["rows"] - 1) * step
    first = snap(centre - span / 2, M4_PITCH) + M4_OFFSET
    assert first > CORNER_KEEP and first + span < height - CORNER_KEEP, "row pins overrun the east edge"
    rows["rows"] = dict(layer="M4", axis="y", fixed=width - PIN_DEPTH / 2,
                        positions=shared.pin_positions(first, step, PIN_COUNT["rows"], height - CORNER_KEEP),
                        size=[PIN_DEPTH, PIN_WIDTH])

    # the rails' stacks under the M9 straps reach the north and south edges, so the pins pass them by
    straps = strap_centres(fp)
    low, high = fp["north_pins"]
    rows["north"] = dict(layer="M5", axis="x", fixed=height - PIN_DEPTH / 2,
                         positions=shared.pin_positions(low + M5_OFFSET, PIN_TRACKS["north"] * M5_PITCH,
                                                        PIN_COUNT["north"], high, straps),
                         size=[PIN_WIDTH, PIN_DEPTH])
    low, high = fp["south_pins"]
    rows["scan"] = dict(layer="M5", axis="x", fixed=PIN_DEPTH / 2,
                        positions=shared.pin_positions(low + M5_OFFSET, PIN_TRACKS["scan"] * M5_PITCH,
                                                       PIN_COUNT["scan"], high, straps),
                        size=[PIN_WIDTH, PIN_DEPTH])
    return rows


def write_tcl(fp, path):
    tcl_list = shared.tcl_list
    lines = []
    for key in ("width", "height", "strap_pitch", "strap_offset", "row_band"):
        lines.append(f"set floorplan({key}) {fp[key]:g}")
    for key in ("die", "core", "strip", "notch"):
        lines.append(f"set floorplan({key}) {tcl_list(fp[key])}")
    lines.append("set floorplan(outline) rect")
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
    for name, density in fp["partial_blockages"].items():
        lines.append(f"  {name} {density:g}")
    lines.append("}")
    for name, row in pin_rows(fp).items():
        lines.append(f"set pins({name}) {{{row['layer']} {row['axis']} {round(row['fixed'], 4):g} "
                     f"{tcl_list(row['size'])} {tcl_list(row['positions'])}}}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def report(fp):
    width, height = fp["width"], fp["height"]
    print(f"die {width:.3f} x {height:.3f} um = {fp['die_area']:.0f} um2 (W/H {width / height:.3f}), "
          f"sized for {fp['sized_area']:.0f} um2, limit {DIE_AREA_LIMIT:.0f}")
    print(f"cells {fp['cell_area']:.1f} um2 ({CHANNEL_CELL_AREA:.0f} in the channels) at {100 * FLOOR_DENSITY:.1f}% "
          f"outside the channels, channels' open floor {fp['channel_floor']:.0f} um2, register files with halos "
          f"{fp['macro_floor']:.0f} um2")
    print(f"utilization {100 * (fp['cell_area'] + fp['macro_area']) / fp['die_area']:.1f}% "
          f"(cells {fp['cell_area']:.1f} + macros {fp['macro_area']:.1f} um2), "
          f"planned density of the rows {100 * fp['planned_density']:.1f}%")
    for name, density in fp["partial_blockages"].items():
        print(f"partial blockage {name} at {density}%")
    print(f"west column 0 to {WEST_COLUMN:.1f} um, north bank {fp['north_bank'][0]:.3f} to {fp['north_bank'][1]:.3f} um, "
          f"south bank {fp['south_bank'][0]:.3f} to {fp['south_bank'][1]:.3f} um, row band from "
          f"{fp['regions']['row_band'][0]:.3f} um ({fp['row_band']:.3f} um)")
    band = fp["regions"]["band"]
    print(f"band between the banks {band[2] - band[0]:.1f} x {band[3] - band[1]:.1f} um, {BAND_CELL_AREA:.0f} um2 "
          f"of cells there is {100 * fp['band_density_estimate']:.1f}% against the L's {100 * fp['l_logic_density']:.1f}%")
    print(f"drop estimate in the band at the L's pitch {fp['band_drop_estimate']:.2f}%, search from {fp['start_pitch']:.2f} um; "
          f"M9 straps of each net every {fp['strap_pitch']:.2f} um from x = {fp['strap_offset']:.3f} um, "
          f"one-pin-edge channel widened by {fp['channel_widening']:.3f} um")
    for net, centre, strap_width in fp["extra_straps"]:
        print(f"added {('VSS', 'VDD')[net]} strap {strap_width:.2f} um wide at x = {centre:.3f} um")
    for name, row in pin_rows(fp).items():
        positions = row["positions"]
        print(f"{name}: {len(positions)} pins on {row['layer']} from {positions[0]:.3f} to {positions[-1]:.3f} um")
    for name, box in fp["regions"].items():
        print(f"region {name}: {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Outline, banks, pins and straps of cibch_tx_rect")
    parser.add_argument("--cell-area", type=float, default=CELL_AREA, help="standard-cell area in um2")
    parser.add_argument("--tcl", help="write the figures for the flow's hooks to this file")
    parser.add_argument("--die", action="store_true", help="print the die rectangle")
    parser.add_argument("--core", action="store_true", help="print the core rectangle")
    args = parser.parse_args(argv)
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
