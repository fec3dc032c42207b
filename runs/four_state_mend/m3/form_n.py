#!/usr/bin/env python3
# usage: python3 form_n.py SRC OUT [age=0|1] [cfrt=0|1]: writes a trial form of the RTL folder SRC (the
# release 1.6 fix of the release 1.1 function) into OUT; part of run M3 (runs/four_state_mend.rst)
# Forms n1 to n4: every fabric reset raises a reset notice, which falls once the fabric sees the core's
# echo of it (n3, n4: and the notice has stood for three hclk edges); the core holds its fabric flag
# return low while it sees the notice and echoes the notice from a flop of its own. The fabric flag
# rises and the core flag return is cleared in every fabric reset, as in release 1.1, with release
# 1.6's hold of that return while the fabric flag stands (n2, n4: and while the return is not
# trusted). The fabric lowers its flag and raises a request on the return only with the notice down
# and the echo seen low at this edge and the one before.
import re
import shutil
import sys

src, out = sys.argv[1], sys.argv[2]
opt = dict(a.split("=", 1) for a in sys.argv[3:])
age = " & notice_age[1] & notice_age[0]" if opt.get("age", "0") == "1" else ""
cfr_trust = " & return_trusted" if opt.get("cfrt", "0") == "1" else ""
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(src, out)

a = open(f"{out}/cibch_ahb_slave.sv").read()
a = a.replace("  input  logic                     fabric_flag_return,\n",
              "  input  logic                     fabric_flag_return,\n  output logic                     reset_notice,\n"
              "  input  logic                     fabric_reset_seen,\n")
a = a.replace("  logic                     reset_absorbed;\n",
              "  logic [1:0]               notice_age;\n  logic                     reset_seen_synced;\n"
              "  logic                     reset_seen_before;\n  logic                     return_trusted;\n")
a = a.replace("                       & ~fabric_flag_return_synced\n",
              "                       & ~fabric_flag_return_synced\n                       & return_trusted\n", 1)
fabric = f"""  cibch_sync u_reset_seen_sync (
    .clk    (hclk),
    .data   (fabric_reset_seen),
    .synced (reset_seen_synced)
  );

  always_ff @(posedge hclk)
    reset_seen_before <= reset_seen_synced;

  always_ff @(posedge hclk)
    notice_age <= {{notice_age[0], reset_notice}};

  always_ff @(posedge hclk)
    if (!hresetn)
      reset_notice <= 1'b1;
    else if (reset_seen_synced{age})
      reset_notice <= 1'b0;

  assign return_trusted = ~reset_notice & ~reset_seen_synced & ~reset_seen_before;

  always_ff @(posedge hclk)
    if (!hresetn)
      fabric_flag <= 1'b1;
    else if (return_trusted & fabric_flag_return_synced & ~acknowledge_synced)
      fabric_flag <= 1'b0;

  always_ff @(posedge hclk)
    if (!hresetn)
      core_flag_return <= 1'b0;
    else
      core_flag_return <= core_flag_synced & ~request & ~fabric_flag{cfr_trust};

"""
start = a.index("  // A fabric reset that finds")
end = a.index("  // transfer state")
a = a[:start] + fabric + a[end:]
open(f"{out}/cibch_ahb_slave.sv", "w").write(a)

c = open(f"{out}/cibch_core_control.sv").read()
c = c.replace("  output logic                     fabric_flag_return,\n",
              "  output logic                     fabric_flag_return,\n  input  logic                     reset_notice,\n"
              "  output logic                     fabric_reset_seen,\n")
c = c.replace("  logic        take;\n", "  logic        take;\n  logic        notice_synced;\n")
core = """  cibch_sync u_notice_sync (
    .clk    (clk),
    .data   (reset_notice),
    .synced (notice_synced)
  );

  always_ff @(posedge clk)
    fabric_reset_seen <= notice_synced;

  always_ff @(posedge clk)
    fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge & ~notice_synced;
"""
changed = re.sub(r"  always_ff @\(posedge clk\)\n    fabric_flag_return <= [^;]*;\n", core, c)
assert changed != c
open(f"{out}/cibch_core_control.sv", "w").write(changed)
