#!/usr/bin/env python3
# usage: python3 form_l.py SRC OUT [q=N] [cfrclr=0|1]: writes a trial form of the RTL folder SRC (the
# release 1.6 fix of the release 1.1 function) into OUT; part of run M3 (runs/four_state_mend.rst)
# Forms l2 to l4 and l3c: every fabric reset raises the fabric flag, which falls on its return only once
# N hclk edges have passed without a reset; the core flag rises in every core reset that finds the
# acknowledge low, and falls on its return only once N clk edges have passed without a rise; the core
# flag return follows the synchronized core flag and the request (l3c: cleared in every fabric reset).
# Nothing absorbs a reset or waits for a return to fall.
import re
import shutil
import sys

src, out = sys.argv[1], sys.argv[2]
opt = dict(a.split("=", 1) for a in sys.argv[3:])
edges = int(opt.get("q", "3"))
cfr_reset = "    if (!hresetn)\n      core_flag_return <= 1'b0;\n    else\n  " if opt.get("cfrclr", "0") == "1" else ""
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(src, out)

a = open(f"{out}/cibch_ahb_slave.sv").read()
a = a.replace("  logic                     reset_absorbed;\n",
              f"  logic [{edges - 1}:0]               fabric_reset_recent;\n")
fabric = f"""  always_ff @(posedge hclk)
    fabric_reset_recent <= {{fabric_reset_recent[{edges - 2}:0], ~hresetn}};

  always_ff @(posedge hclk)
    if (!hresetn)
      fabric_flag <= 1'b1;
    else if (~|fabric_reset_recent & fabric_flag_return_synced & ~acknowledge_synced)
      fabric_flag <= 1'b0;

  always_ff @(posedge hclk)
{cfr_reset}    core_flag_return <= core_flag_synced & ~request;

"""
start = a.index("  // A fabric reset that finds")
end = a.index("  // transfer state")
a = a[:start] + fabric + a[end:]
open(f"{out}/cibch_ahb_slave.sv", "w").write(a)

c = open(f"{out}/cibch_core_control.sv").read()
c = c.replace("  logic        take;\n",
              f"  logic        take;\n  logic        flag_set;\n  logic [{edges - 1}:0]  flag_set_recent;\n")
block = re.search(r"  always_ff @\(posedge clk\)\n    if \(\(core_reset \| core_reset_recorded\).*?core_flag <= 1'b0;\n    end\n",
                  c, re.S)
assert block
core = f"""  assign flag_set = (core_reset | core_reset_recorded) & ~acknowledge;

  always_ff @(posedge clk)
    flag_set_recent <= {{flag_set_recent[{edges - 2}:0], flag_set}};

  always_ff @(posedge clk)
    if (flag_set) begin
      core_flag <= 1'b1;
      core_reset_recorded <= 1'b0;
    end else if (core_reset & ~core_flag) begin
      core_reset_recorded <= 1'b1;
    end else if (~core_reset & ~core_reset_recorded & ~|flag_set_recent & flag_returned_synced & ~request_synced) begin
      core_flag <= 1'b0;
    end
"""
c = c[:block.start()] + core + c[block.end():]
open(f"{out}/cibch_core_control.sv", "w").write(c)
