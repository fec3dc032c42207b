#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser(description="copy of a VCD file with the signals whose names match")
    parser.add_argument("vcd")
    parser.add_argument("--keep", action="append", required=True, help="regular expression on the dotted name")
    parser.add_argument("--output", required=True, help="written with gzip where it ends in .gz")
    return parser.parse_args()


def main():
    args = parse_args()
    patterns = [re.compile(text) for text in args.keep]
    scope = []
    kept = set()
    header = []
    names = []

    # header: scopes and variables
    with open(args.vcd) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["$scope"]:
                scope.append(words[2])
                header.append(line)
            elif words[:1] == ["$upscope"]:
                scope.pop()
                header.append(line)
            elif words[:1] == ["$var"]:
                name = ".".join(scope + [words[4]])
                if any(pattern.search(name) for pattern in patterns):
                    kept.add(words[3])
                    names.append(name)
                    header.append(line)
            elif words[:1] == ["$enddefinitions"]:
                header.append(line)
                break
            elif words[:1] in (["$version"], ["$date"]):
                # the writer's name and date stay out, so that the copy depends on the signals alone
                while "$end" not in words:
                    words = next(source).split()
            else:
                header.append(line)
        if not kept:
            sys.exit("no signal matches")

        # value changes of the kept signals, and the times at which any of them changes
        opener = gzip.open if args.output.endswith(".gz") else open
        with opener(args.output, "wt") as target:
            target.write("".join(header))
            time_line = None
            for line in source:
                if line.startswith("#"):
                    time_line = line
                    continue
                words = line.split()
                if not words:
                    continue
                if words[0][0] in "bBrR":
                    identifier = words[1]
                elif words[0][0] == "$":
                    if words[0] in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff"):
                        target.write(line)
                    continue
                else:
                    identifier = words[0][1:]
                if identifier in kept:
                    if time_line is not None:
                        target.write(time_line)
                        time_line = None
                    target.write(line)
    print(f"{len(names)} signals kept")


if __name__ == "__main__":
    sys.exit(main())
