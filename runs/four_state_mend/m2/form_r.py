#!/usr/bin/env python3
# usage: python3 form_r.py SRC OUT [option=value ...]: writes a trial form of the RTL folder SRC (the release 1.6
# fix of either function) into OUT; part of run M2 (runs/four_state_mend.rst)
# strict fabric flag with deferral, core return forced low in a core reset and
# raised again after the force only for a flag it has not returned yet
import sys, os, re, shutil
src, out = sys.argv[1], sys.argv[2]
opt = dict(a.split("=", 1) for a in sys.argv[3:])
shutil.rmtree(out, ignore_errors=True); shutil.copytree(src, out)
RCLR = opt.get("rclr", "both")     # extra clear of the returned mark: both (core and fabric reset seen), crst, none
FORCE = opt.get("force", "crst")   # crst, both
CFRCLR = opt.get("cfrclr", "all")  # all, r16 (hold in a deferred reset)

a = open(f"{out}/cibch_ahb_slave.sv").read()
a = a.replace("  logic                     reset_absorbed;\n", "  logic                     flag_pending;\n")
a = a.replace("                       & ~fabric_flag_return_synced\n",
              "                       & ~fabric_flag_return_synced\n                       & ~flag_pending\n")
cfr_reset = "1'b0" if CFRCLR == "all" else "(~fabric_flag & fabric_flag_return_synced) ? core_flag_return & core_flag_synced : 1'b0"
fab = f"""  // fabric reset flag
  // A fabric reset raises the flag at an edge at which the return reads low; with the return still
  // high it leaves the flag as it is and, with the flag low, raises it later once the return is low.
  always_ff @(posedge hclk)
    if (~hresetn & ~fabric_flag_return_synced) begin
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
c = c.replace("  logic        take;\n", "  logic        take;\n  logic        fabric_reset_free;\n  logic        flag_returned_before;\n  logic        return_force;\n")
force = {"crst": "core_reset", "both": "core_reset & ~fabric_reset_free"}[FORCE]
rclr = {"both": "core_reset & ~fabric_reset_free", "crst": "core_reset", "none": "1'b0"}[RCLR]
core = f"""  cibch_sync u_fabric_reset_sync (
    .clk    (clk),
    .data   (hresetn),
    .synced (fabric_reset_free)
  );

  assign return_force = {force};

  // the flag seen now has been returned before
  always_ff @(posedge clk)
    if (~fabric_flag_synced | ({rclr}))
      flag_returned_before <= 1'b0;
    else if (fabric_flag_return)
      flag_returned_before <= 1'b1;

  always_ff @(posedge clk)
    fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge & ~return_force
                        & (fabric_flag_return | ~flag_returned_before);
"""
c = re.sub(r"  // fabric reset flag return\n  always_ff @\(posedge clk\)\n    fabric_flag_return <= [^;]*;\n", "  // fabric reset flag return\n" + core, c)
open(f"{out}/cibch_core_control.sv", "w").write(c)
