#!/usr/bin/env python3
# usage: python3 form_ga.py SRC OUT [raise=0|1]: writes a trial form of the RTL folder SRC (the release
# 1.6 fix of the release 1.1 function) into OUT; part of run M3 (runs/four_state_mend.rst)
# Form ga of run M1 (runs/four_state_mend/ga.diff) written again, and form gb, which raises the fabric
# flag in a fabric reset while the core flag is seen, where ga drops it.
import os
import shutil
import subprocess
import sys

src, out = sys.argv[1], sys.argv[2]
opt = dict(a.split("=", 1) for a in sys.argv[3:])
here = os.path.dirname(os.path.abspath(__file__))
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(src, out)
subprocess.run(["patch", "-s", "-p1", "-d", out, "-i", os.path.join(here, "..", "ga.diff")], check=True)
if opt.get("raise", "0") == "1":
    path = f"{out}/cibch_ahb_slave.sv"
    a = open(path).read()
    old = "    if (reset_absorbed | (~hresetn & core_flag_synced & ~return_low_trusted))\n"
    assert old in a
    a = a.replace(old, "    if (reset_absorbed & ~core_flag_synced)\n")
    open(path, "w").write(a)
