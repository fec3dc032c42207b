#!/usr/bin/env python3
# usage: python3 form_s.py SRC OUT [option=value ...]: writes a trial form of the RTL folder SRC (the release 1.6
# fix of either function) into OUT; part of run M2 (runs/four_state_mend.rst)
# while a domain sees both resets (and for
# TAIL edges after) it holds the flag loops at the state that a long reset of both domains settles to
import sys, os, re, shutil
src, out = sys.argv[1], sys.argv[2]
opt = dict(a.split("=", 1) for a in sys.argv[3:])
TAIL = int(opt.get("tail", "2"))
FFHOLD = opt.get("ff", "1")
shutil.rmtree(out, ignore_errors=True); shutil.copytree(src, out)

def tailreg(clk, cond, nm):
    s = f"  logic [{TAIL}:0] {nm}_tail;\n  always_ff @(posedge {clk})\n    {nm}_tail <= {{{nm}_tail[{TAIL-1}:0], {cond}}};\n" if TAIL > 0 else ""
    return s

a = open(f"{out}/cibch_ahb_slave.sv").read()
a = a.replace("  input  logic                     hresetn,\n",
              "  input  logic                     hresetn,\n  input  logic                     core_in_reset,\n")
# rename the synchronizer outputs and define the used views
for sig in ["acknowledge_synced", "core_flag_synced", "fabric_flag_return_synced"]:
    a = a.replace(f".synced ({sig})", f".synced ({sig}_raw)")
    a = a.replace(f"  logic                     {sig};\n", f"  logic                     {sig};\n  logic                     {sig}_raw;\n")
a = a.replace("  logic                     reset_absorbed;\n",
              "  logic                     reset_absorbed;\n  logic                     core_reset_seen;\n  logic                     settle_hold;\n")
fabview = f"""  cibch_sync u_core_reset_sync (
    .clk    (hclk),
    .data   (core_in_reset),
    .synced (core_reset_seen)
  );

{tailreg('hclk', '~hresetn & core_reset_seen', 'settle')}
  assign settle_hold = (~hresetn & core_reset_seen){' | (|settle_tail)' if TAIL > 0 else ''};
  assign acknowledge_synced = acknowledge_synced_raw & ~settle_hold;
  assign core_flag_synced = core_flag_synced_raw | settle_hold;
  assign fabric_flag_return_synced = fabric_flag_return_synced_raw | settle_hold;

"""
a = a.replace("  // address phase decode\n", fabview + "  // address phase decode\n")
if FFHOLD == "1":
    a = a.replace("""    if (reset_absorbed)
      fabric_flag <= 1'b0;""", """    if (~hresetn & core_reset_seen)
      fabric_flag <= 1'b1;
    else if (reset_absorbed)
      fabric_flag <= 1'b0;""")
open(f"{out}/cibch_ahb_slave.sv", "w").write(a)

c = open(f"{out}/cibch_core_control.sv").read()
c = c.replace("  input  logic                     core_reset,\n",
              "  input  logic                     core_reset,\n  input  logic                     hresetn,\n")
for sig in ["request_synced", "flag_returned_synced", "fabric_flag_synced"]:
    c = c.replace(f".synced ({sig})", f".synced ({sig}_raw)")
    c = c.replace(f"  logic        {sig};\n", f"  logic        {sig};\n  logic        {sig}_raw;\n")
c = c.replace("  logic        take;\n", "  logic        take;\n  logic        fabric_reset_free;\n  logic        settle_hold;\n")
coreview = f"""  cibch_sync u_fabric_reset_sync (
    .clk    (clk),
    .data   (hresetn),
    .synced (fabric_reset_free)
  );

{tailreg('clk', 'core_reset & ~fabric_reset_free', 'settle')}
  assign settle_hold = (core_reset & ~fabric_reset_free){' | (|settle_tail)' if TAIL > 0 else ''};
  assign request_synced = request_synced_raw & ~settle_hold;
  assign flag_returned_synced = flag_returned_synced_raw & ~settle_hold;
  assign fabric_flag_synced = fabric_flag_synced_raw | settle_hold;

"""
c = c.replace("  // core reset flag\n", coreview + "  // core reset flag\n", 1)
# the acknowledge is held low while both resets are seen
c = c.replace("""    if (~request_synced)
      acknowledge <= 1'b0;""", """    if (~request_synced | (core_reset & ~fabric_reset_free))
      acknowledge <= 1'b0;""")
open(f"{out}/cibch_core_control.sv", "w").write(c)
