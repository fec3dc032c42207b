#!/usr/bin/env python3
import argparse
import re
import sys

# registers of the core-bound handshake, by the name that synthesis gives them
REGISTERS = re.compile(
    r"^u_ahb\.(fabric_flag|core_flag_return|request|state\[\d\]|"
    r"u_(acknowledge|fabric_flag_return|flag)_sync\.(stage1|synced))\$"
    r"|^u_control\.(core_flag|core_reset_recorded|acknowledge|fabric_flag_return|"
    r"u_(request|flag|fabric_flag)_sync\.(stage1|synced))\$")
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")


def registers(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and REGISTERS.match(match.group(2)):
                found[match.group(2)] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description="data and output pins of the handshake's registers")
    parser.add_argument("--netlist", action="append", required=True, help="every netlist must hold each register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sets = [registers(path) for path in args.netlist]
    names = sorted(sets[0])
    if len(names) < 20:
        print(f"FAIL only {len(names)} handshake registers in {args.netlist[0]}")
        return 1
    for path, found in zip(args.netlist[1:], sets[1:]):
        missing = [name for name in names if name not in found]
        if missing:
            print(f"FAIL {path} lacks {', '.join(missing)}")
            return 1

    with open(args.out, "w") as handle:
        for name in names:
            if not sets[0][name].startswith(("SDFH", "DFFH")):
                print(f"FAIL {name} is a {sets[0][name]}")
                return 1
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            # a first stage's data path is a crossing, whose hold is a false path
            mark = "\tsetup" if ".stage1$" in name else ""
            handle.write(f"{escaped}/D{mark}\n{escaped}/QN\n")
    print(f"{len(names)} handshake registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
