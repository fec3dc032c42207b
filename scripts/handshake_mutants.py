#!/usr/bin/env python3
import argparse
import os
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

# Mutants that the runs do not catch, with the reason for which each was first taken as equivalent.
# The proofs of run Q2 show each of them different from the RTL, so each is a listed miss in
# signoff/pending.
EQUIVALENT = {
    "fabric flag fall: acknowledge term stuck":
        "the core returns the fabric flag only at an edge after its acknowledge has fallen, and the acknowledge "
        "rises again only for a new request, which the fabric raises only while its synchronized acknowledge "
        "is 0, so a fall one hclk edge early with a stale acknowledge in the synchronizer changes nothing",
    "fabric flag return: acknowledge term stuck":
        "the acknowledge falls at every edge at which the synchronized request is 0, which the return needs as "
        "well, so the return rises at the edge at which the acknowledge falls instead of one edge later, and "
        "the fabric flag's acknowledge term holds the flag until the fabric sees that fall",
    "fabric flag return: request term stuck":
        "with the synchronized request 1 and the acknowledge 0 the core either takes the request at that edge, "
        "so the acknowledge rises with the return and the fabric sees it before it can raise a request, or it "
        "cannot take it because its flag or a recorded reset is set, and it clears those only after it sees "
        "the request low",
    "core flag return: request term stuck":
        "the fabric drops its request at the edge after it first sees the core flag, and the return, loaded "
        "from that synchronized flag, rises at that edge at the earliest, so request and return are never 1 "
        "together and the core, which clears its flag only with the synchronized request 0, cannot see the old "
        "request again",
    "core flag fall: request term stuck":
        "the return rises at least one hclk cycle after the request has fallen, so the core sees the request "
        "fall at most one clk edge after it sees the return rise, and a flag that falls one edge early is "
        "still set for the take at that edge, with the synchronized request 0 at the next",
    "core flag fall: recorded term stuck":
        "a reset is recorded only while the flag is 0 and the record is cleared when the flag rises, so the "
        "fall branch never meets a recorded reset with the flag set",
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
    return parser.parse_args()


def mutate(source, original, replacement, target):
    with open(source) as handle:
        text = handle.read()
    count = text.count(original)
    if count != 1:
        sys.exit(f"mutant text found {count} times in {source}: {original!r}")
    with open(target, "w") as handle:
        handle.write(text.replace(original, replacement))


def judge(args, rtl, work):
    os.makedirs(work, exist_ok=True)
    files_path = handshake_bench.write_file_list(work, rtl, args.models, args.cells, args.bench)
    results = handshake_bench.run_all(args.sim, files_path, args.run, work, "1", args.jobs, args.timeout)
    return [(name, state, first) for name, state, first, _, _, _ in results]


def main():
    args = parse_args()
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    rtl = handshake_bench.rtl_files(args.rtl_list, [])
    by_name = {os.path.basename(path): path for path in rtl}

    baseline = judge(args, rtl, os.path.join(args.work, "none"))
    broken = [f"{name}: {first}" for name, state, first in baseline if state != "pass"]
    if broken:
        print("runs fail with no mutant, so no mutant can be judged:")
        print("\n".join(broken))
        return 1

    survivors = 0
    rows = []
    mutants = [m for m in MUTANTS if not args.only or args.only in m[0]]
    for number, (name, file_name, original, replacement) in enumerate(mutants):
        work = os.path.join(args.work, f"m{number:02d}")
        os.makedirs(work, exist_ok=True)
        target = os.path.join(work, file_name)
        mutate(by_name[file_name], original, replacement, target)
        start = time.monotonic()
        results = judge(args, [target if os.path.basename(path) == file_name else path for path in rtl], work)
        caught = [(run, first) for run, state, first in results if state != "pass"]
        seconds = time.monotonic() - start
        if caught and name in EQUIVALENT:
            survivors += 1
            rows.append((name, "caught, but listed as equivalent", caught[0][0], caught[0][1], seconds))
        elif caught:
            rows.append((name, "caught", caught[0][0], caught[0][1], seconds))
        elif name in EQUIVALENT:
            rows.append((name, "not caught", "", "a listed miss, first taken as equivalent because " + EQUIVALENT[name], seconds))
        else:
            survivors += 1
            rows.append((name, "SURVIVED", "", "", seconds))
        print(f"{rows[-1][1]:8s} {seconds:5.1f} s  {name}  {rows[-1][2]}", flush=True)

    print()
    print("| mutant | verdict | first run that fails | its first failure, or the reason |")
    print("|---|---|---|---|")
    for name, verdict, run, first, _ in rows:
        limit = 400 if name in EQUIVALENT else 160
        print(f"| {name} | {verdict} | {run} | {first.replace('|', '/')[:limit]} |")
    caught = sum(1 for row in rows if row[1] == "caught")
    equivalent = sum(1 for row in rows if row[1] == "not caught")
    print(f"{len(rows)} mutants, {caught} caught, {equivalent} not caught and listed as misses, "
          f"{survivors} survived or listed wrongly")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
