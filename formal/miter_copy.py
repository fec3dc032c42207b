#!/usr/bin/env python3
"""Turn one flat copy of cibch_tx (Yosys JSON) into one side of the survivor miter."""

import argparse
import json
import re
import sys

FLOP_TYPES = {"$dff"}
GATE_CELL = "ICGx1_ASAP7_75t_R"
MACRO_CELLS = {"fakeregfile_64x64", "fakeregfile_128x64"}
FABRIC_CELL = "cibch_ahb_slave"
FABRIC_OUTPUTS = ("hreadyout", "hresp", "hrdata")


def fail(message):
    sys.exit(f"miter_copy: {message}")


def port_name(text):
    return re.sub(r"[^A-Za-z0-9_]+", "_", text).strip("_")


class Copy:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        used = [bit for net in self.netnames.values() for bit in net["bits"] if isinstance(bit, int)]
        used += [bit for port in self.ports.values() for bit in port["bits"] if isinstance(bit, int)]
        self.next_bit = max(used) + 1
        self.next_cell = 0

    def new_bits(self, width, name=None, init=None):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        if name:
            attributes = {"init": "0" * width} if init == 0 else {}
            self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": attributes}
        return bits

    def add_cell(self, kind, parameters, connections, directions):
        name = f"$formal${kind[1:]}${self.next_cell}"
        self.next_cell += 1
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def gate(self, kind, a, b):
        y = self.new_bits(len(a))
        self.add_cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b),
                             "Y_WIDTH": len(a)},
                      {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def mux(self, a, b, select):
        y = self.new_bits(len(a))
        self.add_cell("$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": [select], "Y": y},
                      {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def flop(self, d, q):
        self.add_cell("$ff", {"WIDTH": len(d)}, {"D": d, "Q": q}, {"D": "input", "Q": "output"})

    def add_port(self, name, direction, bits):
        if name in self.ports:
            fail(f"port {name} exists already")
        self.ports[name] = {"direction": direction, "bits": bits}

    def replace_bits(self, mapping):
        for cell in self.cells.values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    cell["connections"][pin] = [mapping.get(bit, bit) for bit in bits]
        for port in self.ports.values():
            if port["direction"] == "output":
                port["bits"] = [mapping.get(bit, bit) for bit in port["bits"]]


def public_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", default="cibch_tx")
    parser.add_argument("--name", required=True, help="module name of this side")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--tie", action="append", default=[], help="input held at 0 or 1, as NAME=0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        fail(f"no module {args.top}")
    module = design["modules"][args.top]
    copy = Copy(module)
    names = public_names(module)
    clock = module["ports"]["clk"]["bits"][0]
    report = []

    # every other module must be a box that is handled below
    for name, other in design["modules"].items():
        if name != args.top and not other.get("attributes", {}).get("blackbox"):
            fail(f"module {name} is not flattened")

    # clock gates become enables
    gate_enable = {}
    for name, cell in list(copy.cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        if pins["CLK"] != [clock]:
            fail(f"clock gate {name} is not on clk")
        gate_enable[pins["GCLK"][0]] = copy.gate("$or", pins["ENA"], pins["SE"])[0]
        del copy.cells[name]
    report.append(f"clock gates modelled as enables: {len(gate_enable)}")

    # register files: the read register stays, the array becomes a word shared by both sides
    macros = 0
    for name, cell in sorted(copy.cells.items()):
        if cell["type"] not in MACRO_CELLS:
            continue
        pins = cell["connections"]
        if pins["rclk"] != [clock] or pins["wclk"] != [clock]:
            fail(f"register file {name} is not on clk")
        label = port_name(name.replace("u_store.", "").replace(".u_regfile", "").replace(".u_macro", ""))
        word = copy.new_bits(len(pins["rdata_out"]))
        copy.add_port(f"memory_word__{label}", "input", word)
        cell["type"] = "$formal_read"
        cell["formal_read"] = {"word": word, "enable": pins["ren_in"][0], "data": pins["rdata_out"]}
        enable = pins["wen_in"]
        copy.add_port(f"macro__{label}__raddr", "output", pins["raddr_in"])
        copy.add_port(f"macro__{label}__wen", "output", enable)
        for pin in ("waddr_in", "wdata_in", "wmask_in"):
            masked = copy.gate("$and", pins[pin], enable * len(pins[pin]))
            copy.add_port(f"macro__{label}__{pin[:-3]}_written", "output", masked)
        macros += 1
    report.append(f"register files cut at their pins: {macros}")

    # the fabric side is cut at its ports
    fabric = [name for name, cell in copy.cells.items() if cell["type"] == FABRIC_CELL]
    if len(fabric) != 1:
        fail(f"expected one {FABRIC_CELL}, found {len(fabric)}")
    cell = copy.cells.pop(fabric[0])
    input_bits = {bit for port in copy.ports.values() if port["direction"] == "input" for bit in port["bits"]}
    for pin, bits in sorted(cell["connections"].items()):
        if cell["port_directions"][pin] == "output":
            copy.add_port(f"fabric__{pin}", "input", bits)
        elif not set(bits) <= input_bits:
            copy.add_port(f"to_fabric__{pin}", "output", bits)
    for port in FABRIC_OUTPUTS:
        del copy.ports[port]
    report.append("fabric side cut at " + ", ".join(sorted(cell["connections"])))

    # functional mode: scan_en opens every clock gate, so it is held
    for item in args.tie:
        name, _, value = item.partition("=")
        if name not in module["ports"] or value not in ("0", "1"):
            fail(f"cannot hold {item}")
        copy.replace_bits({bit: value for bit in module["ports"][name]["bits"]})
        report.append(f"{name} held at {value}")

    # reset sequence: rst_n is held low for the first cycles after power-up
    environment = []
    done = ["1"]
    previous = ["1"]
    for step in range(args.reset_cycles):
        stage = copy.new_bits(1, f"formal_reset_count[{step}]", init=0)
        environment.append((previous, stage))
        previous = stage
        done = stage
    reset = module["ports"]["rst_n"]["bits"]
    held = copy.new_bits(1)
    copy.replace_bits({reset[0]: held[0]})
    copy.add_cell("$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                  {"A": reset, "B": done, "Y": held}, {"A": "input", "B": "input", "Y": "output"})

    # power-up: every register takes a value from an input shared by both sides
    powered = copy.new_bits(1, "formal_powered", init=0)
    environment.append((["1"], powered))

    flops = 0
    seen = set()
    for name, cell in sorted(copy.cells.items()):
        if cell["type"] == "$formal_read":
            read = cell.pop("formal_read")
            enable, d, q = read["enable"], read["word"], read["data"]
        elif cell["type"] in FLOP_TYPES:
            if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
                fail(f"{name} is not on a rising edge")
            pins = cell["connections"]
            edge = pins["CLK"][0]
            if edge == clock:
                enable = None
            elif edge in gate_enable:
                enable = gate_enable[edge]
            else:
                fail(f"{name} is clocked by {names.get(edge, edge)}")
            d, q = pins["D"], pins["Q"]
        elif cell["type"].startswith("$") and cell["type"] not in ("$scopeinfo",):
            if re.search(r"(dff|latch|ff|mem|sr)", cell["type"]):
                fail(f"{name} of type {cell['type']} is not handled")
            continue
        else:
            if cell["type"] != "$scopeinfo":
                fail(f"cell {name} of type {cell['type']} is left")
            continue

        del copy.cells[name]
        label = port_name(names.get(q[0], name))
        while label in seen:
            label += "_"
        seen.add(label)
        state = copy.new_bits(len(q), f"formal_state__{label}", init=0)
        start = copy.new_bits(len(q))
        copy.add_port(f"power_up__{label}", "input", start)
        copy.add_cell("$mux", {"WIDTH": len(q)}, {"A": start, "B": state, "S": powered, "Y": q},
                      {"A": "input", "B": "input", "S": "input", "Y": "output"})
        next_state = d if enable is None else copy.mux(q, d, enable)
        copy.flop(next_state, state)
        flops += len(q)
    report.append(f"register bits with a shared power-up value: {flops}")

    for d, q in environment:
        copy.flop(d, q)
    report.append(f"reset held low for the first {args.reset_cycles} cycles")

    # boxes that were removed are dropped from the design
    design["modules"] = {args.name: module}
    module.setdefault("attributes", {})["top"] = "00000000000000000000000000000001"
    with open(args.out, "w") as handle:
        json.dump(design, handle)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
