#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import handshake_mutants  # noqa: E402

# the outputs of the part, each compared by handshake_check.sv
OUTPUTS = ["core_reset[1]", "hold[1]", "hrdata[32]", "hreadyout[1]", "hresp[1]", "insert_pending[1]",
           "insert_position[10]", "reset_release[1]"]
COMPARED = ["hreadyout", "hresp", "hrdata", "reset_release", "core_reset", "hold", "insert_pending",
            "insert_position"]
MACROS = ["fakeregfile_64x64", "fakeregfile_128x64"]
HARNESS = ["build_model.py", "handshake_check.sv", "cell_models.sv", "sync_late.sv", "run_proofs.py"]

# synchronizers that may take a change one edge late or never do, and a power-up reset of the
# specified length or one long enough for every flag loop to settle
MODELS = {
    "late": {"defines": ["CIBCH_LATE_SYNC"], "files": ["sync_late.sv"], "check_defines": []},
    "plain": {"defines": [], "files": [], "check_defines": []},
    "late_long": {"defines": ["CIBCH_LATE_SYNC"], "files": ["sync_late.sv"], "check_defines": ["LONG_POWER_UP"]},
}

# a mutant that the testbench kills, on which the check must find a difference
NEGATIVE = "take: recorded reset term stuck"


def parse_args():
    parser = argparse.ArgumentParser(description="sequential equivalence of the handshake mutants")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL with its files.f")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one proof")
    parser.add_argument("--only", help="names of mutants containing this text")
    return parser.parse_args()


def slug(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(os.path.basename(path).encode() + b"\0" + handle.read())
    return hasher.hexdigest()


def rtl_files(rtl):
    with open(os.path.join(rtl, "files.f")) as handle:
        names = [os.path.basename(line.strip()) for line in handle if line.strip()]
    return [os.path.join(rtl, name) for name in names]


def read_vcd(path):
    names = {}
    scope = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(".".join(scope + [words[4]]), words[3])
    steps = []
    values = {}
    started = False
    for line in lines:
        if line.startswith("#"):
            if started:
                steps.append(dict(values))
            started = True
        elif line and line[0] in "01xz":
            values[line[1:]] = line[0]
        elif line.startswith("b"):
            value, code = line[1:].split()
            values[code] = value
    steps.append(dict(values))
    return names, steps


def trace_facts(path):
    names, steps = read_vcd(path)

    def series(name):
        code = names.get(f"handshake_check.{name}")
        if code is None:
            raise RuntimeError(f"{name} is not in the trace {path}")
        return [step.get(code) for step in steps]

    clk = series("clk")
    hclk = series("hclk")
    clk_edges = [i for i in range(1, len(steps)) if clk[i - 1] == "0" and clk[i] == "1"]
    hclk_edges = [i for i in range(1, len(steps)) if hclk[i - 1] == "0" and hclk[i] == "1"]

    def most_between(edges, others):
        counts = [sum(1 for o in others if a < o < b) for a, b in zip(edges, edges[1:])]
        return max(counts, default=0)

    last = len(steps) - 1
    differing = []
    for port in COMPARED:
        gold = series(f"gold_{port}")[last]
        gate = series(f"gate_{port}")[last]
        if gold != gate:
            differing.append(f"{port} {gold} against {gate}")
    rst_n = series("rst_n")
    hresetn = series("hresetn")
    powered = series("powered_up")
    start = powered.index("1") if "1" in powered else last
    return {
        "steps": len(steps),
        "clk_edges": len(clk_edges),
        "hclk_edges": len(hclk_edges),
        "clk_edges_after_power_up": sum(1 for e in clk_edges if e > start),
        "hclk_edges_after_power_up": sum(1 for e in hclk_edges if e > start),
        "most_hclk_edges_between_clk_edges": most_between(clk_edges, hclk_edges),
        "most_clk_edges_between_hclk_edges": most_between(hclk_edges, clk_edges),
        "clk_edges_in_reset_after_power_up": sum(1 for e in clk_edges if e > start and rst_n[e - 1] == "0"),
        "hclk_edges_in_reset_after_power_up": sum(1 for e in hclk_edges if e > start and hresetn[e - 1] == "0"),
        "outputs_differing_at_end": differing,
    }


def prove(args, model, name, rtl_sources, work):
    os.makedirs(work, exist_ok=True)
    harness = [os.path.join(HERE, file) for file in HARNESS]
    stamp_text = digest(rtl_sources["gold"] + rtl_sources["gate"] + harness, json.dumps([model, name]))
    stamp = os.path.join(work, "inputs.sha256")
    result_path = os.path.join(work, "result.json")
    if os.path.exists(stamp) and os.path.exists(result_path) and open(stamp).read() == stamp_text:
        with open(result_path) as handle:
            result = json.load(handle)
        result["reused"] = True
        return result

    for stale in (stamp, result_path):
        if os.path.exists(stale):
            os.remove(stale)
    job = {
        "gold": rtl_sources["gold"],
        "gate": rtl_sources["gate"],
        "models": [os.path.join(ROOT, "sim", f"{macro}.sv") for macro in MACROS]
        + [os.path.join(HERE, "cell_models.sv")] + [os.path.join(HERE, file) for file in MODELS[model]["files"]],
        "blackboxes": MACROS,
        "defines": MODELS[model]["defines"],
        "check_defines": MODELS[model]["check_defines"],
        "check": os.path.join(HERE, "handshake_check.sv"),
        "outputs": OUTPUTS,
        "output": os.path.join(work, "model.il"),
        "aiger": os.path.join(work, "model.aig"),
        "aiger_map": os.path.join(work, "model.aim"),
        "witness_map": os.path.join(work, "model.ywa"),
        "summary": os.path.join(work, "model.json"),
    }
    with open(os.path.join(work, "job.json"), "w") as handle:
        json.dump(job, handle, indent=1)
    # a short TMPDIR, because yosys-abc can hang with a long one
    environment = dict(os.environ, HANDSHAKE_MODEL_JOB=os.path.join(work, "job.json"), TMPDIR="/tmp")
    result = {"mutant": name, "model": model, "reused": False}

    start = time.monotonic()
    build = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "build.log"), "-y",
                            os.path.join(HERE, "build_model.py")], env=environment, cwd=work,
                           capture_output=True, text=True, timeout=args.timeout)
    result["build_seconds"] = round(time.monotonic() - start, 2)
    if build.returncode != 0:
        result["verdict"] = "error"
        result["detail"] = "model build failed: " + (build.stderr.strip().splitlines() or ["no message"])[-1]
        return result
    with open(job["summary"]) as handle:
        result["model_summary"] = json.load(handle)

    # unbounded proof: register correspondence, induction, interpolation and property directed reachability
    if os.path.exists(os.path.join(work, "difference.aiw")):
        os.remove(os.path.join(work, "difference.aiw"))
    start = time.monotonic()
    script = f"read_aiger {job['aiger']}; fold; dprove -v -T {args.timeout}; write_cex -a difference.aiw"
    try:
        proof = subprocess.run(["yosys-abc", "-c", script], env=environment, cwd=work, capture_output=True,
                               text=True, timeout=args.timeout + 60)
        output = proof.stdout + proof.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out"
    result["proof_seconds"] = round(time.monotonic() - start, 2)
    if os.path.exists(os.path.join(work, "difference.aiw")) and not re.search(r"asserted in frame", output):
        os.remove(os.path.join(work, "difference.aiw"))
    with open(os.path.join(work, "proof.log"), "w") as handle:
        handle.write(output)
    result["proof_lines"] = [line for line in output.splitlines()
                             if re.search(r"Networks are|asserted in frame|Latch-corr|Fraiging|Induction|"
                                          r"Property|Interpolation|Reachability|timed out", line)][-8:]
    frame = re.search(r"was asserted in frame (\d+)", output)
    if re.search(r"Networks are equivalent", output, re.IGNORECASE) and not frame:
        result["verdict"] = "proved"
    elif re.search(r"Networks are not equivalent", output, re.IGNORECASE) and frame:
        result["verdict"] = "differ"
        result["frame"] = int(frame.group(1))
    else:
        result["verdict"] = "undecided"
        return result

    # the prover's counterexample, replayed on the model by simulation
    if result["verdict"] == "differ":
        start = time.monotonic()
        witness = os.path.join(work, "difference.yw")
        vcd = os.path.join(work, "difference.vcd")
        replay_summary = os.path.join(work, "replay.json")
        for stale in (witness, vcd, replay_summary):
            if os.path.exists(stale):
                os.remove(stale)
        commands = [
            ["yosys-witness", "aiw2yw", os.path.join(work, "difference.aiw"), job["witness_map"], witness],
            ["yosys", "-q", "-l", os.path.join(work, "replay.log"), "-p",
             f"read_rtlil {job['output']}; sim -hdlname -summary {replay_summary} -r {witness} -vcd {vcd}"],
        ]
        for command in commands:
            replay = subprocess.run(command, env=environment, cwd=work, capture_output=True, text=True,
                                    timeout=args.timeout)
            if replay.returncode != 0:
                result["verdict"] = "error"
                result["detail"] = f"{command[0]} failed on the counterexample"
                return result
        result["trace_seconds"] = round(time.monotonic() - start, 2)
        with open(replay_summary) as handle:
            failed = [item for item in json.load(handle)["assertions"] if item.get("type") == "$assert"]
        if not failed or not os.path.exists(vcd):
            result["verdict"] = "error"
            result["detail"] = "the counterexample did not fail an assertion when replayed"
            return result
        result["failed_check"] = failed[0]["src"].split("/")[-1]
        result["failed_step"] = failed[0]["step"]
        result["trace"] = os.path.relpath(vcd, ROOT)
        result["trace_facts"] = trace_facts(vcd)

    with open(result_path, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(stamp, "w") as handle:
        handle.write(stamp_text)
    return result


def main():
    args = parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    gold = [os.path.abspath(path) for path in rtl_files(args.rtl)]
    by_name = {os.path.basename(path): path for path in gold}

    selected = [m for m in handshake_mutants.MUTANTS
                if (m[0] in handshake_mutants.LISTED or m[0] == NEGATIVE) and (not args.only or args.only in m[0])]
    if not args.only and len(selected) != len(handshake_mutants.LISTED) + 1:
        print("the mutant table does not hold every listed mutant and the negative check")
        return 1

    tasks = []
    for name, file_name, original, replacement in selected:
        rtl = os.path.join(args.work, "rtl", slug(name))
        os.makedirs(rtl, exist_ok=True)
        for path in gold:
            target = os.path.join(rtl, os.path.basename(path))
            if os.path.basename(path) == file_name:
                handshake_mutants.mutate(by_name[file_name], original, replacement, target + ".new")
            else:
                shutil.copy(path, target + ".new")
            # keep the file's date when its content is unchanged
            if os.path.exists(target) and open(target).read() == open(target + ".new").read():
                os.remove(target + ".new")
            else:
                os.replace(target + ".new", target)
        gate = [os.path.join(rtl, os.path.basename(path)) for path in gold]
        for model in MODELS:
            tasks.append((model, name, {"gold": gold, "gate": gate},
                          os.path.join(args.work, model, slug(name))))

    start = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(prove, args, *task): task for task in tasks}
        for future in concurrent.futures.as_completed(futures):
            model, name = futures[future][:2]
            try:
                result = future.result()
            except Exception as error:  # a crash of one proof is reported as its verdict
                result = {"mutant": name, "model": model, "verdict": "error", "detail": repr(error)}
            results.append(result)
            seconds = result.get("build_seconds", 0) + result.get("proof_seconds", 0) + result.get("trace_seconds", 0)
            print(f"{result['verdict']:9s} {seconds:7.1f} s  {model:5s}  {name}"
                  f"{'  (reused)' if result.get('reused') else ''}", flush=True)
    wall = time.monotonic() - start

    order = {name: index for index, (name, *_rest) in enumerate(handshake_mutants.MUTANTS)}
    results.sort(key=lambda r: (order[r["mutant"]], list(MODELS).index(r["model"])))
    failures = []
    for result in results:
        expected = ("differ",) if result["mutant"] == NEGATIVE else ("proved", "differ")
        if result["verdict"] not in expected:
            failures.append(f"{result['model']} {result['mutant']}: {result['verdict']} {result.get('detail', '')}")

    lines = ["| mutant | synchronizers | verdict | build s | proof s | trace s | length |", "|---|---|---|---|---|---|---|"]
    for result in results:
        facts = result.get("trace_facts", {})
        length = (f"{facts['clk_edges']} clk, {facts['hclk_edges']} hclk edges" if facts else "")
        lines.append(f"| {result['mutant']} | {result['model']} | {result['verdict']} | "
                     f"{result.get('build_seconds', '')} | {result.get('proof_seconds', '')} | "
                     f"{result.get('trace_seconds', '')} | {length} |")
    total = sum(r.get("build_seconds", 0) + r.get("proof_seconds", 0) + r.get("trace_seconds", 0) for r in results)
    lines.append(f"{len(results)} checks, {total:.1f} s of tool time, {wall:.1f} s wall time with {args.jobs} jobs")
    if failures:
        lines.append("not settled:")
        lines.extend(failures)
    with open(os.path.join(args.work, "summary.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.work, "results.json"), "w") as handle:
        json.dump(results, handle, indent=1)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
