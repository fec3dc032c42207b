#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser(description="sign-off configurations whose handshake run leaves out the named cases")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--leave-out", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("configs", nargs="+", help="CONFIG.toml:NEW_NAME")
    return parser.parse_args()


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)

    # the cases file without the named cases
    kept = []
    left_out = set()
    with open(args.cases) as handle:
        for line in handle:
            name = re.match(r"name=(\S+)", line)
            if name and name.group(1) in args.leave_out:
                left_out.add(name.group(1))
                continue
            kept.append(line)
    missing = set(args.leave_out) - left_out
    if missing:
        sys.exit(f"no such case: {' '.join(sorted(missing))}")
    cases = os.path.join(args.out, os.path.basename(args.cases))
    with open(cases, "w") as handle:
        handle.writelines(kept)

    # a design description and a configuration for each
    for item in args.configs:
        config, name = item.split(":")
        with open(config) as handle:
            text = handle.read()
        design_path = re.search(r'^design = "([^"]+)"', text, re.M).group(1)
        with open(design_path) as handle:
            design = json.load(handle)
        bench = design["bench"]
        runs = [run.replace(f"+cases={args.cases}", f"+cases={cases}") for run in bench["plusargs"]]
        if runs == bench["plusargs"]:
            sys.exit(f"{design_path}: no run reads {args.cases}")
        bench["plusargs"] = runs
        bench["data"] = [cases if path == args.cases else path for path in bench["data"]]
        new_design = os.path.join(args.out, f"design_{name}.json")
        with open(new_design, "w") as handle:
            json.dump(design, handle, indent=2)
        text = re.sub(r'^name = "[^"]+"', f'name = "{name}"', text, count=1, flags=re.M)
        text = re.sub(r'^design = "[^"]+"', f'design = "{new_design}"', text, count=1, flags=re.M)
        with open(os.path.join(args.out, f"{name}.toml"), "w") as handle:
            handle.write(text)
        print(f"{name}: {config} with {len(left_out)} cases left out")


if __name__ == "__main__":
    sys.exit(main())
