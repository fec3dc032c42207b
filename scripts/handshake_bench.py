#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time


def parse_args():
    parser = argparse.ArgumentParser(description="testbench runs on a copy of the sources, each judged by its log")
    parser.add_argument("--rtl-list", required=True, help="RTL file list, paths from the project root")
    parser.add_argument("--override", nargs="*", default=[], help="RTL files that replace those of the same name")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files in compile order")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--cells", required=True, help="kit cell Verilog with the clock gate")
    parser.add_argument("--runs", help="file of plusargs, one run a line")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one more run")
    parser.add_argument("--period-ns", default="1", help="clk period appended last, as the sign-off bench does")
    parser.add_argument("--sim", required=True, help="simulator command with {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect-fail", action="store_true", help="every run must fail")
    parser.add_argument("--expect-text", help="with --expect-fail, the text that each run's first failure must hold")
    return parser.parse_args()


def rtl_files(rtl_list, override):
    with open(rtl_list) as handle:
        rtl = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    replaced = {os.path.basename(path): path for path in override}
    missing = set(replaced) - {os.path.basename(path) for path in rtl}
    if missing:
        sys.exit(f"override of no listed file: {' '.join(sorted(missing))}")
    return [replaced.get(os.path.basename(path), path) for path in rtl]


def write_file_list(work, rtl, models, cells, bench):
    files = rtl + models + [cells] + bench
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"missing source {path}")
    files_path = os.path.abspath(os.path.join(work, "files.f"))
    with open(files_path, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    return files_path


def run_names(runs_file, extra):
    runs = []
    if runs_file:
        with open(runs_file) as handle:
            runs += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    runs += extra
    if not runs:
        sys.exit("no runs given")
    return runs


def verdict(text):
    lines = [line for line in text.splitlines() if line.strip()]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        return "fail", failures[0]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "fail", "last line is not BENCH PASS: " + (lines[-1] if lines else "no output")
    return "pass", ""


def simulate(sim, files_path, plusargs, log_path, period_ns, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    command = sim.format(files=files_path) + " " + plusargs + f" +period_ns={period_ns}"
    start = time.monotonic()
    try:
        result = subprocess.run(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        text = result.stdout
        if result.returncode != 0:
            text += f"\nsimulator exit code {result.returncode}\n"
    except subprocess.TimeoutExpired as error:
        partial = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        text = partial + f"\ntime-out after {timeout} s\n"
    seconds = time.monotonic() - start
    with open(log_path, "w") as handle:
        handle.write(command + "\n" + text)
    state, first = verdict(text)
    if "simulator exit code" in text or "time-out" in text:
        state, first = "crash", text.strip().splitlines()[-1]
    pairs = [line for line in text.splitlines() if " sweep clk " in line]
    return name, state, first, seconds, pairs, log_path


def run_all(sim, files_path, runs, work, period_ns, jobs, timeout):
    def one(item):
        return simulate(sim, files_path, item[1], os.path.join(work, f"run{item[0]:02d}.log"), period_ns, timeout)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(one, enumerate(runs)))


def main():
    args = parse_args()
    os.makedirs(args.work, exist_ok=True)
    files_path = write_file_list(args.work, rtl_files(args.rtl_list, args.override), args.models, args.cells,
                                 args.bench)
    results = run_all(args.sim, files_path, run_names(args.runs, args.run), args.work, args.period_ns, args.jobs,
                      args.timeout)

    wrong = 0
    for name, state, first, seconds, pairs, log_path in results:
        print(f"{state:5s} {seconds:6.1f} s  {name}")
        for line in pairs:
            print(f"             {line}")
        if first:
            print(f"             first failure: {first}")
        expected = "fail" if args.expect_fail else "pass"
        if state != expected or (args.expect_fail and args.expect_text and args.expect_text not in first):
            wrong += 1
            print(f"             {log_path}")
    total = sum(result[3] for result in results)
    print(f"{len(results)} runs, {total:.1f} s of simulation, {wrong} not as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
