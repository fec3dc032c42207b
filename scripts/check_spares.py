#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

RESULTS = "build/flow_1_4/results/asap7/cibch_tx/base"
CLUSTERS = 73
CORE_CHAINS = 11
MAX_DISTANCE = 15.0
SUFFIX = "_ASAP7_75t_R"
CONTENTS = {"NAND2x1": 2, "NOR2x1": 2, "AND2x2": 1, "OR2x2": 1, "INVx1": 2, "AOI22x1": 1, "OAI22x1": 1,
            "XOR2x1": 1, "BUFx4": 1, "SDFHx1": 1, "TIELOx1": 1, "TIEHIx1": 1}
SPARE = re.compile(r"^spare_c(\d+)_\w+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(CK)?(BUF|HB|INV)")
INVERTER = re.compile(r"^(CK)?INV")
TIE = re.compile(r"^TIE(LO|HI)")
SCAN_FLOP = re.compile(r"^SDFH")
# a flop with an asynchronous set and clear takes its chain through an AO22 at D, on input A2
ASYNC_FLOP = re.compile(r"^DFFASRHQN")
SCAN_MUX = re.compile(r"^AO22")


class Missing(Exception):
    pass


def read_lefs(paths):
    cells = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            if size is None:
                raise Missing(f"{path}: {name} has no size")
            cells[name] = {"size": (float(size.group(1)), float(size.group(2))),
                           "class": kind.group(1) if kind else "CORE", "pins": pins}
    if not cells:
        raise Missing("no cell read from the LEF files")
    return cells


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.S | re.M)
    if match is None:
        raise Missing(f"no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise Missing(f"{path} gives no units")
    scale = float(units.group(1))

    declared, body = section(text, "COMPONENTS")
    components = {}
    for line in body.splitlines():
        if not line.strip():
            continue
        match = re.match(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)? \+ (?:PLACED|FIXED|COVER) "
                         r"\( (-?\d+) (-?\d+) \) (\w+)[^;]*;", line)
        if match is None:
            raise Missing(f"{path}: component line not read: {line.strip()[:100]}")
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale, orient)
    if len(components) != declared:
        raise Missing(f"{path}: {len(components)} components read of {declared}")

    declared, body = section(text, "PINS")
    ports = {}
    for block in body.split(";")[:-1]:
        match = re.search(r"- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)", block, re.S)
        if match is None:
            raise Missing(f"{path}: pin not read: {' '.join(block.split())[:100]}")
        ports[match.group(1)] = match.group(3)
    if len(ports) != declared:
        raise Missing(f"{path}: {len(ports)} pins read of {declared}")

    declared, body = section(text, "NETS")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", body, re.M):
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    if len(nets) != declared:
        raise Missing(f"{path}: {len(nets)} nets read of {declared}")
    return {"components": components, "ports": ports, "nets": nets}


class Design:
    def __init__(self, data, cells):
        self.components = data["components"]
        self.ports = data["ports"]
        self.nets = data["nets"]
        self.cells = cells
        for master, *_ in self.components.values():
            if master not in cells:
                raise Missing(f"no LEF view of {master}")
        self.net_of = {}
        for net, connections in self.nets.items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net

    def master(self, name):
        return self.components[name][0]

    def box(self, name):
        master, x, y, orient = self.components[name]
        width, height = self.cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, name):
        x1, y1, x2, y2 = self.box(name)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def direction(self, owner, pin):
        if owner == "PIN":
            # a block input port drives its net
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        pins = self.cells[self.master(owner)]["pins"]
        if pin not in pins:
            raise Missing(f"{self.master(owner)} has no pin {pin} in its LEF")
        return pins[pin][0]

    def signal_pins(self, name, direction):
        pins = self.cells[self.master(name)]["pins"]
        return [pin for pin, (way, use) in pins.items() if way == direction and use not in ("POWER", "GROUND")]

    def driver(self, net):
        drivers = [(owner, pin) for owner, pin in self.nets.get(net, []) if self.direction(owner, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.nets.get(net, []) if self.direction(owner, pin) != "OUTPUT"]

    def is_repeater(self, name):
        return bool(REPEATER.match(self.master(name))) and len(self.signal_pins(name, "INPUT")) == 1

    def trace_back(self, owner, pin):
        """Source of an input pin through repeaters: (driver, inversions, path) or (None, reason)."""
        inversions = 0
        seen = set()
        while True:
            net = self.net_of.get((owner, pin))
            if net is None:
                return None, f"{owner}/{pin} is unconnected"
            driver = self.driver(net)
            if driver is None:
                return None, f"net {net} has no single driver"
            if driver[0] == "PIN" or not self.is_repeater(driver[0]):
                return driver, inversions
            if driver[0] in seen:
                return None, f"net {net} loops"
            seen.add(driver[0])
            inversions += bool(INVERTER.match(self.master(driver[0])))
            owner, pin = driver[0], self.signal_pins(driver[0], "INPUT")[0]

    def scan_loads(self, net):
        """Scan inputs and scan output ports that a net reaches through repeaters."""
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads(net):
                if owner == "PIN" and pin.startswith("scan_out"):
                    found.append(pin)
                elif owner != "PIN" and SCAN_FLOP.match(self.master(owner)) and pin == "SI":
                    found.append(f"{owner}/SI")
                elif owner != "PIN" and SCAN_MUX.match(self.master(owner)) and pin == "A2":
                    found.append(f"{owner}/A2")
                elif owner != "PIN" and self.is_repeater(owner):
                    output = self.signal_pins(owner, "OUTPUT")[0]
                    if (owner, output) in self.net_of:
                        todo.append(self.net_of[(owner, output)])
        return found

    def chain_place(self, flop):
        """Scan input port and position of a flop, counted back along SI."""
        position = 0
        owner, pin = flop, "SI"
        while True:
            driver, _ = self.trace_back(owner, pin)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return (driver[1], position) if driver[1].startswith("scan_in") else None
            if position > len(self.components):
                return None
            owner, pin = driver[0], "SI"
            if ASYNC_FLOP.match(self.master(owner)):
                mux, _ = self.trace_back(owner, "D")
                if mux is None or mux[0] == "PIN" or not SCAN_MUX.match(self.master(mux[0])):
                    return None
                owner, pin = mux[0], "A2"
            elif not SCAN_FLOP.match(self.master(owner)):
                return None
            position += 1


def drop_clusters(source, indices, target):
    """Copy a DEF without some clusters' cells, their connections and their nets."""
    prefix = "spare_c(?:" + "|".join(f"{index:03d}" for index in indices) + ")_"
    with open(source) as handle:
        text = handle.read()

    start = re.search(r"^COMPONENTS \d+ ;\n", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if start is None or end is None:
        raise Missing(f"{source} has no COMPONENTS section")
    lines = text[start.end():end.start()].splitlines(keepends=True)
    kept = [line for line in lines if not re.match(rf"^\s*- {prefix}", line)]
    dropped = len(lines) - len(kept)
    if not dropped:
        raise Missing(f"{source} holds none of clusters {', '.join(map(str, indices))}")
    text = text[:start.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + text[end.start():]

    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if start is None or end is None:
        raise Missing(f"{source} has no NETS section")
    kept = []
    for statement in re.split(r"(?<=;)\n", text[start.end():end.start()]):
        if not statement.strip():
            continue
        statement = re.sub(rf"\s*\(\s*{prefix}\S+\s+\S+\s*\)", "", statement)
        if re.match(rf"^\s*- {prefix}\S+\s*(\+|;)", statement):
            continue
        kept.append(statement + "\n")
    text = text[:start.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + text[end.start():]

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)
    return dropped


def main():
    parser = argparse.ArgumentParser(description="List the spare clusters of a layout and check their reach, ties, "
                                                 "chains and count")
    parser.add_argument("--def", dest="def_file", default=os.path.join(RESULTS, "3_place.def"))
    parser.add_argument("--lef", action="append", help="cell LEF (default: every LEF of the platform)")
    parser.add_argument("--clusters", type=int, default=CLUSTERS, help="clusters expected")
    parser.add_argument("--drop-cluster", type=int, action="append",
                        help="check a copy of the DEF without this cluster (repeatable)")
    parser.add_argument("--write", help="where the copy without the cluster goes")
    parser.add_argument("--base", help="layout whose spares must stand in the same places with the same cells")
    parser.add_argument("--used", action="append",
                        help="spares that a fix took, as its list gives them (instance in the second column); once for each fix")
    args = parser.parse_args()

    try:
        return check(args)
    except (OSError, Missing) as error:
        print(f"MISS the check cannot run: {error}")
        print("spare check failed")
        return 1


def check(args):
    misses = []
    def_file = args.def_file
    if args.drop_cluster is not None:
        if not args.write:
            raise Missing("--drop-cluster needs --write")
        count = drop_clusters(def_file, args.drop_cluster, args.write)
        print(f"{args.write}: {def_file} without cluster {', '.join(map(str, args.drop_cluster))} ({count} cells)")
        def_file = args.write
    lefs = args.lef or sorted(glob.glob(os.path.join(floorplan.platform_dir(), "lef", "*.lef")))
    design = Design(read_def(def_file), read_lefs(lefs))

    # clusters by index, and the logic cells
    clusters = defaultdict(list)
    logic = []
    for name, (master, *_) in design.components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
        elif not (PHYSICAL_ONLY.match(master) or design.cells[master]["class"] == "BLOCK"):
            logic.append(name)

    # a cluster's point is the centre of its cells' bounding box, tie cells included
    points, sizes = {}, {}
    for index, names in clusters.items():
        boxes = [design.box(name) for name in names]
        x1, y1 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x2, y2 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        points[index] = ((x1 + x2) / 2, (y1 + y2) / 2)
        sizes[index] = (x2 - x1, y2 - y1)

    # spares that a fix took are checked for use, not for ties
    used = set()
    for path in args.used or []:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        listed = {row[1] for row in rows[1:]}
        if not listed:
            raise Missing(f"{path} lists no spare")
        used |= listed
    if used:
        for name in sorted(used):
            if name not in design.components or not SPARE.match(name):
                misses.append(f"{name}, listed as used, is no spare of this layout")
                continue
            output = design.signal_pins(name, "OUTPUT")
            if not output or (name, output[0]) not in design.net_of or not design.loads(design.net_of[(name, output[0])]):
                misses.append(f"{name} is listed as used but drives nothing")

    # the same spares in the same places as in the base layout
    if args.base:
        base = read_def(args.base)["components"]
        spare_names = {name for name in design.components if SPARE.match(name)}
        base_names = {name for name in base if SPARE.match(name)}
        moved = [name for name in sorted(spare_names & base_names) if base[name] != design.components[name]]
        for name in sorted(base_names - spare_names):
            misses.append(f"{name} of {args.base} is missing")
        for name in sorted(spare_names - base_names):
            misses.append(f"{name} is not in {args.base}")
        for name in moved:
            misses.append(f"{name} moved or changed from {base[name]} to {design.components[name]}")
        print(f"{len(spare_names & base_names)} spares compared with {args.base}, {len(moved)} moved or changed")

    # ties, chains, clock and scan enable
    chain_of = {}
    for index in sorted(clusters):
        for name in sorted(clusters[index]):
            master = design.master(name)
            if TIE.match(master) or name in used:
                continue
            if SCAN_FLOP.match(master):
                tied = ["D"]
            else:
                tied = design.signal_pins(name, "INPUT")
            for pin in tied:
                net = design.net_of.get((name, pin))
                source = design.driver(net) if net else None
                if source is None or source[0] == "PIN" or not TIE.match(design.master(source[0])):
                    misses.append(f"{name}/{pin} is not tied: {'unconnected' if net is None else f'net {net}'}")
            if not SCAN_FLOP.match(master):
                continue

            place = design.chain_place(name)
            if place is None:
                misses.append(f"{name} is on no scan chain: its SI does not lead back through scan flops to a scan_in port")
            else:
                chain_of[index] = place
                if int(place[0][8:-1]) >= CORE_CHAINS:
                    misses.append(f"{name} is on {place[0]}'s chain, not on a core chain")
            output = design.net_of.get((name, "QN"))
            if output is None or not design.scan_loads(output):
                misses.append(f"{name}/QN reaches no scan input and no scan_out port")
            for pin, port in (("SE", "scan_en"), ("CLK", "clk")):
                driver, inversions = design.trace_back(name, pin)
                if driver is None:
                    misses.append(f"{name}/{pin} does not reach {port}: {inversions}")
                elif driver != ("PIN", port) or inversions % 2:
                    source = "/".join(driver)
                    misses.append(f"{name}/{pin} is driven from {source} with {inversions} inversions, not from {port}")

    # cluster table
    kinds = list(CONTENTS)
    print(f"{'cluster':>7} {'x (um)':>8} {'y (um)':>8} {'box (um)':>11} {'chain':>8}  "
          + " ".join(f"{kind[:-2]:>5}" for kind in kinds))
    by_type = Counter()
    for index in sorted(clusters):
        masters = Counter(design.master(name) for name in clusters[index])
        by_type.update(masters)
        x, y = points[index]
        size = f"{sizes[index][0]:.2f}x{sizes[index][1]:.2f}"
        place = chain_of.get(index)
        chain = f"{place[0][8:-1]}:{place[1]}" if place else "none"
        print(f"{index:7d} {x:8.2f} {y:8.2f} {size:>11} {chain:>8}  "
              + " ".join(f"{masters.get(kind + SUFFIX, 0):5d}" for kind in kinds))
        wanted = Counter({kind + SUFFIX: count for kind, count in CONTENTS.items()})
        if masters != wanted:
            extra = masters - wanted
            short = wanted - masters
            misses.append(f"cluster {index} holds {dict(extra) or 'nothing more'} beyond and lacks "
                          f"{dict(short) or 'nothing'} of its contents")

    # count
    spares = sum(len(names) for names in clusters.values())
    print(f"{len(clusters)} clusters, {spares} spare cells: "
          + ", ".join(f"{by_type[kind + SUFFIX]} {kind}" for kind in kinds))
    others = sorted(set(by_type) - {kind + SUFFIX for kind in kinds})
    if others:
        print("spare cells of other types: " + ", ".join(f"{by_type[master]} {master}" for master in others))
    if len(clusters) != args.clusters:
        misses.append(f"{len(clusters)} clusters, {args.clusters} expected")
    absent = sorted(set(range(args.clusters)) - set(clusters))
    if absent:
        misses.append(f"missing clusters: {', '.join(map(str, absent))}")
    per_cluster = sum(CONTENTS.values())
    if spares != per_cluster * args.clusters:
        misses.append(f"{spares} spare cells, {per_cluster * args.clusters} expected")

    # reach, the Manhattan distance from each logic cell's centre to the nearest cluster point
    worst = (0.0, None, None)
    beyond = 0
    for name in logic:
        x, y = design.centre(name)
        distance, index = min((abs(x - px) + abs(y - py), index) for index, (px, py) in points.items()) \
            if points else (float("inf"), None)
        if distance > MAX_DISTANCE:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, index)
    print(f"{len(logic)} logic cells, {len(logic) + spares} placed cells with the spares")
    distance, name, index = worst
    if name is not None:
        x, y = design.centre(name)
        print(f"largest distance to a cluster {distance:.2f} um, from {name} ({design.master(name)}) at "
              f"({x:.2f}, {y:.2f}) to cluster {index}" + (f" at ({points[index][0]:.2f}, {points[index][1]:.2f})"
                                                          if index is not None else ""))
    if beyond:
        misses.append(f"{beyond} logic cells lie more than {MAX_DISTANCE:g} um from every cluster, the worst "
                      f"{name} at {distance:.2f} um")
    if not logic:
        misses.append("no logic cell found")

    if args.used:
        left = Counter(design.master(name)[:-len(SUFFIX)] for names in clusters.values() for name in names
                       if name not in used and not TIE.match(design.master(name)))
        print(f"{len(used)} spares used, {sum(left.values())} left: "
              + ", ".join(f"{left[kind]} {kind}" for kind in kinds if left[kind]))

    flops = [index for index in clusters if any(SCAN_FLOP.match(design.master(n)) for n in clusters[index])]
    chains = Counter(place[0] for place in chain_of.values())
    print(f"{len(chain_of)} of {len(flops)} spare flops on chains: "
          + ", ".join(f"{port} {count}" for port, count in sorted(chains.items(), key=lambda i: int(i[0][8:-1]))))

    for miss in misses[:50]:
        print("MISS", miss)
    if len(misses) > 50:
        print(f"MISS and {len(misses) - 50} more")
    print("spare check", "failed" if misses else "passed", f"({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
