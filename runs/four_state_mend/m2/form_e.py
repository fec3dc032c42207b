#!/usr/bin/env python3
# usage: python3 form_e.py SRC OUT [option=value ...]: writes a trial form of the RTL folder SRC (the release 1.6
# fix of either function) into OUT; part of run M2 (runs/four_state_mend.rst)
# The fabric flag is held low through every fabric reset and raised after it once the core's copy of
# the flag, sent back, has read low at two edges in a row and the return reads low; the core flag
# return is cleared in every fabric reset and held low until that flag has fallen.
import re
import shutil
import sys

src, out = sys.argv[1], sys.argv[2]
opt = dict(a.split("=", 1) for a in sys.argv[3:])
EDGES = int(opt.get("edges", "2"))
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(src, out)
a = open(f"{out}/cibch_ahb_slave.sv").read()
a = a.replace("  input  logic                     fabric_flag_return,\n",
              "  input  logic                     fabric_flag_return,\n  input  logic                     fabric_flag_seen,\n")
a = a.replace("  logic                     reset_absorbed;\n",
              "  logic                     flag_pending;\n  logic                     flag_seen_synced;\n"
              f"  logic [{EDGES - 1}:0]               flag_seen_before;\n  logic                     flag_seen_low;\n")
a = a.replace("                       & ~fabric_flag_return_synced\n",
              "                       & ~fabric_flag_return_synced\n                       & ~flag_pending\n")
hist = "flag_seen_synced" if EDGES == 1 else f"{{flag_seen_before[{EDGES - 2}:0], flag_seen_synced}}"
fab = f"""  cibch_sync u_flag_seen_sync (
    .clk    (hclk),
    .data   (fabric_flag_seen),
    .synced (flag_seen_synced)
  );

  always_ff @(posedge hclk)
    flag_seen_before <= {hist};

  // the core has seen the flag low at this edge and the ones before
  assign flag_seen_low = ~flag_seen_synced & ~(|flag_seen_before);

  // fabric reset flag: low through a reset, raised after it once the core has seen it low
  always_ff @(posedge hclk)
    if (!hresetn) begin
      fabric_flag <= 1'b0;
      flag_pending <= 1'b1;
    end else if (flag_pending) begin
      if (flag_seen_low & ~fabric_flag_return_synced) begin
        fabric_flag <= 1'b1;
        flag_pending <= 1'b0;
      end
    end else if (fabric_flag & fabric_flag_return_synced & ~acknowledge_synced) begin
      fabric_flag <= 1'b0;
    end

  always_ff @(posedge hclk)
    if (!hresetn)
      core_flag_return <= 1'b0;
    else
      core_flag_return <= core_flag_synced & ~request & ~fabric_flag & ~flag_pending;
"""
start = a.index("  // A fabric reset that finds")
end = a.index("  // transfer state")
a = a[:start] + fab + "\n" + a[end:]
open(f"{out}/cibch_ahb_slave.sv", "w").write(a)
c = open(f"{out}/cibch_core_control.sv").read()
c = c.replace("  output logic                     fabric_flag_return,\n",
              "  output logic                     fabric_flag_return,\n  output logic                     fabric_flag_seen,\n")
c = c.replace("  // fabric reset flag return\n", "  // the core's copy of the fabric flag, sent back\n  always_ff @(posedge clk)\n"
              "    fabric_flag_seen <= fabric_flag_synced;\n\n  // fabric reset flag return\n")
open(f"{out}/cibch_core_control.sv", "w").write(c)
