#!/usr/bin/env python3
# usage: python3 form_g.py SRC OUT [release=both|fabric]: writes a trial form of the RTL folder SRC (the
# release 1.6 fix of the release 1.1 function) into OUT; part of run M2 (runs/four_state_mend.rst)
# Forms gx1 and gx2: form ga of run M1 (runs/four_state_mend/ga.diff), with its hold of the core flag
# return also released where the fabric sees the core reset at two edges in a row and the core flag
# (gx1 only while the fabric is in reset itself).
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
release = "core_reset_seen & core_reset_seen_before & core_flag_synced"
if opt.get("release", "fabric") == "fabric":
    release = "~hresetn & " + release
path = f"{out}/cibch_ahb_slave.sv"
a = open(path).read()
a = a.replace("  input  logic                     hresetn,\n",
              "  input  logic                     hresetn,\n  input  logic                     core_in_reset,\n")
a = a.replace("  logic                     return_held;\n",
              "  logic                     return_held;\n  logic                     core_reset_seen;\n"
              "  logic                     core_reset_seen_before;\n")
old = """  always_ff @(posedge hclk)
    if (!hresetn)
      return_held <= 1'b1;"""
assert old in a
a = a.replace(old, f"""  cibch_sync u_core_reset_sync (
    .clk    (hclk),
    .data   (core_in_reset),
    .synced (core_reset_seen)
  );

  always_ff @(posedge hclk)
    core_reset_seen_before <= core_reset_seen;

  always_ff @(posedge hclk)
    if ({release})
      return_held <= 1'b0;
    else if (!hresetn)
      return_held <= 1'b1;""")
open(path, "w").write(a)
path = f"{out}/cibch_core_control.sv"
c = open(path).read()
c = c.replace("  input  logic                     core_reset,\n",
              "  input  logic                     core_reset,\n  /* verilator lint_off UNUSEDSIGNAL */\n"
              "  input  logic                     hresetn,\n  /* verilator lint_on UNUSEDSIGNAL */\n")
open(path, "w").write(c)
