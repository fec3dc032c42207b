#!/usr/bin/env python3
# usage: python3 form_sweep.py SRC OUT [option=value ...]: writes a trial form of the RTL folder SRC (the release 1.6
# fix of either function) into OUT; part of run M2 (runs/four_state_mend.rst)
import sys, os, re, shutil
src, out = sys.argv[1], sys.argv[2]
opt = dict(a.split("=", 1) for a in sys.argv[3:])
fn = opt.get("fn", "1")          # 1: release 1.1 function, 4: release 1.4 function
shutil.rmtree(out, ignore_errors=True); shutil.copytree(src, out)
P1 = opt.get("force", "none")    # core force of the fabric flag return: none, crst, both
P2 = opt.get("block", "0")       # core return blocked after a force until the flag is seen low
P3 = opt.get("absorb", "r16")    # r16, crs (not absorbed while the core reset is seen), cfs, none
P4 = opt.get("hold", "r16")      # core flag return in an absorbed reset: r16, crs, clear
P5 = opt.get("low", "0")         # fabric flag falls only on a return seen low since the last reset edge
P6 = opt.get("cfrwait", "ff")
BCLR = opt.get("bclr", "ffs")    # core flag return waits for: ff (release 1.6), ffl (ff and low seen)
EXTRA_F = opt.get("xf", "")

a = open(f"{out}/cibch_ahb_slave.sv").read()
a = a.replace("  input  logic                     hresetn,\n",
              "  input  logic                     hresetn,\n  input  logic                     core_in_reset,\n")
decl = "  logic                     reset_absorbed;\n  logic                     core_reset_seen;\n  logic                     return_low_seen;\n"
a = a.replace("  logic                     reset_absorbed;\n", decl)
ab = "~hresetn & ~fabric_flag & fabric_flag_return_synced"
if P3 == "crs": ab += " & ~core_reset_seen"
if P3 == "cfs": ab += " & ~core_flag_synced"
if P3 == "none": ab = "1'b0"
hold = {"r16": "core_flag_return & core_flag_synced",
        "crs": "core_flag_return & core_flag_synced & ~core_reset_seen",
        "clear": "1'b0"}[P4]
drop = "fabric_flag_return_synced & ~acknowledge_synced" + (" & return_low_seen" if P5 == "1" else "")
fab = f"""  cibch_sync u_core_reset_sync (
    .clk    (hclk),
    .data   (core_in_reset),
    .synced (core_reset_seen)
  );

  assign reset_absorbed = {ab};

  always_ff @(posedge hclk)
    if (reset_absorbed)
      fabric_flag <= 1'b0;
    else if (!hresetn)
      fabric_flag <= 1'b1;
    else if ({drop})
      fabric_flag <= 1'b0;

  always_ff @(posedge hclk)
    if (!hresetn)
      return_low_seen <= ~fabric_flag_return_synced;
    else
      return_low_seen <= return_low_seen | ~fabric_flag_return_synced;

  always_ff @(posedge hclk)
    if (reset_absorbed)
      core_flag_return <= {hold};
    else if (!hresetn)
      core_flag_return <= 1'b0;
    else
      core_flag_return <= core_flag_synced & ~request & ~fabric_flag;
{EXTRA_F}
"""
start = a.index("  // A fabric reset that finds"); end = a.index("  // transfer state")
a = a[:start] + fab + "\n" + a[end:]
open(f"{out}/cibch_ahb_slave.sv", "w").write(a)

c = open(f"{out}/cibch_core_control.sv").read()
c = c.replace("  input  logic                     core_reset,\n",
              "  input  logic                     core_reset,\n  input  logic                     hresetn,\n")
c = c.replace("  logic        take;\n", "  logic        take;\n  logic        fabric_reset_free;\n  logic        return_force;\n  logic        return_blocked;\n  logic        fabric_reset_free_before;\n")
frc = {"none": "1'b0", "crst": "core_reset", "both": "core_reset & ~fabric_reset_free"}[P1]
ret = "fabric_flag_synced & ~request_synced & ~acknowledge & ~return_force" + (" & ~return_blocked" if P2 == "1" else "")
bclr = {"ffs": "~fabric_flag_synced", "fr": "~fabric_flag_synced | (fabric_reset_free & ~fabric_reset_free_before)", "frl": "~fabric_flag_synced | ~fabric_reset_free"}[BCLR]
core = f"""  cibch_sync u_fabric_reset_sync (
    .clk    (clk),
    .data   (hresetn),
    .synced (fabric_reset_free)
  );

  assign return_force = {frc};

  always_ff @(posedge clk)
    if (return_force)
      return_blocked <= 1'b1;
    else if ({bclr})
      return_blocked <= 1'b0;

  always_ff @(posedge clk)
    fabric_reset_free_before <= fabric_reset_free;

  always_ff @(posedge clk)
    fabric_flag_return <= {ret};
"""
c = re.sub(r"  // fabric reset flag return\n  always_ff @\(posedge clk\)\n    fabric_flag_return <= [^;]*;\n", "  // fabric reset flag return\n" + core.replace("\\", "\\\\"), c)
open(f"{out}/cibch_core_control.sv", "w").write(c)
