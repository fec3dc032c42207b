#!/usr/bin/env python3
"""Encode an AIGER model in three-valued logic, gate by gate, with the inputs of one port unknown.
The output is one property that is 1 where some output of the model is unknown."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"three_valued: {message}")


def read_ascii(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    header = lines[0].split()
    if header[0] != "aag" or len(header) != 6:
        fail(f"{path} is not an ASCII AIGER file without extensions")
    _, inputs, latches, outputs, ands = (int(field) for field in header[1:])
    position = 1
    input_literals = [int(lines[position + index]) for index in range(inputs)]
    position += inputs
    latch_lines = [[int(field) for field in lines[position + index].split()] for index in range(latches)]
    position += latches
    output_literals = [int(lines[position + index]) for index in range(outputs)]
    position += outputs
    gates = [[int(field) for field in lines[position + index].split()] for index in range(ands)]
    position += ands
    symbols = {}
    for line in lines[position:]:
        match = re.match(r"([ilo])(\d+) (.*)", line)
        if match:
            symbols[(match.group(1), int(match.group(2)))] = match.group(3)
    return input_literals, latch_lines, output_literals, gates, symbols


class Writer:
    """AIG under construction, with constant folding and structural hashing."""

    def __init__(self, inputs, latches):
        self.inputs = inputs
        self.latches = latches
        self.gates = []
        self.table = {}

    def variable_of_input(self, index):
        return 2 * (index + 1)

    def variable_of_latch(self, index):
        return 2 * (self.inputs + index + 1)

    def conjunction(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        key = (max(a, b), min(a, b))
        if key not in self.table:
            self.table[key] = 2 * (self.inputs + self.latches + len(self.gates) + 1)
            self.gates.append(key)
        return self.table[key]

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1

    def write(self, path, latch_next, outputs):
        variables = self.inputs + self.latches + len(self.gates)
        with open(path, "wb") as handle:
            handle.write(f"aig {variables} {self.inputs} {self.latches} {len(outputs)} {len(self.gates)}\n".encode())
            for literal in latch_next:
                handle.write(f"{literal}\n".encode())
            for literal in outputs:
                handle.write(f"{literal}\n".encode())
            for index, (first, second) in enumerate(self.gates):
                left = 2 * (self.inputs + self.latches + index + 1)
                for delta in (left - first, first - second):
                    while delta >= 0x80:
                        handle.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    handle.write(bytes([delta]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--aag", required=True, help="ASCII AIGER model with symbols, every latch starting at 0")
    parser.add_argument("--unknown", required=True, help="input port whose bits are unknown in every cycle")
    parser.add_argument("--out", required=True, help="binary AIGER file of the property")
    args = parser.parse_args()

    input_literals, latch_lines, output_literals, gates, symbols = read_ascii(args.aag)
    if any(len(line) > 2 and line[2] != 0 for line in latch_lines):
        fail("a latch does not start at 0")
    unknown = [index for index in range(len(input_literals))
               if re.fullmatch(re.escape(args.unknown) + r"(\[\d+\])?", symbols.get(("i", index), ""))]
    if not unknown:
        fail(f"no input named {args.unknown}")

    # every latch has a value and an unknown flag, both starting at 0
    writer = Writer(len(input_literals), 2 * len(latch_lines))
    value = {0: 0}
    flag = {0: 0}
    for index, literal in enumerate(input_literals):
        value[literal] = writer.variable_of_input(index)
        flag[literal] = 1 if index in unknown else 0
    for index, line in enumerate(latch_lines):
        value[line[0]] = writer.variable_of_latch(index)
        flag[line[0]] = writer.variable_of_latch(len(latch_lines) + index)

    def value_of(literal):
        return value[literal & ~1] ^ (literal & 1)

    def flag_of(literal):
        return flag[literal & ~1]

    # an AND output is unknown where both inputs are, or one is and the other is 1
    for left, first, second in gates:
        value[left] = writer.conjunction(value_of(first), value_of(second))
        both = writer.conjunction(flag_of(first), flag_of(second))
        first_only = writer.conjunction(flag_of(first), value_of(second))
        second_only = writer.conjunction(flag_of(second), value_of(first))
        flag[left] = writer.disjunction(both, writer.disjunction(first_only, second_only))

    latch_next = [value_of(line[1]) for line in latch_lines] + [flag_of(line[1]) for line in latch_lines]
    property_literal = 0
    for literal in output_literals:
        property_literal = writer.disjunction(property_literal, flag_of(literal))
    writer.write(args.out, latch_next, [property_literal])
    print(f"{len(unknown)} unknown input bits, {len(output_literals)} output bits, "
          f"{len(writer.gates)} gates from {len(gates)}")


if __name__ == "__main__":
    main()
