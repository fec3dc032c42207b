#!/usr/bin/env python3
import argparse
import os
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handshake_bench  # noqa: E402
import handshake_mutants  # noqa: E402

CONTROL = "cibch_core_control.sv"
OUTPUT = "cibch_output_stage.sv"

PENDING_CLEAR = "    else if (row_loaded & period_start)\n      insert_pending <= 1'b0;"
MASK = "assign insert_mask[position] = insert_pending & period_start &"
ROW_GATE = ".enable    (stage_valid[PARITY_STAGES] & ~core_reset),"

# name, file, text of the patched RTL, its mutant
MUTANTS = [
    ("pending clear: period start term stuck at 1", CONTROL,
     PENDING_CLEAR, "    else if (row_loaded)\n      insert_pending <= 1'b0;"),
    ("pending clear: period start term inverted", CONTROL,
     PENDING_CLEAR, "    else if (row_loaded & ~period_start)\n      insert_pending <= 1'b0;"),
    ("pending clear: row term stuck at 1", CONTROL,
     PENDING_CLEAR, "    else if (period_start)\n      insert_pending <= 1'b0;"),
    ("pending clear: row term inverted", CONTROL,
     PENDING_CLEAR, "    else if (~row_loaded & period_start)\n      insert_pending <= 1'b0;"),
    ("pending clear stuck at 0", CONTROL,
     PENDING_CLEAR, "    else if (1'b0)\n      insert_pending <= 1'b0;"),
    ("pending: clear ahead of set", CONTROL,
     "    else if (take & held_write)\n      insert_pending <= 1'b1;\n" + PENDING_CLEAR,
     PENDING_CLEAR + "\n    else if (take & held_write)\n      insert_pending <= 1'b1;"),
    ("mask: period start term stuck at 1", OUTPUT,
     MASK, "assign insert_mask[position] = insert_pending &"),
    ("mask: period start term inverted", OUTPUT,
     MASK, "assign insert_mask[position] = insert_pending & ~period_start &"),
    ("mask: period start term stuck at 0", OUTPUT,
     MASK, "assign insert_mask[position] = insert_pending & 1'b0 &"),
    ("row gate: reset term stuck at 1", OUTPUT,
     ROW_GATE, ".enable    (stage_valid[PARITY_STAGES]),"),
    ("row gate: reset term inverted", OUTPUT,
     ROW_GATE, ".enable    (stage_valid[PARITY_STAGES] & core_reset),"),
    ("row gate: valid term stuck at 1", OUTPUT,
     ROW_GATE, ".enable    (~core_reset),"),
]


def parse_args():
    parser = argparse.ArgumentParser(description="mutants of the metal fix, each to be caught by a run")
    parser.add_argument("--rtl-list", required=True, help="file list of the patched RTL")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--run", action="append", required=True, help="plusargs of a run, quickest first")
    parser.add_argument("--sim", required=True, help="simulator command with {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", help="names of mutants containing this text")
    return parser.parse_args()


def main():
    args = parse_args()
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    rtl = handshake_bench.rtl_files(args.rtl_list, [])
    by_name = {os.path.basename(path): path for path in rtl}

    baseline = handshake_mutants.judge(args, rtl, os.path.join(args.work, "none"))
    broken = [f"{name}: {first}" for name, state, first, _ in baseline if state != "pass"]
    if broken:
        print("runs fail with no mutant, so no mutant can be judged:")
        print("\n".join(broken))
        return 1

    rows = []
    mutants = [m for m in MUTANTS if not args.only or args.only in m[0]]
    for number, (name, file_name, original, replacement) in enumerate(mutants):
        work = os.path.join(args.work, f"m{number:02d}")
        os.makedirs(work, exist_ok=True)
        target = os.path.join(work, file_name)
        handshake_mutants.mutate(by_name[file_name], original, replacement, target)
        start = time.monotonic()
        results = handshake_mutants.judge(
            args, [target if os.path.basename(path) == file_name else path for path in rtl], work)
        seconds = time.monotonic() - start
        caught = [(run, state, first) for run, state, first, _ in results if state != "pass"]
        rows.append((name, "caught" if caught else "SURVIVED", caught, seconds))
        print(f"{rows[-1][1]:8s} {seconds:5.1f} s  {name}  {len(caught)} of {len(results)} runs fail", flush=True)

    print()
    print("| mutant | verdict | runs that fail | first failure of the first one |")
    print("|---|---|---|---|")
    for name, verdict, caught, _ in rows:
        runs = ", ".join(run for run, _, _ in caught)
        first = caught[0][2].replace("|", "/")[:160] if caught else ""
        print(f"| {name} | {verdict} | {runs} | {first} |")
    survivors = sum(1 for row in rows if row[1] != "caught")
    print(f"{len(rows)} mutants, {len(rows) - survivors} caught, {survivors} survived")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
