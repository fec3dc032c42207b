#!/usr/bin/env python3
"""Prove or disprove the surviving mutants of every RTL version, and check that a killed one fails."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

FORMAL = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FORMAL)
GATE_LIBRARY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
REGISTER_FILES = ["sim/fakeregfile_128x64.sv", "sim/fakeregfile_64x64.sv"]

# RTL versions: file list and the power-up reset length in clk cycles
VERSIONS = {
    "1_0": ("rtl/files.f", 4),
    "1_1": ("build/handshake/src/rtl/files.f", 7),
    "1_4": ("build/metal/src/rtl/files.f", 7),
}
SURVIVORS = ["payload_gate", "line_read_enable_1"]

# cycles of the bounded search for a difference that the outputs show
SEARCH_CYCLES = 12
NEGATIVE = ("1_0", "row_period_start_1")

# Survivors that only change when a register loads are proved on one unmutated copy in which the
# register loads an unknown value wherever the mutant may load differently: register, its clock
# gate enable, and the bit where both load the same value. The second entry widens the unknown
# window to the cycles in which the payload is read, and must fail.
UNKNOWN_LOADS = {
    "payload_gate": ("u_input.payload", "u_input.u_payload_gate.enable", "u_input.stage_valid[0]"),
    "payload_gate_read": ("u_input.payload", "u_input.u_payload_gate.enable", "~u_input.stage_valid[0]"),
}
UNKNOWN_NEGATIVE = ("1_0", "payload_gate_read")


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(path.encode() + b"\0" + hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def stage(folder, inputs, extra, outputs, work):
    """Run work() unless the folder holds every output and the digest of the same inputs."""
    stamp = os.path.join(folder, "inputs.sha256")
    key = digest(inputs, extra)
    if os.path.isfile(stamp) and all(os.path.exists(os.path.join(folder, name)) for name in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                return False
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    work()
    missing = [name for name in outputs if not os.path.exists(os.path.join(folder, name))]
    if missing:
        raise RuntimeError(f"{folder}: {', '.join(missing)} not written")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return True


def run(command, log, cwd=None):
    env = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode
    if status != 0:
        raise RuntimeError(f"{' '.join(command[:2])} failed, see {log}")


def sources(out, version, mutant):
    files, _ = VERSIONS[version]
    with open(os.path.join(ROOT, files)) as listing:
        rtl = [os.path.join(ROOT, line.strip()) for line in listing if line.strip()]
    folder = os.path.join(out, version, mutant, "src")
    script = os.path.join(FORMAL, "mutants.py")

    def work():
        run([sys.executable, script, "--files", os.path.join(ROOT, files), "--mutant", mutant, "--out", folder],
            os.path.join(out, version, mutant, "mutants.log"))
        with open(os.path.join(folder, "files.f"), "a") as listing:
            for model in REGISTER_FILES:
                listing.write(os.path.join(ROOT, model) + "\n")

    os.makedirs(os.path.join(out, version, mutant), exist_ok=True)
    stage(folder, rtl + [script], mutant, ["files.f"], work)
    return folder


def side(out, version, mutant):
    src = sources(out, version, mutant)
    folder = os.path.join(out, version, mutant, "side")
    with open(os.path.join(src, "files.f")) as listing:
        inputs = [line.strip() for line in listing if line.strip()]
    script = os.path.join(FORMAL, "miter_copy.py")
    library = os.path.join(os.environ["FLOW_HOME"], GATE_LIBRARY)
    _, reset_cycles = VERSIONS[version]

    # the clock gate cell is read from the kit as a box, and the fabric side and the register
    # files are boxes that the next step cuts
    read = "; ".join([
        f"read_liberty -lib {library}",
        f"read_slang -F {src}/files.f --top cibch_tx --blackboxed-module cibch_ahb_slave"
        " --blackboxed-module fakeregfile_64x64 --blackboxed-module fakeregfile_128x64",
        "hierarchy -top cibch_tx",
        "proc",
        "flatten",
        "opt_expr -mux_undef",
        "opt_clean",
        "select -assert-none t:$dlatch t:$adff t:$aldff t:$dffsr t:$mem* t:$sr",
        f"tee -o {folder}/read.stat stat",
        f"write_json {folder}/copy.json",
    ])

    def work():
        run(["yosys", "-q", "-p", read], os.path.join(folder, "read.log"))
        run([sys.executable, script, "--json", f"{folder}/copy.json", "--name", f"side_{mutant}",
             "--reset-cycles", str(reset_cycles), "--tie", "scan_en=0",
             "--out", f"{folder}/side.json", "--report", f"{folder}/side.txt"],
            os.path.join(folder, "miter_copy.log"))

    stage(folder, inputs + [script, library], f"{read} {reset_cycles}", ["side.json", "side.txt"], work)
    return folder


def align(golden, changed, folder):
    """Give each side the inputs that only the other has, such as the power-up value of a register
    that the mutant leaves unread and the reader removes. Outputs must match."""
    sides = []
    for path in (golden, changed):
        with open(path) as handle:
            design = json.load(handle)
        sides.append((design, next(iter(design["modules"].values()))))
    report = []
    for (design, module), (_, other) in (sides, sides[::-1]):
        # bits that the side's own cells added have no name, so every connection counts
        used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        used += [bit for port in module["ports"].values() for bit in port["bits"] if isinstance(bit, int)]
        used += [bit for cell in module["cells"].values() for bits in cell["connections"].values()
                 for bit in bits if isinstance(bit, int)]
        next_bit = max(used) + 1
        for name, port in sorted(other["ports"].items()):
            if name in module["ports"]:
                continue
            if port["direction"] != "input":
                raise RuntimeError(f"output {name} is on one side only")
            width = len(port["bits"])
            module["ports"][name] = {"direction": "input", "bits": list(range(next_bit, next_bit + width))}
            next_bit += width
            report.append(f"{name} added as an unread input")
    paths = []
    for index, (design, _) in enumerate(sides):
        path = os.path.join(folder, f"side_{index}.json")
        with open(path, "w") as handle:
            json.dump(design, handle)
        paths.append(path)
    with open(os.path.join(folder, "align.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return paths


def miter(out, version, mutant):
    golden = os.path.join(side(out, version, "none"), "side.json")
    changed = os.path.join(side(out, version, mutant), "side.json")
    folder = os.path.join(out, version, mutant, "miter")
    build = "; ".join([
        f"read_json {folder}/side_0.json",
        f"read_json {folder}/side_1.json",
        f"miter -equiv -flatten side_none side_{mutant} miter",
        "hierarchy -top miter",
        "opt_clean",
        f"write_json {folder}/miter.json",
        "techmap",
        "opt_clean",
        "aigmap",
        "opt_clean",
        f"tee -o {folder}/miter.stat stat",
        f"write_aiger -zinit -ywmap {folder}/miter.ywmap {folder}/miter.aig",
    ])
    lemmas = os.path.join(FORMAL, "lemmas.py")
    strengthen = "; ".join([
        f"read_json {folder}/strengthened.json",
        "hierarchy -top miter",
        "techmap",
        "opt_clean",
        "aigmap",
        "opt_clean",
        f"write_aiger -zinit {folder}/strengthened.aig",
    ])

    def work():
        align(golden, changed, folder)
        run(["yosys", "-q", "-p", build], os.path.join(folder, "miter.log"))
        run([sys.executable, lemmas, "--miter", f"{folder}/miter.json", "--out", f"{folder}/strengthened.json",
             "--report", f"{folder}/invariants.txt"], os.path.join(folder, "lemmas.log"))
        run(["yosys", "-q", "-p", strengthen], os.path.join(folder, "strengthen.log"))

    stage(folder, [golden, changed, os.path.abspath(__file__), lemmas, os.path.join(FORMAL, "miter_copy.py")],
          build + strengthen, ["miter.aig", "miter.ywmap", "miter.json", "strengthened.aig"], work)
    return folder


def replay(folder, ywmap, model, top):
    """Replay ABC's counterexample on the model that the AIGER file was written from, as cex.vcd."""
    with open(ywmap) as handle:
        latches = json.load(handle)["latch_count"]
    with open(os.path.join(folder, "cex.aiw")) as handle:
        frames = [line for line in handle.read().split("\n")[1:] if line and not line.startswith("#")]

    # ABC writes the flops of the reduced model, and every flop of the model starts at 0
    with open(os.path.join(folder, "cex_full.aiw"), "w") as handle:
        handle.write("1\nb0\n" + "0" * latches + "\n" + "\n".join(frames) + "\n.\n")
    run(["yosys-witness", "aiw2yw", f"{folder}/cex_full.aiw", ywmap, f"{folder}/cex.yw"],
        os.path.join(folder, "witness.log"))
    script = f"read_json {model}; hierarchy -top {top}; sim -r {folder}/cex.yw -scope {top} -vcd {folder}/cex.vcd"
    run(["yosys", "-q", "-p", script], os.path.join(folder, "replay.log"))


def trace(folder, miter_folder, side_json):
    """Replay ABC's counterexample on the miter, write its VCD and list the outputs that differ."""
    replay(folder, f"{miter_folder}/miter.ywmap", f"{miter_folder}/miter.json", "miter")
    run([sys.executable, os.path.join(FORMAL, "trace_outputs.py"), "--vcd", f"{folder}/cex.vcd",
         "--side", side_json, "--out", f"{folder}/difference.txt"], os.path.join(folder, "trace_outputs.log"))


def proof(out, version, mutant, seconds):
    miter_folder = miter(out, version, mutant)
    folder = os.path.join(out, version, mutant, "proof")
    script = os.path.join(FORMAL, "prove.py")
    inputs = [os.path.join(miter_folder, name) for name in ("miter.aig", "strengthened.aig")]
    inputs += [script, os.path.join(FORMAL, "trace_outputs.py")]
    settings = ["--search", str(SEARCH_CYCLES), "--seconds", str(seconds)]

    def work():
        subprocess.run([sys.executable, script, "--miter", f"{miter_folder}/miter.aig",
                        "--strengthened", f"{miter_folder}/strengthened.aig", "--work", folder] + settings)
        with open(os.path.join(folder, "result.json")) as handle:
            result = json.load(handle)
        if result["verdict"] == "differs":
            trace(folder, miter_folder, os.path.join(out, version, mutant, "side", "side.json"))

    stage(folder, inputs, " ".join(settings), ["result.json"], work)
    with open(os.path.join(folder, "result.json")) as handle:
        result = json.load(handle)
    if result["verdict"] == "differs" and not os.path.isfile(os.path.join(folder, "difference.txt")):
        result["verdict"] = "undecided"
        result["reason"] = "the counterexample was not replayed"
    return result


def unknown_proof(out, version, check, seconds):
    """Prove that no output is ever unknown when the register of the check loads an unknown value,
    in two encodings: Yosys's xprop on the word-level model, and three_valued.py gate by gate."""
    register, gate_enable, known = UNKNOWN_LOADS[check]
    side_json = os.path.join(side(out, version, "none"), "side.json")
    folder = os.path.join(out, version, check, "unknown")
    script = os.path.join(FORMAL, "unknown_load.py")
    encoder = os.path.join(FORMAL, "three_valued.py")
    prover = os.path.join(FORMAL, "prove.py")
    word = os.path.join(folder, "word")
    gate = os.path.join(folder, "gate")
    model = "; ".join([
        f"read_json {word}/model.json",
        "hierarchy -top side_none",
        "xprop -split-ports -formal -required",
        "opt_clean",
        f"tee -o {word}/xprop.stat stat",
        f"write_json {word}/xprop.json",
    ])
    aiger = "; ".join([
        f"read_json {word}/property.json",
        "hierarchy -top side_none",
        "techmap",
        "opt_clean",
        "aigmap",
        "opt_clean",
        f"write_aiger -zinit -ywmap {word}/property.ywmap {word}/property.aig",
    ])
    gates = "; ".join([
        f"read_json {gate}/model.json",
        "hierarchy -top side_none",
        "techmap",
        "opt_clean",
        "aigmap",
        "opt_clean",
        f"write_aiger -ascii -zinit -symbols {gate}/model.aag",
    ])
    settings = f"{register} {gate_enable} {known} {model} {aiger} {gates} {seconds}"
    mark = [sys.executable, script, "mark", "--side", side_json, "--register", register, "--gate-enable", gate_enable,
            "--known", known]

    def work():
        os.makedirs(word)
        os.makedirs(gate)

        # word level: the unknown load is x, and xprop encodes every cell
        run(mark + ["--out", f"{word}/model.json"], os.path.join(word, "mark.log"))
        run(["yosys", "-q", "-p", model], os.path.join(word, "xprop.log"))
        run([sys.executable, script, "property", "--model", f"{word}/xprop.json", "--out", f"{word}/property.json"],
            os.path.join(word, "property.log"))
        run(["yosys", "-q", "-p", aiger], os.path.join(word, "aiger.log"))
        subprocess.run([sys.executable, prover, "--unknown", f"{word}/property.aig", "--work", word,
                        "--seconds", str(seconds)])
        with open(os.path.join(word, "result.json")) as handle:
            result = json.load(handle)
        if result["verdict"] == "unknown":
            replay(word, f"{word}/property.ywmap", f"{word}/property.json", "side_none")
            run([sys.executable, script, "flagged", "--vcd", f"{word}/cex.vcd", "--masks", f"{word}/masks.txt",
                 "--out", f"{word}/unknown.txt"], os.path.join(word, "flagged.log"))
            if not os.path.isfile(os.path.join(word, "unknown.txt")):
                result["verdict"] = "undecided"
                result["reason"] = "the counterexample was not replayed"

        # gate level: the unknown load is an input, and each AND gate is encoded here
        run(mark + ["--unknown-input", "unknown_load", "--out", f"{gate}/model.json"], os.path.join(gate, "mark.log"))
        run(["yosys", "-q", "-p", gates], os.path.join(gate, "aiger.log"))
        run([sys.executable, encoder, "--aag", f"{gate}/model.aag", "--unknown", "unknown_load",
             "--out", f"{gate}/property.aig"], os.path.join(gate, "three_valued.log"))
        subprocess.run([sys.executable, prover, "--unknown", f"{gate}/property.aig", "--work", gate,
                        "--seconds", str(seconds)])
        with open(os.path.join(gate, "result.json")) as handle:
            second = json.load(handle)

        # both encodings must agree
        combined = {"word": result, "gate": second,
                    "proof_seconds": (result.get("proof_seconds") or 0) + (second.get("proof_seconds") or 0)}
        if result["verdict"] == second["verdict"]:
            combined["verdict"] = result["verdict"]
            combined["reason"] = f"{result['reason']}, in both encodings"
        else:
            combined["verdict"] = "undecided"
            combined["reason"] = f"word level {result['verdict']}, gate level {second['verdict']}"
        with open(os.path.join(folder, "result.json"), "w") as handle:
            json.dump(combined, handle, indent=1)
        print(f"{folder}: {combined['verdict']} ({combined['reason']})")

    os.makedirs(os.path.join(out, version, check), exist_ok=True)
    stage(folder, [side_json, script, encoder, prover, os.path.join(FORMAL, "miter_copy.py"),
                   os.path.join(FORMAL, "trace_outputs.py")], settings, ["result.json"], work)
    with open(os.path.join(folder, "result.json")) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of each property search")
    parser.add_argument("--survivor", choices=SURVIVORS + [NEGATIVE[1], UNKNOWN_NEGATIVE[1]])
    parser.add_argument("--rtl", choices=sorted(VERSIONS))
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    jobs = [(version, mutant, "proved") for version in VERSIONS for mutant in SURVIVORS]
    jobs.append((NEGATIVE[0], NEGATIVE[1], "differs"))
    jobs.append((UNKNOWN_NEGATIVE[0], UNKNOWN_NEGATIVE[1], "unknown"))
    if args.survivor or args.rtl:
        jobs = [job for job in jobs if job[1] == (args.survivor or job[1]) and job[0] == (args.rtl or job[0])]
        if not jobs:
            sys.exit("survivors: no such proof")

    # the unmutated side of each version is built once before the jobs share it
    for version in sorted({job[0] for job in jobs}):
        side(out, version, "none")

    start = time.time()
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(unknown_proof if mutant in UNKNOWN_LOADS else proof, out, version, mutant,
                               args.seconds): (version, mutant, expect)
                   for version, mutant, expect in jobs}
        results = {}
        for future in concurrent.futures.as_completed(futures):
            job = futures[future]
            try:
                results[job] = future.result()
            except Exception as error:
                results[job] = {"verdict": "undecided", "reason": str(error), "seconds": None}

    failed = 0
    lines = []
    for job in jobs:
        version, mutant, expect = job
        result = results[job]
        settled = result["verdict"] == expect or (expect == "proved" and result["verdict"] == "differs")
        failed += not settled
        seconds = round(sum(result.get(key) or 0 for key in ("search_seconds", "proof_seconds")))
        lines.append(f"{version:4} {mutant:20} expected {expect:8} {result['verdict']:10} "
                     f"{seconds} s  {result['reason']}  {'ok' if settled else 'FAIL'}")
    lines.append(f"{len(jobs) - failed} of {len(jobs)} settled in {round(time.time() - start)} s")
    summary = "\n".join(lines)
    print(summary)
    if not (args.survivor or args.rtl):
        with open(os.path.join(out, "summary.txt"), "w") as handle:
            handle.write(summary + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
