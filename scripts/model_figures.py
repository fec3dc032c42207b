#!/usr/bin/env python3
"""Largest table entry of each port group's arcs in a block's timing model."""
import argparse
import re
import sys

ARCS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock to output",
}
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def fail(message):
    print(f"FAIL model figures: {message}")
    sys.exit(1)


def groups(text, start, end):
    """(name, argument, body start, body end) of each group directly inside text[start:end]."""
    found = []
    position = start
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index, end)
            if not brace:
                fail("unbalanced braces")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        found.append((match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1))
        position = index


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", text)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--ports", nargs="+", required=True, help="port groups, such as pl_data pl_valid")
    args = parser.parse_args()
    text = open(args.liberty).read()

    figures = {}
    library = groups(text, 0, len(text))
    cells = [group for group in library if group[0] == "library"]
    if len(cells) != 1:
        fail(f"{args.liberty}: want one library group")
    for kind, name, body_start, body_end in groups(text, cells[0][2], cells[0][3]):
        if kind != "cell":
            continue
        pins = []
        for group in groups(text, body_start, body_end):
            if group[0] == "bus":
                pins += [inner for inner in groups(text, group[2], group[3]) if inner[0] == "pin"]
            elif group[0] == "pin":
                pins.append(group)
        for _, pin, pin_start, pin_end in pins:
            port = re.sub(r"\[\d+\]$", "", pin)
            if port not in args.ports:
                continue
            for timing in groups(text, pin_start, pin_end):
                if timing[0] != "timing":
                    continue
                body = text[timing[2]:timing[3]]
                arc = ARCS.get(attribute(body, "timing_type"))
                if not arc:
                    continue
                related = attribute(body, "related_pin")
                values = []
                for table in groups(text, timing[2], timing[3]):
                    if table[0] in TABLES:
                        values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                                                        text[table[2]:table[3]].split("values", 1)[-1])]
                if not values:
                    fail(f"{pin}: {arc} arc has no table")
                key = (port, arc, related)
                figures[key] = max(figures.get(key, values[0]), max(values))

    missing = [port for port in args.ports if not any(key[0] == port for key in figures)]
    if missing:
        fail(f"{args.liberty}: no arcs for {', '.join(missing)}")
    for (port, arc, related), value in sorted(figures.items()):
        print(f"{port:10s} {arc:16s} {related:6s} {value:8.1f}")


if __name__ == "__main__":
    main()
