==============
Hand-off views
==============

``make views`` was run on a build of the base and the ECO at commit b4cf2b0, with the view
scripts of commit 02ac738. It writes the views of the base into ``build/views/base`` and those
of the framer-growth revision into ``build/views/eco``, then loads each view in a fresh session and compares it with that
revision's routed DEF. The whole target took about 6 minutes on 4 threads, the ECO's own rerun
and the two GDS merges included. Writing one revision's views takes about a minute and checking
them about a minute and a half. Both revisions ended with ``0 mismatches``.

Views
=====

.. list-table::
   :header-rows: 1

   * - File
     - Written by
     - Loaded by the check
   * - ``cibch_tx.gds``
     - the flow's GDS merge (copied)
     - KLayout: top cells, bounding box, empty cells, die-area layer, shapes in the notch
   * - ``cibch_tx.lef``
     - ``write_abstract_lef``, obstructions redrawn over the L
     - OpenROAD, with the kit's technology LEF
   * - ``cibch_tx_ss.lib``, ``_tt``, ``_ff``
     - ``write_timing_model``, one session a corner, SPEF read, no driving cell
     - OpenROAD, with the technology LEF and the abstract, arcs counted by kind, and the model
       linked into a one-instance wrapper and timed from ``clk`` to ``row_valid``
   * - ``cibch_tx.v``, ``cibch_tx.spef``
     - one session with the abstract
     - OpenROAD, linked with the kit's cell LEFs and the register files' LEFs, SPEF read onto it
   * - ``cibch_tx_func.sdc``, ``cibch_tx_shift.sdc``
     - one session a mode, SPEF read, slow Liberty, driving cells kept
     - OpenROAD, on the linked netlist with the slow Liberty, clocks against the mode's own SDC

Each view loaded without error. The lines below are from ``build/views/base/check.rpt``. The
ECO's report differs only in the outline and in the free M5 columns noted further down::

   abstract cibch_tx.lef: class BLOCK, size 170.964 x 131.49 um, 1595 pins, obstructions on 20 layers
     outline: the obstruction of every layer equals the DEF's L, but for 708 pin access columns
     pins: 1595 pins, every shape, layer and position equal to the DEF's
   cibch_tx_ss.lib: library cibch_tx_ss, 1593 ports, arcs Reg_Clk_to_Q 1634, hold 771, max_clock_tree_path 2,
     min_clock_tree_path 2, period 2, setup 772, width 2; clk to row_valid at 10 fF, early/late: rise 449.4/466.9 ps
   cibch_tx.v: linked with the kit's cells and register-file abstracts, 322915 instances, 32906 nets,
     register files {'fakeregfile_64x64': 2, 'fakeregfile_128x64': 13}; cibch_tx.spef read onto it
   cibch_tx_shift.sdc: read on the netlist, clocks clk 10000 ps, hclk 10000 ps
   cibch_tx.gds: top cells ['cibch_tx'], bounding box [0.0, -0.04, 170.964, 131.53] um,
     empty cells {'fakeregfile_128x64': 13, 'fakeregfile_64x64': 2}, shapes in the notch 0

.. list-table:: Clock to ``row_valid`` at 10 fF, rising output, early / late (ps)
   :header-rows: 1

   * - Corner
     - Base
     - ECO
   * - SS
     - 449.4 / 466.9
     - 449.4 / 466.9
   * - TT
     - 304.2 / 315.3
     - 304.2 / 315.3
   * - FF
     - 222.3 / 229.9
     - 222.3 / 229.9

The check fails unless the late figure falls from SS to TT to FF, which catches a model written
with another corner's cells.

What was compared
=================

For each revision the abstract's ``SIZE`` and origin were compared with the bounding box of the
DEF's ``DIEAREA``, and the obstructions of each of its 20 layers with the DEF's L. Inside the L
only the access columns of the payload pins may be open, and nothing may lie outside it. Every
pin's direction, use, layer and rectangles were compared with the DEF's ``PINS``, power pins
included. The pins fall on the edges as follows in both revisions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Signal pins
     - Set back from the edge
   * - notch top
     - M5
     - 708
     - 0.2 um
   * - north
     - M5
     - 90
     - 0
   * - east
     - M4
     - 770
     - 0
   * - west (outer)
     - M4
     - 25
     - 0

The Liberty ports and the netlist's ports were compared with the DEF's signal pins, by name and
direction. The GDS's die-area polygon was compared with the DEF's L, its shapes were searched for
any inside the notch, and the empty register-file cells were counted against the netlist.

In the ECO's GDS, M5 shapes lie in the payload pins' open columns (68 merged polygons, reported by
the check, which does not fail on them). A separate look at the 143 shapes behind them found 75
wire pieces, each carrying the net name of the pin above it, and 68 shapes in via cells, which
carry no net name and were not attributed. In the base the columns are empty.

Before and after
================

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Revisions
     - base
     - base and ECO, one folder each
   * - Abstract outline
     - one rectangle on every layer, notch obstructed (21 mismatches in the check)
     - the L on every layer, notch free, payload pins reachable
   * - Wires in the timing models
     - none (clk to ``row_valid`` at SS 365.9 ps late)
     - extracted SPEF read (466.9 ps late)
   * - SDC
     - func only
     - func and shift
   * - Corner-free views
     - from the slow Liberty session
     - sessions of their own
   * - Check
     - none
     - every view loaded, abstract and GDS compared with the DEF

The router's ``extract_parasitics`` annotates timing only once its result is written and read
back, so the earlier models had arcs without wire delay. The corner sessions now read the SPEF
before the constraints and again after them.

Failing inputs
==============

The check was run by hand on three bad inputs, each with the base's other views, and each ended
with exit status 1, which stops ``make views``:

- the earlier rectangle abstract against the base DEF: every layer's obstruction reaches outside
  the L, and the M5 obstruction shuts the 708 payload pin columns (21 mismatches);
- the base's views against the ECO's DEF: obstructions outside the L, 710 pins that differ
  (``pl_data[0]`` at y 46.100 um against 59.330 um, and the two supply pins' rails), the GDS's
  die area and 708 M5 pins inside the notch (29 mismatches);
- a copy of the base abstract with ``pl_data[5]`` moved east by one M5 track (0.144 um)::

     FAIL pin pl_data[5]: abstract [('M5', 864, 46100, 888, 46292)] against DEF [('M5', 720, 46100, 744, 46292)]
     FAIL 1 pins differ in shape, layer or position from the DEF

On the placement of run W2
==========================

``make signoff`` builds the views too, and a mismatch stops it before the sign-off command runs.
In runs F4 and V1 both revisions' views were written on the placement of run W2 and checked with
``0 mismatches``. The base's GDS had no shape where the abstract leaves a layer open, and the
ECO's had 56 on M5, the block's own payload wires in the pin columns noted above. From run V1's
``check.rpt``, identical for both revisions:

.. list-table:: Clock to ``row_valid`` at 10 fF, rising output, early / late (ps), run V1
   :header-rows: 1

   * - Corner
     - Base and ECO
   * - SS
     - 469.0 / 487.9
   * - TT
     - 322.5 / 334.8
   * - FF
     - 239.4 / 248.1

The clock-to-output is about 20 ps later than on the earlier placement. Its cause was not
traced.

Not checked
===========

No top level was built, so the abstract was neither placed nor routed to, and the framer's
access to the payload pins through the columns is untried. The register files have typical-only
views, so every arc through them in the three models is an estimate. The models leave out the
constraints' exceptions with ``-to`` or ``-through`` (the bounds between ``clk`` and ``hclk``),
so they are tighter than the block there. The SPEF is the router's extraction. On the base, its
total net capacitance is 51.33 pF against 47.75 pF from OpenROAD's extraction with the same
rules (7.5% more, median 12.5% a net), so the models' early clock-to-output leans late, which is
optimistic for hold at the level above. By how much was not measured. The SDC's port budgets are
resolved against the slow corner's register arrivals. The SDC files were compared only by their
clocks. The netlist was not proved equal to the routed DEF, and sign-off was not run on the views.
