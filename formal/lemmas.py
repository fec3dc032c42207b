#!/usr/bin/env python3
"""Add the invariants of the survivor miter to its output, so that they are proved with it."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from miter_copy import Copy  # noqa: E402

GROUPS = 6
LANES = 2


# A data register may differ between the sides only where the next stage does not read it, so
# each is compared where the reading stage's valid bit or write enable is 1.
def lemmas(pair_lines):
    valid = "u_input.stage_valid"
    listed = [
        ("u_input.payload", [(valid, 1)]),
        ("u_output.payload_delayed", [(valid, 2)]),
        ("u_output.g_three.payload_extra", [(valid, 3)]),
    ]
    for lane in range(LANES):
        listed += [
            (f"g_lane[{lane}].u_parity.payload_partial", [(valid, 2)]),
            (f"g_lane[{lane}].u_parity.old_partial", [(valid, 2)]),
            (f"g_lane[{lane}].u_parity.parity", [(valid, 3)]),
        ]
        for group in range(1, GROUPS):
            line = lane * (GROUPS - 1) + group - 1
            prefix = f"u_store.g_lane[{lane}].g_line[{group}].u_line"
            if line in pair_lines:
                enable = f"u_sequencer.g_line[{line}].g_pair.line_write_enable"
                # only one macro of a pair reads, so the other keeps its read register: those are
                # left to agree in every cycle
                listed.append((f"{prefix}.write_data", [(enable, 0), (enable, 1)]))
            else:
                enable = f"u_sequencer.g_line[{line}].g_single.line_write_enable"
                listed.append((f"{prefix}.write_data", [(enable, 0)]))
                listed.append((f"{prefix}.g_single.read_data", [(valid, 0)]))
            listed.append((f"{prefix}.old_group", [(valid, 1)]))
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--miter", required=True, help="flat miter in Yosys JSON")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.miter) as handle:
        design = json.load(handle)
    module = design["modules"]["miter"]
    copy = Copy(module)
    nets = module["netnames"]
    report = []

    def bits(side, name):
        net = nets.get(f"{side}.{name}")
        if net is None:
            sys.exit(f"lemmas: no net {side}.{name}")
        return net["bits"]

    def reduce_or(signals):
        flat = [bit for signal in signals for bit in signal]
        result = copy.new_bits(1)
        copy.add_cell("$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(flat), "Y_WIDTH": 1}, {"A": flat, "Y": result},
                      {"A": "input", "Y": "output"})
        return result[0]

    def any_of(signals):
        result = signals[0]
        for signal in signals[1:]:
            result = copy.gate("$or", result, signal)
        return result

    lines = sorted({int(match.group(1)) for name in nets
                    for match in [re.match(r"gold\.u_sequencer\.g_line\[(\d+)\]\.g_pair\.", name)] if match})
    singles = sorted({int(match.group(1)) for name in nets
                      for match in [re.match(r"gold\.u_sequencer\.g_line\[(\d+)\]\.g_single\.", name)] if match})
    violations = []

    # the register behind each effective value: the power-up multiplexer's output
    state_of = {}
    for cell in module["cells"].values():
        if cell["type"] == "$mux":
            data = cell["connections"]["B"]
            for bit, effective in zip(data, cell["connections"]["Y"]):
                state_of[effective] = bit
    state_nets = {name: net["bits"] for name, net in nets.items() if re.match(r"(gold|gate)\.formal_state__", name)}
    covered = set()

    # guarded agreement of the data registers
    for register, guard in lemmas(lines):
        golden = bits("gold", register)
        changed = bits("gate", register)
        covered.update(state_of.get(bit) for bit in golden)
        enable = any_of([[bits("gold", net)[bit]] for net, bit in guard])
        differ = copy.gate("$xor", golden, changed)
        masked = copy.gate("$and", differ, enable * len(differ))
        violations.append([reduce_or([masked])])
        report.append(f"{register} ({len(golden)} bits) agrees where "
                      + " or ".join(f"{net}[{bit}]" for net, bit in guard) + " is 1")

    # flop-line entries: entry j agrees once row j of the period is written
    first_period = bits("gold", "u_sequencer.read_first_period")
    write_row = bits("gold", "u_sequencer.write_row")
    for lane in range(LANES):
        for entry in range(4):
            register = f"u_store.g_lane[{lane}].u_flop_line.g_entry[{entry}].entry_data"
            golden = bits("gold", register)
            changed = bits("gate", register)
            covered.update(state_of.get(bit) for bit in golden)
            # written: write_row > entry, or the first period is over
            above = [bit for bit in write_row[2:]]
            if entry < 3:
                low = write_row[:2]
                value = [format(entry, "02b")[1], format(entry, "02b")[0]]
                greater = copy.new_bits(1)
                copy.add_cell("$gt", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 2, "B_WIDTH": 2, "Y_WIDTH": 1},
                              {"A": low, "B": value, "Y": greater},
                              {"A": "input", "B": "input", "Y": "output"})
                above = above + greater
            not_first = copy.new_bits(1)
            copy.add_cell("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": first_period, "Y": not_first},
                          {"A": "input", "Y": "output"})
            enable = any_of([[bit] for bit in above] + [not_first])
            differ = copy.gate("$xor", golden, changed)
            masked = copy.gate("$and", differ, enable * len(differ))
            violations.append([reduce_or([masked])])
            report.append(f"{register} agrees where row {entry} of the period is written")

    # every other register agrees in both sides
    others = 0
    for name, golden in sorted(state_nets.items()):
        if not name.startswith("gold.") or "gate." + name[5:] not in state_nets:
            continue
        if any(bit in covered for bit in golden):
            continue
        differ = copy.gate("$xor", golden, state_nets["gate." + name[5:]])
        violations.append([reduce_or([differ])])
        others += 1
    report.append(f"the other {others} registers agree")

    # the reduction-stage row leads the write-stage row by the rows in stages 2 and 3
    read_row = bits("gold", "u_sequencer.read_row")
    valid = bits("gold", "u_input.stage_valid")
    in_flight = copy.new_bits(8)
    copy.add_cell("$add", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 8},
                  {"A": [valid[2]], "B": [valid[3]], "Y": in_flight}, {"A": "input", "B": "input", "Y": "output"})
    expected = copy.new_bits(8)
    copy.add_cell("$add", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 8, "B_WIDTH": 8, "Y_WIDTH": 8},
                  {"A": write_row, "B": in_flight, "Y": expected}, {"A": "input", "B": "input", "Y": "output"})
    differ = copy.gate("$xor", read_row, expected)
    violations.append([reduce_or([differ])])
    report.append("u_sequencer.read_row equals u_sequencer.write_row plus the valid bits of stages 2 and 3")

    # every single macro's read enable register is pl_ready, as both load ready_next
    ready = bits("gold", "u_input.pl_ready")
    for line in singles:
        enable = bits("gold", f"u_sequencer.g_line[{line}].g_single.line_read_enable")
        violations.append(copy.gate("$xor", enable, ready))
        report.append(f"u_sequencer.g_line[{line}].g_single.line_read_enable equals u_input.pl_ready")

    # claimed from cycle 4 on: every reset sequence holds rst_n low from power-up for at least
    # four cycles, so cycle 3 is a core reset cycle, and each invariant holds after one
    start = bits("gold", "formal_reset_count[3]")
    broken = copy.gate("$and", [reduce_or(violations)], start)
    trigger = module["ports"]["trigger"]["bits"]
    strengthened = copy.gate("$or", trigger, broken)
    module["ports"]["trigger"] = {"direction": "output", "bits": strengthened}
    nets["output_trigger"] = nets.pop("trigger")
    nets["trigger"] = {"hide_name": 0, "bits": strengthened, "attributes": {}}
    report.append(f"{len(violations)} invariants, claimed from cycle 4")

    with open(args.out, "w") as handle:
        json.dump(design, handle)

    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
