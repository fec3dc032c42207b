#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handshake_bench  # noqa: E402

SLAVE = "cibch_ahb_slave.sv"
CONTROL = "cibch_core_control.sv"

# name, file, text of the patched RTL, its mutant
MUTANTS = [
    ("raise: fabric flag term stuck", SLAVE,
     "& ~fabric_flag\n", "\n"),
    ("raise: fabric flag term inverted", SLAVE,
     "& ~fabric_flag\n", "& fabric_flag\n"),
    ("raise: fabric flag return term stuck", SLAVE,
     "& ~fabric_flag_return_synced\n", "\n"),
    ("raise: fabric flag return term inverted", SLAVE,
     "& ~fabric_flag_return_synced\n", "& fabric_flag_return_synced\n"),
    ("raise_request stuck at 0", SLAVE,
     "assign raise_request = (state == CORE_WAIT)", "assign raise_request = 1'b0 & (state == CORE_WAIT)"),
    ("fabric flag: lost reset", SLAVE,
     "if (!hresetn)\n      fabric_flag <= 1'b1;", "if (1'b0)\n      fabric_flag <= 1'b1;"),
    ("fabric flag fall: return term stuck", SLAVE,
     "else if (fabric_flag_return_synced & ~acknowledge_synced)", "else if (~acknowledge_synced)"),
    ("fabric flag fall: return term inverted", SLAVE,
     "else if (fabric_flag_return_synced & ~acknowledge_synced)",
     "else if (~fabric_flag_return_synced & ~acknowledge_synced)"),
    ("fabric flag fall: acknowledge term stuck", SLAVE,
     "else if (fabric_flag_return_synced & ~acknowledge_synced)", "else if (fabric_flag_return_synced)"),
    ("core flag return: lost reset", SLAVE,
     "if (!hresetn)\n      core_flag_return <= 1'b0;", "if (1'b0)\n      core_flag_return <= 1'b0;"),
    ("core flag return: request term stuck", SLAVE,
     "core_flag_return <= core_flag_synced & ~request;", "core_flag_return <= core_flag_synced;"),
    ("core flag return: request term inverted", SLAVE,
     "core_flag_return <= core_flag_synced & ~request;", "core_flag_return <= core_flag_synced & request;"),
    ("core flag return: flag term stuck", SLAVE,
     "core_flag_return <= core_flag_synced & ~request;", "core_flag_return <= ~request;"),
    ("core flag rise: return term stuck", CONTROL,
     "if ((core_reset | core_reset_recorded) & ~flag_returned_synced & ~acknowledge) begin",
     "if ((core_reset | core_reset_recorded) & ~acknowledge) begin"),
    ("core flag rise: return term inverted", CONTROL,
     "if ((core_reset | core_reset_recorded) & ~flag_returned_synced & ~acknowledge) begin",
     "if ((core_reset | core_reset_recorded) & flag_returned_synced & ~acknowledge) begin"),
    ("core flag rise: recorded reset term stuck at 0", CONTROL,
     "if ((core_reset | core_reset_recorded) & ~flag_returned_synced & ~acknowledge) begin",
     "if (core_reset & ~flag_returned_synced & ~acknowledge) begin"),
    ("core flag: lost reset", CONTROL,
     "if ((core_reset | core_reset_recorded) & ~flag_returned_synced & ~acknowledge) begin",
     "if (core_reset_recorded & ~flag_returned_synced & ~acknowledge) begin"),
    ("core flag rise: acknowledge term stuck", CONTROL,
     "if ((core_reset | core_reset_recorded) & ~flag_returned_synced & ~acknowledge) begin",
     "if ((core_reset | core_reset_recorded) & ~flag_returned_synced) begin"),
    ("core flag rise: acknowledge term inverted", CONTROL,
     "if ((core_reset | core_reset_recorded) & ~flag_returned_synced & ~acknowledge) begin",
     "if ((core_reset | core_reset_recorded) & ~flag_returned_synced & acknowledge) begin"),
    ("acknowledge: cleared by a core reset", CONTROL,
     "    if (~request_synced)\n      acknowledge <= 1'b0;",
     "    if (core_reset | ~request_synced)\n      acknowledge <= 1'b0;"),
    ("recorded reset: never cleared", CONTROL,
     "      core_flag <= 1'b1;\n      core_reset_recorded <= 1'b0;", "      core_flag <= 1'b1;"),
    ("recorded reset: flag term stuck", CONTROL,
     "end else if (core_reset & ~core_flag) begin", "end else if (core_reset) begin"),
    ("recorded reset: lost", CONTROL,
     "      core_reset_recorded <= 1'b1;", "      core_reset_recorded <= 1'b0;"),
    ("core flag fall: reset term stuck", CONTROL,
     "end else if (~core_reset & ~core_reset_recorded & flag_returned_synced & ~request_synced) begin",
     "end else if (~core_reset_recorded & flag_returned_synced & ~request_synced) begin"),
    ("core flag fall: recorded term stuck", CONTROL,
     "end else if (~core_reset & ~core_reset_recorded & flag_returned_synced & ~request_synced) begin",
     "end else if (~core_reset & flag_returned_synced & ~request_synced) begin"),
    ("core flag fall: return term stuck", CONTROL,
     "end else if (~core_reset & ~core_reset_recorded & flag_returned_synced & ~request_synced) begin",
     "end else if (~core_reset & ~core_reset_recorded & ~request_synced) begin"),
    ("core flag fall: request term stuck", CONTROL,
     "end else if (~core_reset & ~core_reset_recorded & flag_returned_synced & ~request_synced) begin",
     "end else if (~core_reset & ~core_reset_recorded & flag_returned_synced) begin"),
    ("fabric flag return: flag term inverted", CONTROL,
     "fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge;",
     "fabric_flag_return <= ~fabric_flag_synced & ~request_synced & ~acknowledge;"),
    ("fabric flag return: request term stuck", CONTROL,
     "fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge;",
     "fabric_flag_return <= fabric_flag_synced & ~acknowledge;"),
    ("fabric flag return: acknowledge term stuck", CONTROL,
     "fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge;",
     "fabric_flag_return <= fabric_flag_synced & ~request_synced;"),
    ("take: recorded reset term stuck", CONTROL,
     "assign take = request_synced & ~acknowledge & ~core_flag & ~core_reset_recorded;",
     "assign take = request_synced & ~acknowledge & ~core_flag;"),
    ("take: recorded reset term inverted", CONTROL,
     "assign take = request_synced & ~acknowledge & ~core_flag & ~core_reset_recorded;",
     "assign take = request_synced & ~acknowledge & ~core_flag & core_reset_recorded;"),
    ("take: core flag term stuck", CONTROL,
     "assign take = request_synced & ~acknowledge & ~core_flag & ~core_reset_recorded;",
     "assign take = request_synced & ~acknowledge & ~core_reset_recorded;"),
    ("take stuck at 0", CONTROL,
     "assign take = request_synced & ~acknowledge & ~core_flag & ~core_reset_recorded;", "assign take = 1'b0;"),
]

# The release 1.6 fix rewrites the core flag return and adds the absorbed fabric reset and the joint reset, so its
# set keeps every mutant whose text is unchanged, takes the return's and the acknowledge's mutants on their new
# lines, and adds the fix's own.
FIX_RETURN = "core_flag_return <= core_flag_synced & ~request & ~fabric_flag;"
FIX_ABSORBED = "assign reset_absorbed = ~hresetn & ~fabric_flag & fabric_flag_return_synced;"
JOINT = "assign joint_reset = core_reset & fabric_reset_seen & ~scan_en;"
FIX_TEXTS = {
    "acknowledge: cleared by a core reset": ("    else if (~request_synced)\n      acknowledge <= 1'b0;",
                                             "    else if (core_reset | ~request_synced)\n      acknowledge <= 1'b0;"),
    "recorded reset: never cleared": ("      core_reset_recorded <= 1'b0;\n    end else if (core_reset & ~core_flag)",
                                      "\n    end else if (core_reset & ~core_flag)"),
}
FIX_MUTANTS = [(m[0], m[1], *FIX_TEXTS[m[0]]) if m[0] in FIX_TEXTS else m
               for m in MUTANTS if m[2] != "core_flag_return <= core_flag_synced & ~request;"] + [
    ("core flag return: request term stuck", SLAVE, FIX_RETURN, "core_flag_return <= core_flag_synced & ~fabric_flag;"),
    ("core flag return: request term inverted", SLAVE, FIX_RETURN,
     "core_flag_return <= core_flag_synced & request & ~fabric_flag;"),
    ("core flag return: flag term stuck", SLAVE, FIX_RETURN, "core_flag_return <= ~request & ~fabric_flag;"),
    ("core flag return: fabric flag term stuck", SLAVE, FIX_RETURN, "core_flag_return <= core_flag_synced & ~request;"),
    ("core flag return: fabric flag term inverted", SLAVE, FIX_RETURN,
     "core_flag_return <= core_flag_synced & ~request & fabric_flag;"),
    ("absorbed reset: return term stuck", SLAVE, FIX_ABSORBED, "assign reset_absorbed = ~hresetn & ~fabric_flag;"),
    ("absorbed reset: flag term stuck", SLAVE, FIX_ABSORBED,
     "assign reset_absorbed = ~hresetn & fabric_flag_return_synced;"),
    ("absorbed reset stuck at 0", SLAVE, FIX_ABSORBED, "assign reset_absorbed = 1'b0;"),
    ("absorbed reset: flag raised", SLAVE, "if (reset_absorbed)\n      fabric_flag <= 1'b0;",
     "if (reset_absorbed)\n      fabric_flag <= 1'b1;"),
    ("absorbed reset: return cleared", SLAVE, "core_flag_return <= core_flag_return & core_flag_synced;",
     "core_flag_return <= 1'b0;"),
    ("absorbed reset: return may rise", SLAVE, "core_flag_return <= core_flag_return & core_flag_synced;",
     "core_flag_return <= core_flag_synced;"),
] + [
    ("joint reset stuck at 0", SLAVE, JOINT, "assign joint_reset = 1'b0;"),
    ("joint reset: fabric reset term stuck", SLAVE, JOINT, "assign joint_reset = core_reset & ~scan_en;"),
    ("joint reset: core reset term stuck", SLAVE, JOINT, "assign joint_reset = fabric_reset_seen & ~scan_en;"),
    ("joint reset: fabric flag cleared", SLAVE, "if (joint_reset)\n      fabric_flag <= 1'b1;",
     "if (joint_reset)\n      fabric_flag <= 1'b0;"),
    ("joint reset: core flag return set", SLAVE, "if (joint_reset)\n      core_flag_return <= 1'b0;",
     "if (joint_reset)\n      core_flag_return <= 1'b1;"),
    ("joint reset: core flag cleared", CONTROL, "if (joint_reset) begin\n      core_flag <= 1'b1;",
     "if (joint_reset) begin\n      core_flag <= 1'b0;"),
    ("joint reset: core reset recorded", CONTROL, "core_flag <= 1'b1;\n      core_reset_recorded <= 1'b0;\n    end else if ((",
     "core_flag <= 1'b1;\n      core_reset_recorded <= 1'b1;\n    end else if (("),
    ("joint reset: fabric flag return cleared", CONTROL, "if (joint_reset)\n      fabric_flag_return <= 1'b1;",
     "if (joint_reset)\n      fabric_flag_return <= 1'b0;"),
    ("joint reset: acknowledge set", CONTROL, "if (joint_reset)\n      acknowledge <= 1'b0;",
     "if (joint_reset)\n      acknowledge <= 1'b1;"),
    ("joint reset: acknowledge synchronizer free", SLAVE,
     "u_acknowledge_sync (\n    .clk    (hclk),\n    .reset  (joint_reset),",
     "u_acknowledge_sync (\n    .clk    (hclk),\n    .reset  (1'b0),"),
    ("joint reset: core flag synchronizer cleared", SLAVE, "#(.RESET_VALUE(1'b1)) u_flag_sync (",
     "#(.RESET_VALUE(1'b0)) u_flag_sync ("),
    ("joint reset: fabric flag return synchronizer cleared", SLAVE,
     "#(.RESET_VALUE(1'b1)) u_fabric_flag_return_sync (", "#(.RESET_VALUE(1'b0)) u_fabric_flag_return_sync ("),
    ("joint reset: request synchronizer free", CONTROL,
     "u_request_sync (\n    .clk    (clk),\n    .reset  (joint_reset),",
     "u_request_sync (\n    .clk    (clk),\n    .reset  (1'b0),"),
    ("joint reset: core flag return synchronizer free", CONTROL,
     "u_flag_sync (\n    .clk    (clk),\n    .reset  (joint_reset),",
     "u_flag_sync (\n    .clk    (clk),\n    .reset  (1'b0),"),
    ("joint reset: fabric flag synchronizer cleared", CONTROL,
     "#(.RESET_VALUE(1'b1)) u_fabric_flag_sync (", "#(.RESET_VALUE(1'b0)) u_fabric_flag_sync ("),
]

# Mutants that the runs do not catch, each a listed miss in signoff/pending. Run Q2 shows each one different from the
# RTL, and at fixed clock periods its difference stays inside a freedom that the specification states.
LISTED = {
    "fabric flag fall: acknowledge term stuck":
        "with the acknowledge synchronizer late after a fabric reset, the next core-bound access ends one hclk cycle "
        "sooner, inside its bound (doc/interface.rst, Transfers)",
    "fabric flag return: acknowledge term stuck":
        "the first core-bound access after a fabric reset ends one hclk cycle sooner, inside its bound "
        "(doc/interface.rst, Transfers)",
    "fabric flag return: request term stuck":
        "with the request synchronizer late after a fabric reset, the next core-bound access ends one hclk cycle "
        "sooner, inside its bound (doc/interface.rst, Transfers)",
    "core flag return: request term stuck":
        "a write right after a one-edge core reset ends with ERROR where the RTL ends it with OKAY, and that order "
        "is free (doc/interface.rst, Core-bound accesses)",
    "core flag fall: request term stuck":
        "a write right after a recorded core reset ends with OKAY where the RTL refuses it, and that order is free "
        "(doc/interface.rst, Core-bound accesses)",
    "core flag fall: recorded term stuck":
        "differs only from a power-up state that no test can set, where the RTL gives the same ports from other "
        "power-up states (doc/interface.rst, Core-bound accesses: STATUS shows every flag only after the wait)",
}


def parse_args():
    parser = argparse.ArgumentParser(description="mutants of the handshake change, each to be caught by a run")
    parser.add_argument("--rtl-list", required=True, help="file list of the patched RTL")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--run", action="append", required=True, help="plusargs of a run, quickest first")
    parser.add_argument("--sim", required=True, help="simulator command with {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--only", help="names of mutants containing this text")
    parser.add_argument("--fix", action="store_true", help="the mutants of the RTL with the release 1.6 fix")
    return parser.parse_args()


def mutate(source, original, replacement, target):
    with open(source) as handle:
        text = handle.read()
    count = text.count(original)
    if count != 1:
        sys.exit(f"mutant text found {count} times in {source}: {original!r}")
    with open(target, "w") as handle:
        handle.write(text.replace(original, replacement))


def failure_lines(log_path):
    # Failures by the trial that they fall in, else by their text without times, so that a run failing on the RTL
    # itself can still tell a mutant apart: a mutant is caught by such a run only in another trial.
    lines = set()
    with open(log_path) as handle:
        for line in handle:
            if "BENCH FAIL" not in line or re.search(r"BENCH FAIL [0-9]+ mismatches", line):
                continue
            trial = re.search(r"\(trial at ([^()]*)\)\s*$", line)
            if trial:
                lines.add("trial at " + trial.group(1))
            else:
                lines.add(re.sub(r"[0-9]+\.[0-9]+ ns", "T ns", line.strip()))
    return lines


def judge(args, rtl, work):
    os.makedirs(work, exist_ok=True)
    files_path = handshake_bench.write_file_list(work, rtl, args.models, args.cells, args.bench)
    results = handshake_bench.run_all(args.sim, files_path, args.run, work, "1", args.jobs, args.timeout)
    return [(name, state, first, failure_lines(log_path)) for name, state, first, _, _, log_path in results]


def main():
    args = parse_args()
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    rtl = handshake_bench.rtl_files(args.rtl_list, [])
    by_name = {os.path.basename(path): path for path in rtl}

    baseline = judge(args, rtl, os.path.join(args.work, "none"))
    crashed = [f"{name}: {first}" for name, state, first, _ in baseline if state == "crash"]
    if crashed:
        print("runs crash with no mutant, so no mutant can be judged:")
        print("\n".join(crashed))
        return 1
    # A run that fails on the RTL itself stays in. A mutant is then caught by it only through a failure
    # that the RTL does not give.
    rtl_failures = {name: lines for name, state, first, lines in baseline if state != "pass"}
    for name, state, first, _ in baseline:
        if state != "pass":
            print(f"FAILS ON THE RTL  {name}  {first}")

    survivors = 0
    rows = []
    by_run = {name: 0 for name, _, _, _ in baseline}
    mutants = [m for m in (FIX_MUTANTS if args.fix else MUTANTS) if not args.only or args.only in m[0]]
    # no mutant of the fixed RTL is listed until the runs and the property check have judged it
    listed = {} if args.fix else LISTED
    for number, (name, file_name, original, replacement) in enumerate(mutants):
        work = os.path.join(args.work, f"m{number:02d}")
        os.makedirs(work, exist_ok=True)
        target = os.path.join(work, file_name)
        mutate(by_name[file_name], original, replacement, target)
        start = time.monotonic()
        results = judge(args, [target if os.path.basename(path) == file_name else path for path in rtl], work)
        caught = [(run, first) for run, state, first, lines in results if state != "pass" and run not in rtl_failures]
        caught += [(run, first if state == "crash" else sorted(lines - rtl_failures[run])[0])
                   for run, state, first, lines in results
                   if run in rtl_failures and (state == "crash" or lines - rtl_failures[run])]
        seconds = time.monotonic() - start
        for run in {run for run, _ in caught}:
            by_run[run] += 1
        if caught and name in listed:
            survivors += 1
            rows.append((name, "caught, but listed as a miss", caught[0][0], caught[0][1], seconds))
        elif caught:
            rows.append((name, "caught", caught[0][0], caught[0][1], seconds))
        elif name in listed:
            rows.append((name, "not caught", "", "a listed miss: " + listed[name], seconds))
        else:
            survivors += 1
            rows.append((name, "SURVIVED", "", "", seconds))
        print(f"{rows[-1][1]:8s} {seconds:5.1f} s  {name}  {rows[-1][2]}", flush=True)

    print()
    print("| mutant | verdict | first run that fails | its first failure, or the reason |")
    print("|---|---|---|---|")
    for name, verdict, run, first, _ in rows:
        limit = 400 if name in listed else 160
        print(f"| {name} | {verdict} | {run} | {first.replace('|', '/')[:limit]} |")
    print()
    for run, count in by_run.items():
        print(f"{count:3d} of {len(rows)} mutants caught by {run}")
    caught = sum(1 for row in rows if row[1] == "caught")
    listed = sum(1 for row in rows if row[1] == "not caught")
    print(f"{len(rows)} mutants, {caught} caught, {listed} not caught and listed as misses, "
          f"{survivors} survived or listed wrongly")
    if rtl_failures:
        print(f"{len(rtl_failures)} runs fail on the RTL itself: {', '.join(sorted(rtl_failures))}")
    return 1 if survivors or rtl_failures else 0


if __name__ == "__main__":
    sys.exit(main())
