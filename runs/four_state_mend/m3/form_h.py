#!/usr/bin/env python3
# usage: python3 form_h.py SRC OUT [req=0|1]: writes a trial form of the RTL folder SRC (the release 1.6
# fix of the release 1.1 function) into OUT; part of run M3 (runs/four_state_mend.rst)
# Forms h1 and h2: the core's fabric flag return held low while the core sees the fabric reset through a
# new synchronizer of hresetn; h2 also absorbs a fabric reset only where no request was raised since
# the fabric flag last stood.
import re
import shutil
import sys

src, out = sys.argv[1], sys.argv[2]
opt = dict(a.split("=", 1) for a in sys.argv[3:])
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(src, out)

a = open(f"{out}/cibch_ahb_slave.sv").read()
if opt.get("req", "1") == "1":
    a = a.replace("  logic                     reset_absorbed;\n",
                  "  logic                     reset_absorbed;\n  logic                     requested;\n")
    old = "assign reset_absorbed = ~hresetn & ~fabric_flag & fabric_flag_return_synced;"
    assert old in a
    a = a.replace(old, "assign reset_absorbed = ~hresetn & ~fabric_flag & fabric_flag_return_synced & ~requested;\n\n"
                  "  always_ff @(posedge hclk)\n    if (fabric_flag)\n      requested <= 1'b0;\n"
                  "    else if (hresetn & raise_request)\n      requested <= 1'b1;")
open(f"{out}/cibch_ahb_slave.sv", "w").write(a)

c = open(f"{out}/cibch_core_control.sv").read()
c = c.replace("  input  logic                     core_reset,\n",
              "  input  logic                     core_reset,\n  input  logic                     hresetn,\n")
c = c.replace("  logic        take;\n", "  logic        take;\n  logic        fabric_reset_free;\n")
core = """  cibch_sync u_fabric_reset_sync (
    .clk    (clk),
    .data   (hresetn),
    .synced (fabric_reset_free)
  );

  always_ff @(posedge clk)
    fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge & fabric_reset_free;
"""
changed = re.sub(r"  always_ff @\(posedge clk\)\n    fabric_flag_return <= [^;]*;\n", core, c)
assert changed != c
open(f"{out}/cibch_core_control.sv", "w").write(changed)
