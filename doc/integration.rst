=================
Integration notes
=================

``cibch_tx`` is delivered as a hard block for the chip's top level, one instance per 600G
carrier. The framer abuts it in the south-west notch and the symbol mapper is across the die.
The block is flat and has no partitions of its own.

Views
=====

``make views`` builds the hand-off views of both revisions from their routed databases, the base
into ``build/views/base`` and the framer-growth revision into ``build/views/eco``. The two folders
hold the same file names, and the cell is ``cibch_tx`` in both, so the chip takes one folder or
the other.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``cibch_tx.gds``
     - layout, with the register files as the empty cells ``fakeregfile_128x64`` and
       ``fakeregfile_64x64``, because the platform has no layout for them
   * - ``cibch_tx.lef``
     - abstract, ``CLASS BLOCK``, with pins and the L as obstructions on every layer in use
   * - ``cibch_tx_ss.lib``, ``cibch_tx_tt.lib``, ``cibch_tx_ff.lib``
     - timing models at SS, TT and FF, each written in a session with that corner alone
   * - ``cibch_tx.v``
     - final netlist, with scan stitched and physical cells
   * - ``cibch_tx.spef``
     - extracted parasitics of the final layout, for every corner
   * - ``cibch_tx_func.sdc``, ``cibch_tx_shift.sdc``
     - the block's constraints of each mode as the layout tool wrote them, port budgets resolved
       against the block's own registers
   * - ``check.rpt``
     - what was loaded from each view and how it compares with the routed DEF

The abstract's ``SIZE`` is the bounding box of the L. The kit's technology LEF has no
``OVERLAP`` layer, so the L is given by obstructions over its two rectangles, and the notch
carries no obstruction on any layer. The payload pins stand 0.2 um inside the notch's top edge.
On M5 the obstruction leaves a column open from each payload pin down to the edge, so that the
framer can reach the pins, and covers the gaps between the columns. In the framer-growth revision
the router brought some payload nets into their pins from below, so the block's own wires and vias
of those nets lie in their columns, and other wires run between the columns under the obstruction.

The timing models are written from the functional constraints without the driving cell on the
inputs, because a model counts that cell into every arc and the level above has its own
drivers. The kit has one set of extraction rules, which sign-off also uses at every corner, so
one SPEF serves all corners and the models differ by their cells alone. Paths through the
register files rest on their typical-only Liberty view, so the models are estimates there. The
models leave out path exceptions with ``-to`` or ``-through``, such as the bounds between
``clk`` and ``hclk``, so they are tighter than the block's constraints there.

Outline and pins
================

The outline and the pin sides are given in the specification, sections Outline and Pins and
regions. The framer's payload pins meet the block on M5 along the notch's top edge. The rows
leave on M4 along the east edge, AHB-Lite, clocks and resets are on the north edge, and scan is
on the outer west edge above 0.45 H. The strip above the notch holds only the payload wires on
M5, so that the later revision can hand it to the framer.

Clocks and constraints
======================

``clk`` and ``hclk`` are asynchronous. Port budgets count from the mean clock arrival at the
block's registers, so the level above must time the block's ports against the clock tree's
latency in the views. The register files are clocked ahead of the flops by their own clock
branches. ``scan_en`` is 0 in functional mode and 1 in shift mode, where both clocks run at
10 ns.

The register handshake between the two clocks holds only while ``clk`` is fast against
``hclk``. Its period must stay below three quarters of the ``hclk`` period (1.875 ns with
``hclk`` at 400 MHz), and the block is specified for ``clk`` periods up to 1.5 ns. A slower
``clk`` can let an acknowledge left over from a fabric reset end the first register access
after it. The specification derives the limit in section Core-bound handshake.

Power
=====

The supply pins are the vertical M9 straps of VDD and VSS. The level above joins them from its
own grid. The block's static drop adds to that of the level above, so the chip's drop limit
must be shared out between the levels.
