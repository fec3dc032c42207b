#!/usr/bin/env python3
# usage: python3 form_q.py SRC OUT [option=value ...]: writes a trial form of the RTL folder SRC (the release 1.6
# fix of either function) into OUT; part of run M2 (runs/four_state_mend.rst)
# Core return blocked after a core reset until the
# fabric flag is seen low, the block sent to the fabric, which then holds its flag low and restarts it)
import sys, os, re, shutil
src, out = sys.argv[1], sys.argv[2]
opt = dict(a.split("=", 1) for a in sys.argv[3:])
shutil.rmtree(out, ignore_errors=True); shutil.copytree(src, out)
CFRCLR = opt.get("cfrclr", "all")      # all: cfr cleared in every fabric reset; r16: hold in deferred resets
BSFF = opt.get("bsff", "1")            # 1: Bs holds ff low and sets pend
RAISEBS = opt.get("raisebs", "1")      # raise_request also waits for ~Bs
CFRBS = opt.get("cfrbs", "1")          # cfr waits for ~Bs

a = open(f"{out}/cibch_ahb_slave.sv").read()
a = a.replace("  input  logic                     fabric_flag_return,\n",
              "  input  logic                     fabric_flag_return,\n  input  logic                     return_blocked,\n")
a = a.replace("  logic                     reset_absorbed;\n",
              "  logic                     flag_pending;\n  logic                     return_blocked_synced;\n")
raise_extra = "                       & ~fabric_flag_return_synced\n                       & ~flag_pending\n"
if RAISEBS == "1": raise_extra += "                       & ~return_blocked_synced\n"
a = a.replace("                       & ~fabric_flag_return_synced\n", raise_extra)
hold = "1'b0"
fab = f"""  cibch_sync u_return_blocked_sync (
    .clk    (hclk),
    .data   (return_blocked),
    .synced (return_blocked_synced)
  );

  always_ff @(posedge hclk)
    if ({'return_blocked_synced' if BSFF == '1' else "1'b0"}) begin
      fabric_flag <= 1'b0;
      flag_pending <= 1'b1;
    end else if (~hresetn & ~fabric_flag & fabric_flag_return_synced) begin
      flag_pending <= 1'b1;
    end else if ((~hresetn | flag_pending) & ~fabric_flag_return_synced) begin
      fabric_flag <= 1'b1;
      flag_pending <= 1'b0;
    end else if (hresetn & fabric_flag & fabric_flag_return_synced & ~acknowledge_synced) begin
      fabric_flag <= 1'b0;
    end

  always_ff @(posedge hclk)
    if (!hresetn)
      core_flag_return <= 1'b0;
    else
      core_flag_return <= core_flag_synced & ~request & ~fabric_flag & ~flag_pending{' & ~return_blocked_synced' if CFRBS == '1' else ''};
"""
start = a.index("  // A fabric reset that finds"); end = a.index("  // transfer state")
a = a[:start] + fab + "\n" + a[end:]
open(f"{out}/cibch_ahb_slave.sv", "w").write(a)

c = open(f"{out}/cibch_core_control.sv").read()
c = c.replace("  output logic                     fabric_flag_return,\n",
              "  output logic                     fabric_flag_return,\n  output logic                     return_blocked,\n")
core = """  // the return is blocked from a core reset until the fabric flag is seen low
  always_ff @(posedge clk)
    if (core_reset)
      return_blocked <= 1'b1;
    else if (~fabric_flag_synced)
      return_blocked <= 1'b0;

  always_ff @(posedge clk)
    fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge & ~return_blocked;
"""
c = re.sub(r"  // fabric reset flag return\n  always_ff @\(posedge clk\)\n    fabric_flag_return <= [^;]*;\n", "  // fabric reset flag return\n" + core, c)
open(f"{out}/cibch_core_control.sv", "w").write(c)
