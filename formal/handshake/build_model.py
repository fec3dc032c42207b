import json
import os
import sys

from pyosys import libyosys as ys

# the handshake part of the top: the reset synchronizer, its inverter, the core control and the slave
PART_CELLS = "cibch_tx/c:u_reset_sync cibch_tx/c:u_control cibch_tx/c:u_ahb @core_reset_driver"

job = json.load(open(os.environ["HANDSHAKE_MODEL_JOB"]))
design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def module_ports(module):
    ports = {"input": [], "output": []}
    for name in module.ports:
        wire = module.wire(name)
        direction = "input" if wire.port_input else "output"
        ports[direction].append(f"{name.str()[1:]}[{wire.width}]")
    return {key: sorted(value) for key, value in ports.items()}


# extract the part from the top of each copy
parts = {}
for copy in ("gold", "gate"):
    run("design -reset")
    options = " ".join(f"--blackboxed-module {name}" for name in job["blackboxes"])
    defines = " ".join(f"-D {name}" for name in job["defines"])
    files = " ".join(job[copy] + job["models"])
    run(f"read_slang --threads 1 --keep-hierarchy {defines} {options} --top cibch_tx {files}")
    run("hierarchy -top cibch_tx")
    run("opt_clean")
    run("select -set core_reset_driver cibch_tx/w:core_reset %ci1 cibch_tx/c:* %i")
    run(f"submod -name handshake_part {PART_CELLS}")
    run("hierarchy -top handshake_part")
    run("flatten")
    run("hierarchy -top handshake_part")
    run("opt_clean")
    run(f"rename handshake_part handshake_{copy}")
    parts[copy] = module_ports(design.module(ys.IdString(f"\\handshake_{copy}")))
    run(f"design -stash {copy}")

if parts["gold"] != parts["gate"]:
    fail(f"the two copies have different ports: {parts}")
if parts["gold"]["output"] != sorted(job["outputs"]):
    fail(f"the part's outputs {parts['gold']['output']} are not those that the check compares")

# miter and environment
run("design -reset")
run("design -copy-from gold handshake_gold")
run("design -copy-from gate handshake_gate")
run("miter -equiv -make_outputs handshake_gold handshake_gate handshake_miter")
check_defines = " ".join(f"-D {name}" for name in job["check_defines"])
run(f"read_slang --threads 1 {check_defines} --top handshake_check {job['check']}")
run("hierarchy -top handshake_check")
run("flatten")
run("hierarchy -top handshake_check")
run("opt_clean")

# free choices of the synchronizer model are shared by the copies
module = design.top_module()
gold_prefix = "\\u_miter.gold."
gate_prefix = "\\u_miter.gate."
choices = 0
for wire in list(module.wires_.values()):
    name = wire.name.str()
    if not name.startswith(gold_prefix) or not wire.has_attribute(ys.IdString("\\anyseq")):
        continue
    partner = module.wire(ys.IdString(gate_prefix + name[len(gold_prefix):]))
    if partner is None:
        fail(f"no partner for the free choice {name}")
    module.connect(ys.SigSpec(wire), module.Anyseq(ys.IdString(f"$choice{choices}"), wire.width))
    module.connect(ys.SigSpec(partner), ys.SigSpec(wire))
    wire.set_bool_attribute(ys.IdString("\\anyseq"), False)
    partner.set_bool_attribute(ys.IdString("\\anyseq"), False)
    choices += 1

leftover = [w.name.str() for w in module.wires_.values() if w.has_attribute(ys.IdString("\\anyseq"))]
if leftover:
    fail(f"free choices outside the copies: {leftover}")

# every clock edge and latch as logic on one global step
run("chformal -lower")
run("clk2fflogic -nopeepopt")
run("formalff -ff2anyinit")
run("opt_clean")
module = design.top_module()


def bit_key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire is not None else None


def public_names():
    names = {}
    for wire in module.wires_.values():
        if wire.name.str().startswith("\\"):
            for offset in range(wire.width):
                names[(wire.name.str(), offset)] = (wire.name.str(), offset)
    for left, right in module.connections():
        for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
            for one, other in ((a, b), (b, a)):
                if bit_key(one) is not None and bit_key(other) in names and bit_key(one) not in names:
                    names[bit_key(one)] = names[bit_key(other)]
    return names


# Every register of either copy without a defined power-up value holds its value in an anyinit cell
# that samples the named register. The copy's cell is replaced by a register that shows the original's
# power-up value in the first step, so both copies start alike with the value left free.
names = public_names()
state = {"gold": {}, "gate": {}}
for cell in list(module.cells_.values()):
    if cell.type.str() != "$anyinit":
        continue
    data = cell.getPort(ys.IdString("\\D")).to_sigbit_vector()
    held = cell.getPort(ys.IdString("\\Q")).to_sigbit_vector()
    for index, bit in enumerate(data):
        name, offset = names.get(bit_key(bit), (None, None))
        if name is None:
            fail(f"power-up state of {cell.name.str()} has no name")
        for copy, prefix in (("gold", gold_prefix), ("gate", gate_prefix)):
            if name.startswith(prefix):
                state[copy][(name[len(prefix):], offset)] = (cell, index, held[index])

if set(state["gold"]) != set(state["gate"]):
    only = sorted(set(state["gold"]) ^ set(state["gate"]))
    fail(f"state bits that only one copy has: {only[:20]}")
if not state["gold"]:
    fail("no power-up state found")

first = module.Initstate(ys.IdString("$first_step"))
replaced = set()
for number, (key, (cell, index, held)) in enumerate(sorted(state["gate"].items())):
    data = cell.getPort(ys.IdString("\\D")).to_sigbit_vector()[index]
    later = module.addWire(ys.IdString(f"$power_up_later{number}"))
    module.addFf(ys.IdString(f"$power_up_ff{number}"), ys.SigSpec(data, 1), ys.SigSpec(later))
    original = state["gold"][key][2]
    module.addMux(ys.IdString(f"$power_up_mux{number}"), ys.SigSpec(later), ys.SigSpec(original, 1),
                  first, ys.SigSpec(held, 1))
    replaced.add(cell.name)
for name in replaced:
    module.remove(module.cell(name))
keys = sorted(state["gold"])

# a part input that the check does not name is free, the same in both copies
run("opt_clean")
run("setundef -undriven -anyseq")
run("check -assert")
run("rename -witness")
run(f"write_rtlil {job['output']}")

# the same model as an AIGER file for the prover
run("opt -fast")
run("techmap")
run("opt -fast")
run("simplemap")
run("dffunmap")
run("aigmap")
run("opt_clean")
run(f"write_aiger -zinit -map {job['aiger_map']} -ywmap {job['witness_map']} {job['aiger']}")

summary = {
    "part": parts["gold"],
    "paired_state_bits": len(keys),
    "paired_state": sorted({name for name, _ in keys}),
    "shared_choices": choices,
}
with open(job["summary"], "w") as handle:
    json.dump(summary, handle, indent=1)
print(f"part inputs {parts['gold']['input']}")
print(f"part outputs {parts['gold']['output']}")
print(f"{len(keys)} state bits paired at power-up, {choices} shared synchronizer choices")
