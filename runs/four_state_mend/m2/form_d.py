#!/usr/bin/env python3
# usage: python3 form_d.py SRC OUT [option=value ...]: writes a trial form of the RTL folder SRC (the release 1.6
# fix of either function) into OUT; part of run M2 (runs/four_state_mend.rst)
# release 1.6 with a deferred fabric flag, the core flag return cleared in every
# fabric reset, and the core's fabric flag return held low while the core is in reset and sees the fabric
# reset; the fabric raises no request while it sees that hold or saw it at the edge before
import sys, os, re, shutil
src, out = sys.argv[1], sys.argv[2]
opt = dict(a.split("=", 1) for a in sys.argv[3:])
shutil.rmtree(out, ignore_errors=True); shutil.copytree(src, out)
CFR = opt.get("cfr", "clear")       # clear: cleared in every fabric reset; hold: held in a deferred one
PENDF = opt.get("pendf", "0")       # 1: the deferred raise also waits until no hold is seen
FORCE = opt.get("force", "both")    # both, crst
a = open(f"{out}/cibch_ahb_slave.sv").read()
a = a.replace("  input  logic                     fabric_flag_return,\n",
              "  input  logic                     fabric_flag_return,\n  input  logic                     return_held,\n")
a = a.replace("  logic                     reset_absorbed;\n",
              "  logic                     flag_pending;\n  logic                     return_held_synced;\n  logic                     return_held_before;\n")
a = a.replace("                       & ~fabric_flag_return_synced\n",
              "                       & ~fabric_flag_return_synced\n                       & ~flag_pending\n                       & ~return_held_synced\n                       & ~return_held_before\n")
cfr_reset = "1'b0" if CFR == "clear" else "(~fabric_flag & fabric_flag_return_synced) ? core_flag_return & core_flag_synced : 1'b0"
pendc = "flag_pending & ~fabric_flag_return_synced" + (" & ~return_held_synced & ~return_held_before" if PENDF == "1" else "")
fab = f"""  cibch_sync u_return_held_sync (
    .clk    (hclk),
    .data   (return_held),
    .synced (return_held_synced)
  );

  always_ff @(posedge hclk)
    return_held_before <= return_held_synced;

  // fabric reset flag
  always_ff @(posedge hclk)
    if (~hresetn & ~fabric_flag_return_synced) begin
      fabric_flag <= 1'b1;
      flag_pending <= 1'b0;
    end else if (~hresetn) begin
      flag_pending <= flag_pending | ~fabric_flag;
    end else if ({pendc}) begin
      fabric_flag <= 1'b1;
      flag_pending <= 1'b0;
    end else if (fabric_flag & fabric_flag_return_synced & ~acknowledge_synced) begin
      fabric_flag <= 1'b0;
    end

  always_ff @(posedge hclk)
    if (!hresetn)
      core_flag_return <= {cfr_reset};
    else
      core_flag_return <= core_flag_synced & ~request & ~fabric_flag & ~flag_pending;
"""
start = a.index("  // A fabric reset that finds"); end = a.index("  // transfer state")
a = a[:start] + fab + "\n" + a[end:]
open(f"{out}/cibch_ahb_slave.sv", "w").write(a)

c = open(f"{out}/cibch_core_control.sv").read()
c = c.replace("  input  logic                     core_reset,\n",
              "  input  logic                     core_reset,\n  input  logic                     hresetn,\n")
c = c.replace("  output logic                     fabric_flag_return,\n",
              "  output logic                     fabric_flag_return,\n  output logic                     return_held,\n")
c = c.replace("  logic        take;\n", "  logic        take;\n  logic        fabric_reset_free;\n")
frc = {"both": "core_reset & ~fabric_reset_free", "crst": "core_reset"}[FORCE]
core = f"""  cibch_sync u_fabric_reset_sync (
    .clk    (clk),
    .data   (hresetn),
    .synced (fabric_reset_free)
  );

  // held low while the core is in reset and sees the fabric reset
  always_ff @(posedge clk)
    return_held <= {frc};

  always_ff @(posedge clk)
    fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge & ~return_held;
"""
c = re.sub(r"  // fabric reset flag return\n  always_ff @\(posedge clk\)\n    fabric_flag_return <= [^;]*;\n", "  // fabric reset flag return\n" + core, c)
open(f"{out}/cibch_core_control.sv", "w").write(c)
