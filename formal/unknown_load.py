#!/usr/bin/env python3
"""Build the one-copy model of a survivor in which a register loads an unknown value, and its
property that no output is ever unknown."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from miter_copy import Copy  # noqa: E402
from trace_outputs import read_vcd, values  # noqa: E402


def fail(message):
    sys.exit(f"unknown_load: {message}")


def fresh_copy(module):
    # bits that cells added have no name, so every connection counts
    copy = Copy(module)
    used = [bit for cell in module["cells"].values() for bits in cell["connections"].values()
            for bit in bits if isinstance(bit, int)]
    copy.next_bit = max([copy.next_bit - 1] + used) + 1
    return copy


def drivers(module):
    driver = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, cell)
    return driver


def net_bit(nets, text):
    match = re.fullmatch(r"(~?)(.+?)(?:\[(\d+)\])?", text)
    inverted, name, index = match.group(1), match.group(2), int(match.group(3) or 0)
    if name not in nets:
        fail(f"no net {name}")
    return nets[name]["bits"][index], bool(inverted)


def mark(args):
    with open(args.side) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))
    copy = fresh_copy(module)
    nets = module["netnames"]
    driver = drivers(module)

    # register value -> power-up multiplexer -> state flop -> load multiplexer
    value = nets[args.register]["bits"]
    _, power_up = driver[value[0]]
    if power_up["type"] != "$mux" or power_up["connections"]["Y"] != value:
        fail(f"{args.register} is not a register of the side")
    state = power_up["connections"]["B"]
    _, flop = driver[state[0]]
    if flop["type"] != "$ff" or flop["connections"]["Q"] != state:
        fail(f"{args.register} has no state flop")
    _, load = driver[flop["connections"]["D"][0]]
    if load["type"] != "$mux" or load["connections"]["Y"] != flop["connections"]["D"] \
            or load["connections"]["A"] != value:
        fail(f"{args.register} has no load enable")

    # the load enable must be the clock gate's enable that the mutant changes
    select = load["connections"]["S"][0]
    _, gate = driver[select]
    enable, _ = net_bit(nets, args.gate_enable)
    if gate["type"] != "$or" or gate["connections"]["A"] != [enable] or gate["connections"]["B"] != ["0"]:
        fail(f"the load enable of {args.register} is not {args.gate_enable} with scan_en at 0")
    readers = [name for name, cell in module["cells"].items() if cell is not load
               and any(select in bits for pin, bits in cell["connections"].items()
                       if cell["port_directions"].get(pin) == "input")]
    if readers:
        fail(f"the clock gate of {args.register} also enables {', '.join(readers)}")

    # known load: the input of the register, unknown value otherwise
    known, inverted = net_bit(nets, args.known)
    if inverted:
        negated = copy.new_bits(1)
        copy.add_cell("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": [known], "Y": negated},
                      {"A": "input", "Y": "output"})
        known = negated[0]
    if args.unknown_input:
        unknown = copy.new_bits(len(value))
        copy.add_port(args.unknown_input, "input", unknown)
    else:
        unknown = ["x"] * len(value)
    load["connections"]["A"] = unknown
    load["connections"]["S"] = [known]

    with open(args.out, "w") as handle:
        json.dump(design, handle)
    print(f"{args.register} ({len(value)} bits) loads its input where {args.known} is 1 and an unknown value elsewhere")


def prove_outputs(args):
    with open(args.model) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))
    copy = fresh_copy(module)
    ports = module["ports"]

    # inputs are never unknown, and every output's unknown mask goes to one property output
    tied = {}
    masks = []
    names = []
    for name in sorted(ports):
        port = ports[name]
        if not name.endswith("_x"):
            continue
        if port["direction"] == "input":
            tied.update({bit: "0" for bit in port["bits"]})
            del ports[name]
        else:
            masks += port["bits"]
            names.append(name)
    for name in list(ports):
        if ports[name]["direction"] == "output":
            del ports[name]
    if not masks:
        fail("the model has no unknown masks")
    copy.replace_bits(tied)
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [tied.get(bit, bit) for bit in bits]

    trigger = copy.new_bits(1)
    copy.add_cell("$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(masks), "Y_WIDTH": 1}, {"A": masks, "Y": trigger},
                  {"A": "input", "Y": "output"})
    ports["trigger"] = {"direction": "output", "bits": trigger}
    module["netnames"]["trigger"] = {"hide_name": 0, "bits": trigger, "attributes": {}}

    with open(args.out, "w") as handle:
        json.dump(design, handle)
    with open(os.path.join(os.path.dirname(os.path.abspath(args.out)), "masks.txt"), "w") as handle:
        handle.write("\n".join(sorted(names)) + "\n")
    print(f"{len(tied)} input bits known, {len(masks)} output bits checked")


def flagged(args):
    steps, changes = read_vcd(args.vcd)
    trigger = values(steps, changes, f"{args.top}.trigger")
    if "1" not in trigger:
        fail("the replay never sets the property output, so the counterexample is not confirmed")
    with open(args.masks) as handle:
        names = [line.strip() for line in handle if line.strip()]

    lines = [f"property output per cycle: {' '.join(value or '?' for value in trigger)}"]
    for name in names:
        mask = values(steps, changes, f"{args.top}.{name}")
        cycles = [index for index, value in enumerate(mask) if value and "1" in value]
        if cycles:
            first = cycles[0]
            lines.append(f"{name[:-2]} unknown from cycle {first} in {mask[first].count('1')} bits, "
                         f"in {len(cycles)} of {len(steps)} cycles")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("mark", help="let a register load an unknown value outside a condition")
    step.add_argument("--side", required=True, help="unmutated side in Yosys JSON")
    step.add_argument("--register", required=True)
    step.add_argument("--gate-enable", required=True, help="clock gate enable of the register")
    step.add_argument("--known", required=True, help="bit, as NET[INDEX] or ~NET[INDEX], where the load is known")
    step.add_argument("--unknown-input", help="take the unknown value from a new input port of this name, not x")
    step.add_argument("--out", required=True)
    step = steps.add_parser("property", help="tie the inputs' unknown masks and collect the outputs'")
    step.add_argument("--model", required=True, help="model after xprop -split-ports")
    step.add_argument("--out", required=True)
    step = steps.add_parser("flagged", help="list the outputs that a replayed counterexample leaves unknown")
    step.add_argument("--vcd", required=True)
    step.add_argument("--masks", required=True, help="names of the output masks, one a line")
    step.add_argument("--top", default="side_none")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    {"mark": mark, "property": prove_outputs, "flagged": flagged}[args.step](args)


if __name__ == "__main__":
    main()
