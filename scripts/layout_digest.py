#!/usr/bin/env python3
import argparse
import hashlib
import lzma
import os
import re
import sys
from collections import Counter, defaultdict

from def_wiring_diff import def_vias, lef_vias, shapes
from splice_def import TOKEN, DefError, entries, parse_entry, plain, read

PLACEMENT = {"PLACED", "FIXED", "COVER"}
SHOWN = 8


def sha256(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode("latin-1"))
        digest.update(b"\n")
    return digest.hexdigest()


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def statements(text, keyword):
    """Whitespace-normalized statements that start a line with keyword, such as ROW or TRACKS."""
    return [" ".join(TOKEN.findall(match.group(1)))
            for match in re.finditer(rf"^[ \t]*({keyword} [^;]*;)", text, re.M)]


def optional_entries(text, name):
    if not re.search(rf"^{name} \d+ ;", text, re.M):
        return []
    return [(plain(entry), " ".join(TOKEN.findall(text[first:last]))) for entry, first, last in entries(text, name)]


def component(body):
    """Master, placement status, location and orientation of one component entry."""
    tokens = TOKEN.findall(body)
    name, master = plain(tokens[1]), tokens[2]
    for position, token in enumerate(tokens):
        if token in PLACEMENT and tokens[position - 1] == "+":
            x, y = int(tokens[position + 2]), int(tokens[position + 3])
            return name, (master, token, x, y, tokens[position + 5])
        if token == "UNPLACED" and tokens[position - 1] == "+":
            return name, (master, token, 0, 0, "-")
    return name, (master, "UNPLACED", 0, 0, "-")


def item_text(item):
    words = []
    for value in item:
        if isinstance(value, tuple):
            words += ["-" if part is None else str(part) for part in value]
        else:
            words.append("-" if value is None else str(value))
    return " ".join(words)


def wiring(text, section, vias, layers, nets):
    """Adds every shape of a net section to its layer's list, and one line per net to nets."""
    special = section == "SPECIALNETS"
    prefix = "S " if special else ""
    for entry, first, last in entries(text, section):
        name = plain(entry)
        connections, properties, found = parse_entry(text[first:last])
        joined = sorted(" ".join(connection) for connection in connections.elements())
        lines = [prefix + name + " pins " + " | ".join(joined) + " properties " + " ".join(properties)]
        for statement in found:
            for owner, item in shapes(statement, special, vias):
                if owner is None:
                    layer = "virtual"
                elif isinstance(owner, str):
                    layer = owner
                else:
                    layer = owner[0]
                line = prefix + name + " " + item_text(item)
                layers[layer][item[0]] += 1
                layers[layer]["lines"].append(line)
                lines.append(line)
        nets.append((prefix + name, sha256(sorted(lines))))


def digest(path, tech_lef):
    text = read(path)
    vias, types = lef_vias(tech_lef)
    vias.update(def_vias(text, types))
    summary = []
    listing = []

    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ([^;]*);", text, re.M)
    if not (design and units and die):
        raise DefError("DEF has no DESIGN, UNITS or DIEAREA line")
    summary.append(f"design {design.group(1)}")
    summary.append(f"units {units.group(1)}")
    summary.append("die " + " ".join(TOKEN.findall(die.group(1))))

    rows = sorted(statements(text, "ROW"))
    sites = sorted({f"{row.split()[2]}:{row.split()[-3]}" for row in rows if " STEP " in row})
    summary.append(f"rows {len(rows)} sites {' '.join(sites) or '-'} sha256 {sha256(rows)}")
    for keyword in ("TRACKS", "GCELLGRID"):
        found = sorted(statements(text, keyword))
        summary.append(f"{keyword.lower()} {len(found)} sha256 {sha256(found)}")
    for section in ("VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES"):
        found = sorted(optional_entries(text, section))
        summary.append(f"{section.lower()} {len(found)} sha256 {sha256(body for _, body in found)}")

    pins = sorted(optional_entries(text, "PINS"))
    summary.append(f"pins {len(pins)} sha256 {sha256(body for _, body in pins)}")
    listing += [f"pin {body}" for _, body in pins]

    cells = {}
    for _, first, last in entries(text, "COMPONENTS"):
        name, place = component(text[first:last])
        if name in cells:
            raise DefError(f"component {name} is listed twice")
        cells[name] = place
    cell_lines = [f"{name} {master} {status} {x} {y} {orientation}"
                  for name, (master, status, x, y, orientation) in sorted(cells.items())]
    summary.append(f"cells {len(cells)} sha256 {sha256(cell_lines)}")
    masters = Counter(place[0] for place in cells.values())
    summary += [f"master {master} {count}" for master, count in sorted(masters.items())]
    listing += [f"cell {line}" for line in cell_lines]

    layers = defaultdict(lambda: {"wire": 0, "rect": 0, "via": 0, "virtual": 0, "lines": []})
    nets = []
    wiring(text, "SPECIALNETS", vias, layers, nets)
    wiring(text, "NETS", vias, layers, nets)
    special = sum(1 for name, _ in nets if name.startswith("S "))
    summary.append(f"nets {len(nets) - special} specialnets {special} sha256 {sha256(sorted(f'{n} {h}' for n, h in nets))}")
    for layer in sorted(layers, key=layer_order(types)):
        counts = layers[layer]
        shown = " ".join(f"{kind}s {counts[kind]}" for kind in ("wire", "rect", "via", "virtual") if counts[kind])
        summary.append(f"layer {layer} {shown} sha256 {sha256(sorted(counts['lines']))}")
    # the listing keeps 64 bits of each net's sum, enough to name a changed net; the layer sums are whole
    listing += [f"net {name} {value[:16]}" for name, value in sorted(nets)]
    return summary, listing


def layer_order(types):
    order = {name: position for position, name in enumerate(types)}
    return lambda layer: (order.get(layer, len(order)), layer)


def read_listing(path):
    with lzma.open(path, "rt", encoding="latin-1") as stream:
        return stream.read().splitlines()


def read_digest(path):
    with open(path, encoding="latin-1") as stream:
        return [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]


def key(line):
    words = line.split()
    if words[0] in ("master", "layer"):
        return " ".join(words[:2])
    return words[0]


def microns(value, units):
    return f"{value / units:.3f}"


def cell_differences(old, new, units):
    """Cells moved, turned, changed, added and removed, each kind with its first few names."""
    old = {line.split()[1]: line.split()[2:] for line in old if line.startswith("cell ")}
    new = {line.split()[1]: line.split()[2:] for line in new if line.startswith("cell ")}
    kinds = defaultdict(list)
    for name in sorted(old.keys() - new.keys()):
        kinds["removed"].append(f"{name} ({old[name][0]})")
    for name in sorted(new.keys() - old.keys()):
        kinds["added"].append(f"{name} ({new[name][0]})")
    for name in sorted(old.keys() & new.keys()):
        before, after = old[name], new[name]
        if before == after:
            continue
        if before[0] != after[0]:
            kinds["changed master"].append(f"{name} from {before[0]} to {after[0]}")
        if before[1] != after[1]:
            kinds["changed status"].append(f"{name} from {before[1]} to {after[1]}")
        if before[2:4] != after[2:4]:
            old_place = ", ".join(microns(int(value), units) for value in before[2:4])
            new_place = ", ".join(microns(int(value), units) for value in after[2:4])
            kinds["moved"].append(f"{name} from ({old_place}) to ({new_place})")
        if before[4] != after[4]:
            kinds["turned"].append(f"{name} from {before[4]} to {after[4]}")
    return kinds


def named_differences(old, new, prefix):
    old = {line.rsplit(" ", 1)[0] if prefix == "net " else line: line for line in old if line.startswith(prefix)}
    new = {line.rsplit(" ", 1)[0] if prefix == "net " else line: line for line in new if line.startswith(prefix)}
    if prefix == "net ":
        names = sorted(name[len(prefix):] for name in old.keys() | new.keys() if old.get(name) != new.get(name))
    else:
        names = sorted({plain(line.split()[2]) for line in old.keys() ^ new.keys()})
    return names


def compare(summary, listing, digest_path):
    committed = read_digest(digest_path)
    listing_line = next((line for line in committed if line.startswith("listing ")), None)
    if listing_line is None:
        raise DefError(f"{digest_path} names no listing")
    listing_path = os.path.join(os.path.dirname(digest_path), listing_line.split()[1])
    old_listing = read_listing(listing_path)
    if sha256(old_listing) != listing_line.split()[-1]:
        raise DefError(f"{listing_path} does not match the sha256 in {digest_path}")
    committed = [line for line in committed if not line.startswith("listing ")]

    old = {key(line): line for line in committed}
    new = {key(line): line for line in summary}
    units = int(new["units"].split()[1])
    faults = []
    for part in list(old) + [name for name in new if name not in old]:
        if old.get(part) == new.get(part):
            continue
        if part.startswith("master "):
            continue
        faults.append(f"{part}: digest has '{old.get(part, '(none)')}', DEF gives '{new.get(part, '(none)')}'")
        if part == "cells":
            kinds = cell_differences(old_listing, listing, units)
            for kind, names in kinds.items():
                noun = "instance" if len(names) == 1 else "instances"
                shown = ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")
                faults.append(f"cells differ: {len(names)} {noun} {kind}: {shown}")
            counts = [(part_name, old.get(part_name), new.get(part_name)) for part_name in old.keys() | new.keys()
                      if part_name.startswith("master ") and old.get(part_name) != new.get(part_name)]
            for name, before, after in sorted(counts):
                faults.append(f"cells differ: {name} count {before.split()[-1] if before else 0} in the digest, "
                              f"{after.split()[-1] if after else 0} in the DEF")
        elif part == "pins":
            names = named_differences(old_listing, listing, "pin ")
            faults.append(f"pins differ: {len(names)}: {', '.join(names[:SHOWN])}")
        elif part == "nets":
            names = named_differences(old_listing, listing, "net ")
            shown = ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")
            faults.append(f"nets differ: {len(names)} with other pins or wiring: {shown}")
    return faults


def shift(args):
    text = read(args.def_path)
    match = None
    for entry, first, last in entries(text, "COMPONENTS"):
        if plain(entry) == args.cell:
            match = (first, last)
            break
    if match is None:
        raise DefError(f"no component {args.cell}")
    body = text[match[0]:match[1]]
    name, (master, status, x, y, orientation) = component(body)
    if status not in PLACEMENT:
        raise DefError(f"{name} is not placed")
    step = None
    for row in statements(text, "ROW"):
        words = row.split()
        if int(words[4]) == y and "STEP" in words:
            count, spacing = int(words[7]), int(words[words.index("STEP") + 1])
            if int(words[3]) <= x < int(words[3]) + count * spacing:
                step = spacing
    if step is None:
        raise DefError(f"no row holds {name} at ({x}, {y})")
    moved = x + args.sites * step
    location = re.compile(rf"\+ {status} \( {x} {y} \)")
    changed, found = location.subn(f"+ {status} ( {moved} {y} )", body, count=1)
    if found != 1:
        raise DefError(f"cannot find the location of {name} in its entry")
    with open(args.out, "w", encoding="latin-1", newline="") as stream:
        stream.write(text[:match[0]] + changed + text[match[1]:])
    print(f"moved {name} ({master}) by {args.sites} site of {step} from x = {x} to x = {moved}")
    return 0


def shuffle(args):
    text = read(args.def_path)
    pieces = []
    end = 0
    sections = sorted((entries(text, name) for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")),
                      key=lambda found: found[0][1])
    for found in sections:
        first, last = found[0][1], found[-1][2]
        bodies = [text[start:stop].replace(" ", "  ") for _, start, stop in reversed(found)]
        pieces += [text[end:first]] + bodies
        end = last
    with open(args.out, "w", encoding="latin-1", newline="") as stream:
        stream.write("".join(pieces) + text[end:])
    print(f"wrote {args.out} with the entries of every section in reverse order and their spaces doubled")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digest of the cells and the wiring of a DEF, and its check.")
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write", help="write the digest and its listing")
    write.add_argument("def_path", metavar="DEF")
    write.add_argument("digest", help="digest file; the listing is written beside it")
    write.add_argument("--tech-lef", required=True, help="technology LEF, for the cut layers of its vias")
    write.add_argument("--comment", action="append", default=[], help="line written at the top")
    check = modes.add_parser("check", help="compare a DEF with a digest")
    check.add_argument("def_path", metavar="DEF")
    check.add_argument("digest")
    check.add_argument("--tech-lef", required=True)
    move = modes.add_parser("shift", help="copy a DEF with one cell moved along its row")
    move.add_argument("def_path", metavar="DEF")
    move.add_argument("--cell", required=True)
    move.add_argument("--sites", type=int, default=1)
    move.add_argument("--out", required=True)
    order = modes.add_parser("shuffle", help="copy a DEF with its entries reversed and their spaces doubled")
    order.add_argument("def_path", metavar="DEF")
    order.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.mode == "shift":
        return shift(args)
    if args.mode == "shuffle":
        return shuffle(args)

    summary, listing = digest(args.def_path, args.tech_lef)
    if args.mode == "write":
        listing_name = os.path.basename(args.digest).rsplit(".", 1)[0] + ".list.xz"
        # a fixed preset and no check field keep the compressed file the same for the same listing
        with lzma.open(os.path.join(os.path.dirname(args.digest), listing_name), "wt", encoding="latin-1",
                       preset=9, check=lzma.CHECK_NONE) as stream:
            stream.write("\n".join(listing) + "\n")
        with open(args.digest, "w", encoding="latin-1") as stream:
            stream.writelines(f"# {line}\n" for line in args.comment)
            stream.write(f"# DEF sha256 {file_sha256(args.def_path)}\n")
            stream.writelines(line + "\n" for line in summary)
            stream.write(f"listing {listing_name} sha256 {sha256(listing)}\n")
        print(f"wrote {args.digest}: {len(summary)} lines, listing of {len(listing)} lines")
        return 0

    faults = compare(summary, listing, args.digest)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{'FAIL' if faults else 'PASS'} {args.def_path} against {args.digest}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError, ValueError, IndexError, KeyError, lzma.LZMAError) as error:
        print(f"FAIL cannot digest: {error}")
        sys.exit(1)
