#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_report import CLASSES, CLASS_NAMES, buffer_class, hold_buffers, read_netlist

ORDER = CLASSES + ["output"]


def fail(message):
    sys.exit(f"hold classes: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder that holds netlist.tsv")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    out = Path(args.out)
    pattern = re.compile(args.pattern)

    # an empty stage, such as the tree before hold repair, is a valid answer
    cells = read_netlist(work / "netlist.tsv")[0]
    rows = hold_buffers(args, work)[0] if any(pattern.search(name) for name in cells) else []

    by_class = Counter()
    by_type = Counter()
    by_class_type = defaultdict(Counter)
    several = Counter()
    unclassified = []
    records = []
    for name, master, served, origin, port in rows:
        chosen = buffer_class(served)
        kinds = [kind for kind in ORDER + ["clock"] if served.get(kind)]
        if chosen not in ORDER:
            unclassified.append(f"{name} ({master}, serves {'+'.join(kinds) or 'no endpoint'})")
            continue
        by_class[chosen] += 1
        by_type[master] += 1
        by_class_type[chosen][master] += 1
        if len(kinds) > 1:
            several["+".join(kinds)] += 1
        records.append((name, master, chosen, "+".join(kinds), port or ""))
    if unclassified:
        fail(f"{len(unclassified)} of {len(rows)} hold cells reach no endpoint class: "
             + "; ".join(unclassified[:20]) + (" ..." if len(unclassified) > 20 else ""))

    types = sorted(by_type)
    width = max([20] + [len(master) for master in types])
    lines = [f"hold cells of {args.layout}: {len(rows)}", ""]
    lines.append(f"{'class':20} {'total':>6}" + "".join(f" {master:>{width}}" for master in types))
    for name in ORDER:
        lines.append(f"{CLASS_NAMES[name]:20} {by_class[name]:6}"
                     + "".join(f" {by_class_type[name][master]:{width}}" for master in types))
    lines.append(f"{'total':20} {len(rows):6}" + "".join(f" {by_type[master]:{width}}" for master in types))
    if several:
        lines.append("")
        lines.append("serving several classes, counted in the first: "
                     + ", ".join(f"{kinds} {count}" for kinds, count in sorted(several.items())))
    text = "\n".join(lines) + "\n"

    out.mkdir(parents=True, exist_ok=True)
    (out / "hold_classes.txt").write_text(text)
    with open(out / "hold_classes.tsv", "w") as table:
        table.write("instance\tcell\tclass\tserves\tport\n")
        for record in records:
            table.write("\t".join(record) + "\n")
    summary = {
        "layout": args.layout,
        "pattern": args.pattern,
        "total": len(rows),
        "by_class": {name: by_class[name] for name in ORDER},
        "by_type": dict(sorted(by_type.items())),
        "by_class_type": {name: dict(sorted(by_class_type[name].items())) for name in ORDER},
        "several": dict(sorted(several.items())),
    }
    (out / "hold_classes.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(text, end="")


if __name__ == "__main__":
    main()
