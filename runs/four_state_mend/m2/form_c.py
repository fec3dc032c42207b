#!/usr/bin/env python3
# usage: python3 form_c.py SRC OUT: writes a trial form of the RTL folder SRC (the release 1.6 fix of
# either function) into OUT; part of run M2 (runs/four_state_mend.rst)
# Form c1: the release 1.1 fabric flag (raised at every fabric reset edge), and the core flag return
# cleared in every fabric reset and held low until the fabric flag has fallen and three hclk edges
# have passed since the reset ended.
import shutil
import sys

src, out = sys.argv[1], sys.argv[2]
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(src, out)
path = f"{out}/cibch_ahb_slave.sv"
a = open(path).read()
start = a.index("  // A fabric reset that finds")
end = a.index("  // transfer state")
a = a[:start] + """  always_ff @(posedge hclk)
    if (!hresetn)
      fabric_flag <= 1'b1;
    else if (fabric_flag_return_synced & ~acknowledge_synced)
      fabric_flag <= 1'b0;

  always_ff @(posedge hclk)
    if (!hresetn)
      settle <= 3'b000;
    else
      settle <= {settle[1:0], 1'b1};

  always_ff @(posedge hclk)
    if (!hresetn)
      core_flag_return <= 1'b0;
    else
      core_flag_return <= core_flag_synced & ~request & ~fabric_flag & settle[2];

""" + a[end:]
a = a.replace("  logic                     reset_absorbed;\n", "  logic [2:0]               settle;\n")
open(path, "w").write(a)
