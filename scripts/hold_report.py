#!/usr/bin/env python3
import argparse
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ["payload", "scan", "flop", "regfile", "ahb"]
CLASS_NAMES = {
    "payload": "payload input",
    "scan": "scan input",
    "flop": "flop to flop",
    "regfile": "register file pin",
    "ahb": "AHB-Lite input",
    "output": "output port",
}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
CLOCK_PINS = {"CLK", "rclk", "wclk"}


def fail(message):
    sys.exit(f"hold report: {message}")


def readable(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    return path


def ps(value):
    return f"{value:+.1f}" if value is not None else "n/a"


def median(values):
    return statistics.median(values) if values else None


def pin_name(pin):
    return pin.rsplit("/", 1)[-1].split("[")[0]


def port_kind(name):
    base = name.split("[")[0]
    if base.startswith("pl_"):
        return "payload"
    if base.startswith("h"):
        return "ahb"
    if base in ("scan_in", "scan_en"):
        return "scan"
    return "port"


def read_sta(path):
    """Hold rows, clock sinks and macro pins of one sign-off timing table."""
    slacks, sinks, macro_pins = {}, {}, set()
    with open(readable(path)) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                if len(fields) != 7:
                    fail(f"{path}:{number}: slack row with {len(fields)} fields")
                slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6], fields[3] == "1")
            elif fields[0] == "sink":
                if len(fields) != 4:
                    fail(f"{path}:{number}: sink row with {len(fields)} fields")
                sinks[fields[2]] = (fields[1], float(fields[3]) * 1000.0)
            elif fields[0] == "macro_pin":
                macro_pins.add(fields[1])
    if len(slacks) < 1000:
        fail(f"{path}: only {len(slacks)} hold rows")
    return slacks, sinks, macro_pins


def endpoint_class(endpoint, start, output, macro_pins):
    if output:
        return "output"
    if "/" not in start:
        kind = port_kind(start)
        if kind in ("payload", "ahb", "scan"):
            return kind
    if pin_name(endpoint) == "SI":
        return "scan"
    if endpoint in macro_pins:
        return "regfile"
    return "flop"


def classify_table(slacks, macro_pins):
    classes = defaultdict(list)
    for endpoint, (slack, start, output) in slacks.items():
        classes[endpoint_class(endpoint, start, output, macro_pins)].append((slack, endpoint))
    for rows in classes.values():
        rows.sort()
    return classes


def select(args):
    slacks, _, macro_pins = read_sta(Path(args.signoff) / "timing/func/FF/sta.tsv")
    classes = classify_table(slacks, macro_pins)
    with open(args.out, "w") as out:
        for name in CLASSES:
            rows = classes.get(name)
            if not rows:
                print(f"no endpoint of class {name}")
                continue
            out.write(f"{name}_worst\t{rows[0][1]}\n")
            out.write(f"{name}_median\t{rows[len(rows) // 2][1]}\n")
    print(f"endpoints for path reports in {args.out}")


# hold buffers

def read_netlist(path):
    cells, ports = {}, {}
    drivers, sinks = {}, defaultdict(list)
    with open(readable(path)) as table:
        for number, line in enumerate(table, 1):
            # the database escapes brackets in names, the timer does not
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            if fields[0] == "port":
                name, direction, net = fields[1:4]
                ports[name] = direction
                if direction == "INPUT":
                    drivers[net] = ("port", name, None)
                else:
                    sinks[net].append(("port", name, None))
            elif fields[0] == "cell":
                name, master, block = fields[1:4]
                pins = []
                for item in fields[4:]:
                    pin, direction, net = item.split(":", 2)
                    pins.append((pin, direction, net))
                    if direction == "OUTPUT":
                        drivers[net] = ("cell", name, pin)
                    else:
                        sinks[net].append(("cell", name, pin))
                cells[name] = (master, block == "1", pins)
            else:
                fail(f"{path}:{number}: unknown row {fields[0]}")
    if not cells:
        fail(f"{path}: no cells")
    return cells, ports, drivers, sinks


def cell_kind(cells, name):
    master, block, _ = cells[name]
    if block:
        return "macro"
    if SEQUENTIAL.match(master):
        return "seq"
    return "comb"


def hold_buffers(args, work):
    cells, ports, drivers, sinks = read_netlist(work / "netlist.tsv")
    pattern = re.compile(args.pattern)
    buffers = sorted(name for name in cells if pattern.search(name))
    if not buffers:
        fail(f"no instance matches {args.pattern}")

    sources_of_net = {}

    def sources(net):
        if net in sources_of_net:
            return sources_of_net[net]
        found = set()
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in sources_of_net:
                found |= sources_of_net[current]
                continue
            driver = drivers.get(current)
            if driver is None:
                found.add("undriven")
            elif driver[0] == "port":
                found.add(port_kind(driver[1]))
            elif cell_kind(cells, driver[1]) != "comb":
                found.add(cell_kind(cells, driver[1]))
            else:
                for pin, direction, input_net in cells[driver[1]][2]:
                    if direction != "OUTPUT":
                        stack.append(input_net)
        sources_of_net[net] = found
        return found

    rows = []
    for name in buffers:
        master, _, pins = cells[name]
        inputs = [net for pin, direction, net in pins if direction != "OUTPUT"]
        outputs = [net for pin, direction, net in pins if direction == "OUTPUT"]
        origin = set()
        for net in inputs:
            origin |= sources(net)
        ends = []
        stack, seen = list(outputs), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, sink, pin in sinks.get(net, []):
                if kind == "port":
                    ends.append(("output", sink))
                    continue
                sink_kind = cell_kind(cells, sink)
                if sink_kind == "comb":
                    stack.extend(n for p, d, n in cells[sink][2] if d == "OUTPUT")
                elif pin in CLOCK_PINS:
                    ends.append(("clock", f"{sink}/{pin}"))
                elif sink_kind == "macro":
                    ends.append(("regfile", f"{sink}/{pin}"))
                elif pin == "SI":
                    ends.append(("scan", f"{sink}/{pin}"))
                else:
                    ends.append(("data", f"{sink}/{pin}"))
        if "payload" in origin:
            data_class = "payload"
        elif "ahb" in origin:
            data_class = "ahb"
        elif "scan" in origin:
            data_class = "scan"
        else:
            data_class = "flop"
        served = Counter(data_class if kind == "data" else kind for kind, _ in ends)
        rows.append((name, master, served, origin, chain_port(cells, drivers, inputs[0])))
    payload_inputs = [port for port, direction in ports.items() if direction == "INPUT" and port.startswith("pl_")]
    return rows, len(payload_inputs)


def chain_port(cells, drivers, net):
    """The input port at the head of a chain of one-input cells, if there is one."""
    while True:
        driver = drivers.get(net)
        if driver is None or driver[0] == "port":
            return driver[1] if driver else None
        inputs = [n for pin, direction, n in cells[driver[1]][2] if direction != "OUTPUT"]
        if cell_kind(cells, driver[1]) != "comb" or len(inputs) != 1:
            return None
        net = inputs[0]


def buffer_class(served):
    """A buffer that serves several classes takes the first of them in CLASSES order."""
    for name in CLASSES + ["output", "clock"]:
        if served.get(name):
            return name
    return "none"


# path parts

def parse_paths(path):
    paths = {}
    label = None
    with open(readable(path)) as report:
        for line in report:
            if line.startswith("PATH "):
                _, label, endpoint = line.split(None, 2)
                paths[label] = {"endpoint": endpoint.strip(), "lines": []}
            elif label is not None:
                paths[label]["lines"].append(line.rstrip("\n"))
    parts = {}
    for label, entry in paths.items():
        parts[label] = path_parts(label, entry["endpoint"], entry["lines"])
    return parts


ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*)$")
CLOCK_PIN = re.compile(r"/(CLK|rclk|wclk) \(")


def path_parts(label, endpoint, lines):
    start = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Startpoint:")), None)
    if start is None:
        fail(f"path {label}: no startpoint")
    section = "launch"
    launch_clock = capture_clock = arrival = None
    uncertainty = crpr = hold = slack = None
    buffers = 0.0
    buffer_names = []
    previous_time = 0.0
    for line in lines:
        if "data arrival time" in line and section == "launch":
            arrival = float(line.split()[0])
            section = "capture"
            continue
        if "slack (" in line:
            slack = float(line.split()[0])
            break
        match = ROW.match(line)
        if not match:
            continue
        delay, time, text = float(match.group(1)), float(match.group(2)), match.group(3)
        if section == "launch":
            if launch_clock is None and (CLOCK_PIN.search(text) or text.startswith("input external delay")):
                launch_clock = previous_time if text.startswith("input external delay") else time
            elif launch_clock is not None and re.match(r"(\S*_)?hold\d+/", text):
                buffers += delay
                buffer_names.append(text.split("/")[0])
            previous_time = time
        else:
            if capture_clock is None and CLOCK_PIN.search(text):
                capture_clock = time
            elif text.startswith("clock uncertainty"):
                uncertainty = delay
            elif text.startswith("clock reconvergence pessimism"):
                crpr = delay
            elif text.startswith("library hold time") or text.startswith("library removal time"):
                hold = delay
    if None in (launch_clock, capture_clock, arrival, uncertainty, hold, slack):
        fail(f"path {label} to {endpoint}: report not understood")
    return {
        "endpoint": endpoint,
        "startpoint": start,
        "slack": slack,
        "launch_clock": launch_clock,
        "capture_clock": capture_clock,
        "data": arrival - launch_clock,
        "uncertainty": uncertainty,
        "crpr": crpr or 0.0,
        "hold": hold,
        "buffers": buffers,
        "buffer_names": buffer_names,
    }


# flow against sign-off

def read_flow(path):
    flow = {}
    with open(readable(path)) as table:
        header = next(table).rstrip("\n").split("\t")
        if header != ["endpoint", "startpoint", "slack_ps"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: {len(fields)} fields")
            flow[fields[0]] = float(fields[2])
    if len(flow) < 1000:
        fail(f"{path}: only {len(flow)} endpoints")
    return flow


def read_margins(path, margin):
    """The flow's margin of each class: one line 'class margin_ps reason' a class, or one margin for all."""
    margins = dict.fromkeys(CLASSES, margin)
    if path:
        for number, line in enumerate(open(readable(path)), 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in CLASSES or len(fields) < 2:
                fail(f"{path}:{number}: want a class and a margin")
            margins[fields[0]] = float(fields[1])
    return margins


def compare(flow, func, shift, macro_pins, margins, near):
    rows = defaultdict(list)
    missing = 0
    for endpoint, (slack, start, output) in func.items():
        if output:
            continue
        signoff = slack
        if endpoint in shift:
            signoff = min(signoff, shift[endpoint][0])
        if endpoint not in flow:
            missing += 1
            continue
        name = endpoint_class(endpoint, start, output, macro_pins)
        rows[name].append((endpoint, start, flow[endpoint], signoff))
    summary = {}
    for name in CLASSES:
        entries = rows.get(name, [])
        if not entries:
            continue
        close = [entry for entry in entries if entry[2] <= margins[name] + near]
        differences = sorted(((entry[2] - entry[3]), entry[0]) for entry in close)
        summary[name] = {
            "count": len(entries),
            "margin": margins[name],
            "flow_worst": min(entry[2] for entry in entries),
            "flow_median": median([entry[2] for entry in entries]),
            "signoff_worst": min(entry[3] for entry in entries),
            "signoff_median": median([entry[3] for entry in entries]),
            "near_count": len(close),
            "difference_worst": differences[-1][0] if differences else None,
            "difference_worst_endpoint": differences[-1][1] if differences else None,
            "difference_median": median([value for value, _ in differences]),
        }
    return summary, rows, missing


def eco_loss(base, revision):
    """Hold slack that the revision lost on each payload bit, from the worst endpoint of the bit."""
    def by_bit(table):
        bits = {}
        for endpoint, (slack, start, output) in table.items():
            if output or not start.startswith("pl_"):
                continue
            bits[start] = min(bits.get(start, math.inf), slack)
        return bits
    before, after = by_bit(base), by_bit(revision)
    losses = sorted((before[bit] - after[bit], bit) for bit in before if bit in after)
    if not losses:
        fail("no payload bit in both sign-off tables")
    return losses


# power

def power_groups(signoff, pattern):
    figures = json.load(open(readable(signoff / "report.json")))["figures"]
    clock_cells, sequential = set(), set()
    with open(readable(signoff / "power/clocks.log")) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP":
                (clock_cells if fields[1] == "clock" else sequential).add(fields[2])
    if not clock_cells or not sequential:
        fail("power/clocks.log lists no clock or sequential group")
    groups = Counter()
    liberty_macros = 0.0
    total = 0.0
    with open(readable(signoff / "power/instances.tsv")) as table:
        header = next(table).rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"power/instances.tsv: unexpected header {header}")
        for line in table:
            instance, cell, internal, switching, leakage, power = line.rstrip("\n").split("\t")
            milliwatts = float(power) * 1000.0
            total += milliwatts
            if cell.startswith("fakeregfile"):
                liberty_macros += milliwatts
            elif instance in clock_cells:
                groups["clock"] += milliwatts
            elif pattern.search(instance):
                groups["hold"] += milliwatts
            elif instance in sequential:
                groups["registers"] += milliwatts
            else:
                groups["combinational"] += milliwatts
    groups["regfile"] = figures["macro_power_mw"]
    summed = sum(groups.values())
    if abs(summed - figures["power_mw"]) > 0.01:
        fail(f"power groups sum to {summed:.3f} mW, sign-off gives {figures['power_mw']:.3f} mW")
    return dict(groups), figures, liberty_macros, total


def report(args):
    work = Path(args.work)
    signoff = Path(args.signoff)
    pattern = re.compile(args.pattern)
    lines = []

    def say(text=""):
        lines.append(text)

    say(f"hold and power measurement of {args.name}")
    say(f"layout {args.layout}")
    say(f"flow stage {args.grt}")
    say(f"sign-off {signoff}")
    say()

    # 1 hold buffers
    rows, payload_inputs = hold_buffers(args, work)
    by_class = Counter()
    by_type = defaultdict(Counter)
    several = Counter()
    for name, master, served, origin, port in rows:
        chosen = buffer_class(served)
        by_class[chosen] += 1
        by_type[chosen][master] += 1
        kinds = [kind for kind in CLASSES + ["output", "clock"] if served.get(kind)]
        if len(kinds) > 1:
            several["+".join(kinds)] += 1
    cell_types = Counter(master for _, master, _, _, _ in rows)
    per_bit = Counter(port for *_, port in rows if port and port.startswith("pl_"))
    bits = Counter(per_bit.values())
    say(f"hold buffers: {len(rows)}")
    say(f"{'class':20} {'buffers':>8}  cell types")
    for name in CLASSES + ["output", "clock", "none"]:
        if by_class[name]:
            types = ", ".join(f"{master} {count}" for master, count in sorted(by_type[name].items()))
            say(f"{CLASS_NAMES.get(name, name):20} {by_class[name]:8}  {types}")
    say("by cell type: " + ", ".join(f"{master} {count}" for master, count in sorted(cell_types.items())))
    say(f"payload inputs by hold buffers in series from the port: " +
        ", ".join(f"{count} with {buffers}" for buffers, count in sorted(bits.items())) +
        f", {payload_inputs - len(per_bit)} with none")
    if several:
        say("serving several classes (counted in the first): " +
            ", ".join(f"{kinds} {count}" for kinds, count in sorted(several.items())))
    say()

    func_ff, sinks_ff, macro_pins = read_sta(signoff / "timing/func/FF/sta.tsv")
    func_ss, sinks_ss, _ = read_sta(signoff / "timing/func/SS/sta.tsv")
    shift_ff = read_sta(signoff / "timing/shift/FF/sta.tsv")[0]

    # the session against sign-off on the same endpoints
    session = read_flow(work / "signoff_slack.tsv")
    gaps = sorted((abs(session[endpoint] - slack), endpoint, slack) for endpoint, (slack, start, output)
                  in func_ff.items() if not output and endpoint in session)
    if len(gaps) < len(func_ff) * 0.9:
        fail(f"only {len(gaps)} of {len(func_ff)} sign-off endpoints timed in this session")
    close_gaps = [gap for gap in gaps if gap[2] <= args.margin + args.near]
    above = [gap for gap in gaps if gap[0] > 0.5]
    say(f"this session against sign-off, func FF: {len(gaps)} endpoints, largest gap {gaps[-1][0]:.2f} ps"
        f" ({gaps[-1][1]}); {len(above)} above 0.5 ps, least sign-off slack among them"
        f" {min((gap[2] for gap in above), default=0):.1f} ps; largest gap up to {args.margin + args.near:g} ps"
        f" of sign-off slack {close_gaps[-1][0] if close_gaps else 0:.2f} ps")
    say()

    # 2 parts of the hold need
    derated = parse_paths(work / "paths_derated.rpt")
    plain = parse_paths(work / "paths_plain.rpt")
    needs = {}
    means = {}
    for clock in ("clk", "hclk"):
        values = [value for name, value in sinks_ff.values() if name == clock]
        if not values:
            fail(f"no {clock} sinks at FF")
        means[clock] = statistics.mean(values)
    say(f"hold need at FF, func, sign-off parasitics (ps); clock offsets from the sign-off's mean arrival of the"
        f" capturing clock's flops, {means['clk']:.1f} ps on clk and {means['hclk']:.1f} ps on hclk")
    say(f"{'endpoint':16} {'slack':>6} {'hold':>5} {'unc':>4} {'ocv':>5} {'capt':>6} {'launch':>6} {'need':>5}"
        f" {'data':>6} {'hold buf':>8}  pin")
    for label in sorted(derated, key=lambda key: (CLASSES.index(key.rsplit("_", 1)[0]), key)):
        with_derate, without = derated[label], plain.get(label)
        if without is None:
            fail(f"path {label} missing without derate")
        ocv = (without["slack"] - with_derate["slack"])
        clock = sinks_ff.get(with_derate["endpoint"].rsplit("/", 1)[0] + "/CLK", ("clk",))[0]
        capture = without["capture_clock"] - means[clock]
        launch = without["launch_clock"] - means[clock]
        need = with_derate["hold"] + with_derate["uncertainty"] + ocv + (without["capture_clock"] - without["launch_clock"])
        entry = {
            "endpoint": with_derate["endpoint"],
            "startpoint": with_derate["startpoint"],
            "slack": with_derate["slack"],
            "hold": with_derate["hold"],
            "uncertainty": with_derate["uncertainty"],
            "ocv": ocv,
            "capture_offset": capture,
            "launch_offset": launch,
            "need": need,
            "need_with_margin": need + args.margin,
            "data": without["data"],
            "hold_buffers": without["buffers"],
            "hold_buffer_names": without["buffer_names"],
        }
        needs[label] = entry
        say(f"{label:16} {entry['slack']:6.1f} {entry['hold']:5.1f} {entry['uncertainty']:4.1f} {ocv:5.1f}"
            f" {capture:+6.1f} {launch:+6.1f} {need:5.1f} {entry['data']:6.1f} {entry['hold_buffers']:8.1f}"
            f"  {entry['endpoint']}")
    say("need = hold + uncertainty + ocv + capture - launch; the flow repairs to need + margin "
        f"({args.margin:g} ps); data and hold buffers before derate")
    say()

    # 3 flow against sign-off
    flow = read_flow(work / "flow_slack.tsv")
    class_margins = read_margins(args.class_margins, args.margin)
    summary, compared, missing = compare(flow, func_ff, shift_ff, macro_pins, class_margins, args.near)
    say(f"hold slack at FF, flow after repair against sign-off (worse of func and shift), ps; "
        f"difference over endpoints with flow slack up to {args.near:g} ps above the margin of their class, "
        + ", ".join(f"{name} {class_margins[name]:g}" for name in CLASSES))
    say(f"{'class':20} {'count':>6} {'flow worst':>10} {'median':>7} {'sign-off worst':>14} {'median':>7}"
        f" {'near':>5} {'diff worst':>10} {'median':>7}")
    for name in CLASSES:
        if name not in summary:
            continue
        row = summary[name]
        say(f"{CLASS_NAMES[name]:20} {row['count']:6} {ps(row['flow_worst']):>10} {ps(row['flow_median']):>7}"
            f" {ps(row['signoff_worst']):>14} {ps(row['signoff_median']):>7} {row['near_count']:5}"
            f" {ps(row['difference_worst']):>10} {ps(row['difference_median']):>7}")
    for name in CLASSES:
        if name in summary and summary[name]["difference_worst_endpoint"]:
            say(f"  worst difference, {CLASS_NAMES[name]}: {summary[name]['difference_worst_endpoint']}")
    if missing:
        say(f"sign-off endpoints without a flow slack: {missing}")
    with open(work / "compare.tsv", "w") as table:
        table.write("class\tendpoint\tstartpoint\tflow_ps\tsignoff_ps\n")
        for name in CLASSES:
            for endpoint, start, flow_slack, signoff_slack in compared.get(name, []):
                table.write(f"{name}\t{endpoint}\t{start}\t{flow_slack:.3f}\t{signoff_slack:.3f}\n")

    loss = None
    if args.base_signoff:
        base = Path(args.base_signoff)
        base_func = read_sta(base / "timing/func/FF/sta.tsv")[0]
        base_shift = read_sta(base / "timing/shift/FF/sta.tsv")[0]
        losses = eco_loss(
            {key: (min(value[0], base_shift.get(key, value)[0]), value[1], value[2]) for key, value in base_func.items()},
            {key: (min(value[0], shift_ff.get(key, value)[0]), value[1], value[2]) for key, value in func_ff.items()})
        values = [value for value, _ in losses]
        named = dict((bit, value) for value, bit in losses)
        loss = {
            "bits": len(losses),
            "worst": losses[-1][0],
            "worst_bit": losses[-1][1],
            "median": median(values),
            "best": losses[0][0],
            "pl_data_370": named.get("pl_data[370]"),
        }
        say(f"payload hold lost to the revision, sign-off {base} minus this one, per payload bit:")
        say(f"  worst {loss['worst']:.1f} ps on {loss['worst_bit']}, median {loss['median']:.1f} ps, "
            f"least {loss['best']:.1f} ps, over {loss['bits']} bits; pl_data[370] {ps(loss['pl_data_370'])} ps")
    say()

    # 4 clock arrivals
    arrival_rows = {}
    say("clock arrivals of the payload registers against the mean of the clk flops (ps), sign-off clock sinks")
    say(f"{'corner':6} {'mean':>7} {'group':14} {'count':>5} {'least':>6} {'median':>7} {'most':>6}")
    for corner, sinks in (("SS", sinks_ss), ("FF", sinks_ff)):
        clk = [value for clock, value in sinks.values() if clock == "clk"]
        if not clk:
            fail(f"no clk sinks at {corner}")
        mean = statistics.mean(clk)
        for group, key in (("pin registers", "u_input.pin_data["), ("payload", "u_input.payload[")):
            offsets = [value - mean for pin, (clock, value) in sinks.items() if pin.startswith(key)]
            if not offsets:
                fail(f"no {group} sinks at {corner}")
            arrival_rows[f"{corner} {group}"] = {
                "mean": mean, "count": len(offsets),
                "least": min(offsets), "median": median(offsets), "most": max(offsets)}
            say(f"{corner:6} {mean:7.1f} {group:14} {len(offsets):5} {min(offsets):+6.1f} {median(offsets):+7.1f}"
                f" {max(offsets):+6.1f}")
    say()

    # 5 power
    groups, figures, liberty_macros, instances_total = power_groups(signoff, pattern)
    say(f"power at TT on the workload (mW), sign-off total {figures['power_mw']:.2f}")
    for name, label in (("regfile", "register files"), ("clock", "clock network"), ("registers", "registers"),
                        ("combinational", "combinational"), ("hold", "hold buffers")):
        say(f"  {label:16} {groups.get(name, 0.0):8.2f}")
    say(f"  {'sum':16} {sum(groups.values()):8.2f}")
    say(f"register files: {liberty_macros:.2f} mW from their Liberty views and "
        f"{figures['macro_power_mw'] - liberty_macros:.2f} mW that the limits add per macro")

    result = {
        "name": args.name,
        "layout": args.layout,
        "grt": args.grt,
        "signoff": str(signoff),
        "base_signoff": args.base_signoff,
        "margin": args.margin,
        "near": args.near,
        "hold_buffers": {"total": len(rows), "by_class": dict(by_class),
                         "by_type": dict(cell_types), "by_class_type": {k: dict(v) for k, v in by_type.items()},
                         "several": dict(several), "per_payload_input": dict(bits)},
        "session_gap": gaps[-1][0],
        "session_gap_near": close_gaps[-1][0] if close_gaps else None,
        "needs": needs,
        "compare": summary,
        "eco_loss": loss,
        "arrivals": arrival_rows,
        "power": groups,
        "power_mw": figures["power_mw"],
        "hold_slack_ff_ps": figures["hold_slack_func_FF_ns"] * 1000.0,
        "placed_cells": figures.get("placed_cells"),
    }
    (work.parent / "summary.json").write_text(json.dumps(result, indent=1) + "\n")
    (work.parent / "hold_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def margins(args):
    """Margin by class: the worst flow minus sign-off difference near the margin over both revisions,
    and for the payload inputs the base's difference plus the worst bit's loss in the framer-growth revision."""
    base = json.load(open(readable(args.base)))
    eco = json.load(open(readable(args.eco)))
    if not eco.get("eco_loss"):
        fail(f"{args.eco} holds no loss against its base")
    lines = []
    for name in CLASSES:
        rows = [(summary["name"], summary["compare"].get(name)) for summary in (base, eco)]
        rows = [(revision, row) for revision, row in rows if row and row["difference_worst"] is not None]
        if not rows:
            fail(f"no {name} endpoint within {base['near']:g} ps of the margin")
        revision, row = max(rows, key=lambda item: item[1]["difference_worst"])
        difference = row["difference_worst"]
        reason = (f"flow minus sign-off up to {difference:+.1f} ps over {row['near_count']} endpoints "
                  f"within {base['near']:g} ps of the {row['margin']:g} ps margin ({revision})")
        if name == "payload":
            loss = eco["eco_loss"]
            base_difference = base["compare"][name]["difference_worst"]
            if base_difference + loss["worst"] > difference:
                difference = base_difference + loss["worst"]
                reason = (f"flow minus sign-off up to {base_difference:+.1f} ps over "
                          f"{base['compare'][name]['near_count']} endpoints near the margin ({base['name']}) plus "
                          f"{loss['worst']:.1f} ps that the framer-growth revision takes from {loss['worst_bit']} "
                          f"(median bit {loss['median']:.1f} ps)")
        value = max(0, math.ceil(difference - 1e-9))
        lines.append(f"{name} {value} {reason}")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chosen = commands.add_parser("select")
    chosen.add_argument("--signoff", required=True)
    chosen.add_argument("--out", required=True)
    full = commands.add_parser("report")
    full.add_argument("--name", required=True)
    full.add_argument("--work", required=True)
    full.add_argument("--signoff", required=True)
    full.add_argument("--base-signoff")
    full.add_argument("--layout", default="")
    full.add_argument("--grt", default="")
    full.add_argument("--margin", type=float, default=10.0)
    full.add_argument("--near", type=float, default=20.0)
    full.add_argument("--class-margins")
    full.add_argument("--pattern", default=r"(^|_)hold[0-9]+$")
    derived = commands.add_parser("margins")
    derived.add_argument("--base", required=True)
    derived.add_argument("--eco", required=True)
    derived.add_argument("--out")
    args = parser.parse_args()
    {"select": select, "report": report, "margins": margins}[args.command](args)


if __name__ == "__main__":
    main()
