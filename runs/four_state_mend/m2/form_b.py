#!/usr/bin/env python3
# usage: python3 form_b.py SRC OUT [option=value ...]: writes a trial form of the RTL folder SRC (the release 1.6
# fix of either function) into OUT; part of run M2 (runs/four_state_mend.rst)
# The core blocks its fabric flag return from a core reset, in a
# four-phase handshake with the fabric, which holds its flag low and restarts it after the handshake
import sys, os, re, shutil
src, out = sys.argv[1], sys.argv[2]
opt = dict(a.split("=", 1) for a in sys.argv[3:])
shutil.rmtree(out, ignore_errors=True); shutil.copytree(src, out)
CFRB = opt.get("cfrb", "0")   # cfr also held low while the block handshake is seen
a = open(f"{out}/cibch_ahb_slave.sv").read()
a = a.replace("  input  logic                     fabric_flag_return,\n",
              "  input  logic                     fabric_flag_return,\n  input  logic                     return_blocked,\n  output logic                     block_seen,\n")
a = a.replace("  logic                     reset_absorbed;\n",
              "  logic                     flag_pending;\n  logic                     return_blocked_synced;\n  logic                     flag_held;\n")
a = a.replace("                       & ~fabric_flag_return_synced\n",
              "                       & ~fabric_flag_return_synced\n                       & ~flag_pending\n                       & ~flag_held\n")
fab = f"""  cibch_sync u_return_blocked_sync (
    .clk    (hclk),
    .data   (return_blocked),
    .synced (return_blocked_synced)
  );

  // the block is seen and answered; a fabric reset clears the answer
  always_ff @(posedge hclk)
    if (!hresetn)
      block_seen <= 1'b0;
    else
      block_seen <= return_blocked_synced;

  assign flag_held = return_blocked_synced | block_seen;

  // fabric reset flag
  always_ff @(posedge hclk)
    if (flag_held) begin
      fabric_flag <= 1'b0;
      flag_pending <= 1'b1;
    end else if (~hresetn & ~fabric_flag_return_synced) begin
      fabric_flag <= 1'b1;
      flag_pending <= 1'b0;
    end else if (~hresetn) begin
      flag_pending <= flag_pending | ~fabric_flag;
    end else if (flag_pending & ~fabric_flag_return_synced) begin
      fabric_flag <= 1'b1;
      flag_pending <= 1'b0;
    end else if (fabric_flag & fabric_flag_return_synced & ~acknowledge_synced) begin
      fabric_flag <= 1'b0;
    end

  always_ff @(posedge hclk)
    if (!hresetn)
      core_flag_return <= 1'b0;
    else
      core_flag_return <= core_flag_synced & ~request & ~fabric_flag & ~flag_pending{' & ~flag_held' if CFRB == '1' else ''};
"""
start = a.index("  // A fabric reset that finds"); end = a.index("  // transfer state")
a = a[:start] + fab + "\n" + a[end:]
open(f"{out}/cibch_ahb_slave.sv", "w").write(a)

c = open(f"{out}/cibch_core_control.sv").read()
c = c.replace("  output logic                     fabric_flag_return,\n",
              "  output logic                     fabric_flag_return,\n  output logic                     return_blocked,\n  input  logic                     block_seen,\n")
c = c.replace("  logic        take;\n", "  logic        take;\n  logic        block_seen_synced;\n  logic        block_recorded;\n")
core = """  cibch_sync u_block_seen_sync (
    .clk    (clk),
    .data   (block_seen),
    .synced (block_seen_synced)
  );

  // the return is blocked from a core reset until the fabric has answered the block and the core has
  // seen the fabric flag low
  // A core reset raises the block once the fabric's answer to the last one has fallen, and records
  // the reset until then.
  always_ff @(posedge clk)
    if ((core_reset | block_recorded) & ~block_seen_synced) begin
      return_blocked <= 1'b1;
      block_recorded <= 1'b0;
    end else if (core_reset & ~return_blocked) begin
      block_recorded <= 1'b1;
    end else if (~core_reset & ~block_recorded & block_seen_synced & ~fabric_flag_synced) begin
      return_blocked <= 1'b0;
    end

  always_ff @(posedge clk)
    fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge & ~core_reset
                        & ~block_recorded & ~return_blocked & ~block_seen_synced;
"""
c = re.sub(r"  // fabric reset flag return\n  always_ff @\(posedge clk\)\n    fabric_flag_return <= [^;]*;\n", "  // fabric reset flag return\n" + core, c)
open(f"{out}/cibch_core_control.sv", "w").write(c)
