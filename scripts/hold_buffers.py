#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# The router's hold repair names its cells hold<N>, the release 1.2 flow and ECO name theirs
# hold_*, and the handshake ECO of release 1.1 named its three eco_hs_hold<N>.
KINDS = [
    ("hold<N>", re.compile(r"^hold\d+$")),
    ("hold_*", re.compile(r"^hold_")),
    ("eco_hs_hold<N>", re.compile(r"^eco_hs_hold\d+$")),
]
DELAY_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def instances(path):
    with open(path) as netlist:
        text = netlist.read()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        raise ValueError(f"{path} holds no module")
    found = [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(text)
             if master not in ("module", "input", "output", "inout", "wire", "assign")]
    if not found:
        raise ValueError(f"{path} holds no cell")
    return found


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")
STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)


def spare_links(path, hold_names, spare_prefix):
    """Hold buffers on a net of a spare cell, directly or through other hold buffers."""
    with open(path) as netlist:
        text = netlist.read()
    nets_of = {}
    cells_on = {}
    for master, name, body in STATEMENT.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        nets = [net.lstrip("\\") for _, net in CONNECTION.findall(body)]
        nets_of[name] = nets
        for net in nets:
            cells_on.setdefault(net, set()).add(name)
    linked = set()
    for start in hold_names:
        seen = {start}
        frontier = [start]
        while frontier and start not in linked:
            cell = frontier.pop()
            for net in nets_of.get(cell, []):
                for other in cells_on.get(net, ()):
                    if other.startswith(spare_prefix):
                        linked.add(start)
                    elif other in hold_names and other not in seen:
                        seen.add(other)
                        frontier.append(other)
    return linked


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a final netlist by name and cell")
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, required=True, help="most hold buffers allowed")
    parser.add_argument("--spares", metavar="PREFIX", help="also count the hold buffers on the nets of the spare "
                        "cells whose names start with PREFIX (the spares' chain links)")
    args = parser.parse_args()

    try:
        cells = instances(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    by_kind = Counter()
    by_master = Counter()
    odd = []
    hold_names = set()
    for master, name in cells:
        kind = next((label for label, pattern in KINDS if pattern.match(name)), None)
        if kind is None:
            continue
        hold_names.add(name)
        by_kind[kind] += 1
        by_master[master] += 1
        if not DELAY_CELL.match(master):
            odd.append(f"{name} ({master})")

    total = sum(by_kind.values())
    print(f"{args.netlist}: {len(cells)} cells")
    for label, _ in KINDS:
        print(f"  named {label:15s} {by_kind[label]:6d}")
    for master, count in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
        print(f"  cell {master:25s} {count:6d}")

    if args.spares:
        if not any(name.startswith(args.spares) for _, name in cells):
            print(f"FAIL no cell of {args.netlist} starts with {args.spares}")
            return 1
        linked = spare_links(args.netlist, hold_names, args.spares)
        print(f"  on the spares' chain links {len(linked):6d}, without them {total - len(linked)}")
    if odd:
        print(f"FAIL {len(odd)} cells named as hold buffers are neither buffers nor delay cells: {', '.join(odd[:10])}")
        return 1
    if total > args.max:
        print(f"FAIL {total} hold buffers, more than {args.max}")
        return 1
    print(f"PASS {total} hold buffers, at most {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
