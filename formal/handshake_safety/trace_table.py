#!/usr/bin/env python3
import argparse
import gzip
import sys

# the handshake's flops and synchronizer outputs, by the end of their name in the check
COLUMNS = [
    ("clk", "clk"), ("hclk", "hclk"), ("rst_n", "rst_n"), ("hresetn", "hresetn"),
    ("core_reset", "u_part.core_reset"), ("core_flag", "u_control.core_flag"),
    ("recorded", "u_control.core_reset_recorded"), ("ack", "u_part.acknowledge"), ("request", "u_part.request"),
    ("fabric_flag", "u_ahb.fabric_flag"), ("return", "u_ahb.core_flag_return"),
    ("fabric_return", "u_control.fabric_flag_return"), ("state", "u_ahb.state"),
    ("c.request", "u_control.u_request_sync.synced"), ("c.return", "u_control.u_flag_sync.synced"),
    ("c.fabric_flag", "u_control.u_fabric_flag_sync.synced"), ("f.ack", "u_ahb.u_acknowledge_sync.synced"),
    ("f.core_flag", "u_ahb.u_flag_sync.synced"), ("f.fabric_return", "u_ahb.u_fabric_flag_return_sync.synced"),
    ("take", "safety_check.take"), ("end_okay", "safety_check.end_okay"), ("end_error", "safety_check.end_error"),
]


def main():
    parser = argparse.ArgumentParser(description="one row per step of a property check trace")
    parser.add_argument("vcd")
    parser.add_argument("--last", type=int, default=0, help="print only the last steps")
    args = parser.parse_args()
    opener = gzip.open if args.vcd.endswith(".gz") else open
    with opener(args.vcd, "rt") as handle:
        lines = handle.read().splitlines()

    scope, chosen = [], {}
    for line in lines:
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            parts = line.split()
            name = ".".join(scope + [parts[4]])
            for label, suffix in COLUMNS:
                if name == suffix or name.endswith("." + suffix):
                    depth = name.count(".")
                    if label not in chosen or depth < chosen[label][1]:
                        chosen[label] = (parts[3], depth)
    # a check of one property alone may leave the other monitors out of the trace
    missing = [label for label, _ in COLUMNS if label not in chosen]
    if missing:
        print(f"not in the trace, shown as '-': {' '.join(missing)}", file=sys.stderr)

    by_id = {}
    for label, (ident, _) in chosen.items():
        by_id.setdefault(ident, []).append(label)
    values, steps, time = {}, [], None
    for line in lines:
        if line.startswith("#"):
            if time is not None:
                steps.append((time, dict(values)))
            time = int(line[1:])
        elif time is not None and line[:1] in "01xz" and line[1:] in by_id:
            for label in by_id[line[1:]]:
                values[label] = line[0]
        elif time is not None and line.startswith("b"):
            value, ident = line.split()
            for label in by_id.get(ident, []):
                values[label] = value[1:]
    if time is not None:
        steps.append((time, dict(values)))

    # the trace writes each step twice, at its start and its middle
    rows = steps[::2]
    rows = rows[-args.last:] if args.last else rows
    labels = [label for label, _ in COLUMNS]
    print("step " + " ".join(labels))
    for number, (_, row) in enumerate(rows, start=len(steps[::2]) - len(rows)):
        print(f"{number:4d} " + " ".join(f"{row.get(label, '-' if label in missing else '?'):>{len(label)}}" for label in labels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
