=============================================
Release 1.6 ECOs of the handshake fix (F5)
=============================================

Run F5 brought the release 1.6 patch of the core-bound handshake (``eco/handshake_1_6/rtl.patch``,
record ``handshake_safety.rst``) to every revision that a chip can take, as late changes on their
routed databases. It is the working build of the sources of commit ``fb281b2``: the starts as the release
targets build them, then ``make fix-eco`` and ``make fix-metal-eco``, then one sign-off run of
each new configuration. The fix adds no register, so the spare-cell revisions take it by metal
alone, and no revision takes it as a functional ECO in place of a metal-only one.

.. list-table::
   :header-rows: 1
   :widths: 26 30 16 28

   * - Revision
     - Start
     - Kind
     - Layers changed
   * - ``cibch_tx_1_6``
     - ``cibch_tx_1_2``
     - functional
     - cells and every routing layer of 15 nets
   * - ``cibch_tx_eco_1_6``
     - ``cibch_tx_eco_1_2``
     - functional
     - the same
   * - ``cibch_tx_1200_1_6``
     - ``cibch_tx_1200``
     - functional
     - cells and 15 nets
   * - ``cibch_tx_eco_1200_1_6``
     - ``cibch_tx_eco_1200``
     - functional
     - the same
   * - ``cibch_tx_1_6_metal``
     - ``cibch_tx_1_4_metal``
     - metal-only
     - V1 to V4 and M2 to M5 of 17 nets
   * - ``cibch_tx_eco_1_6_metal``
     - ``cibch_tx_eco_1_4_metal``
     - metal-only
     - the same
   * - ``cibch_tx_rect_1_6``
     - ``cibch_tx_rect``
     - metal-only
     - V1 to V4 and M2 to M5 of 16 nets

Functional ECO
==============

``make fix-eco`` synthesizes the fixed RTL with the start's script and settings (at 833 ps for
the grade), compares it cone by cone with the start's own synthesis (``scripts/cone_diff.py``)
and copies the cones that differ into the routed database with the release 1.1 script
(``eco/handshake.tcl``). Of 1,434 register and output cones that differ in structure, 1,432 are
proved equal and two differ in function, the D inputs of ``u_ahb.fabric_flag`` and
``u_ahb.core_flag_return``. The script places the five copied gates beside their fan-in in
``u_ahb``, removes the two gates that only the old cones used, routes the 14 or 15 touched nets
in a session of their own with every other net held, and fills again. No cell of the start
moved, no flop was added, so no clock net was touched and the tree was not repaired, and no
hold buffer was needed.

.. code-block:: text

   cibch_tx_1_6 (cibch_tx_eco_1_6 the same)
   Cells added 5, moved 0, resized 0: 5, 0.02% of the placed cells
   Cells removed 2
   Nets rerouted 14
   Added cells
     eco_hs_0  AND4x1_ASAP7_75t_R
     eco_hs_1  OR2x2_ASAP7_75t_L
     eco_hs_2  OAI21x1_ASAP7_75t_R
     eco_hs_3  AO221x1_ASAP7_75t_R
     eco_hs_4  OA211x2_ASAP7_75t_R
   Removed cells
     _38309_  AO221x1_ASAP7_75t_R
     _38343_  AND3x1_ASAP7_75t_R

The grade's revisions took the same five gates and removed ``_38727_`` and ``_38761_``, with 15
nets routed again. The release 1.2 starts carry hold cells and single inverters on some scan
paths, so the script's chain trace now passes both (commit ``2ef56eb``), and leaves the chains'
polarity to the scan shift check.

The flow's timer on the extracted layout, before and after, over the whole block:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Revision
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - ``cibch_tx_1_6``
     - +56.2 ps
     - +56.2 ps
     - +4.4 ps
     - +4.4 ps
   * - ``cibch_tx_eco_1_6``
     - +41.6 ps
     - +41.6 ps
     - +4.6 ps
     - +4.6 ps
   * - ``cibch_tx_1200_1_6``
     - +32.8 ps
     - +32.8 ps
     - +2.5 ps
     - +2.5 ps
   * - ``cibch_tx_eco_1200_1_6``
     - +32.8 ps
     - +32.8 ps
     - +2.5 ps
     - +2.5 ps

Metal-only ECO
==============

``make fix-metal-eco`` first checks that the rebuilt start gives its committed digest (``make
metal-start-digest-NAME``, record ``layout_digests.rst``); all three passed. It then runs the
release 1.4 method with the fix's own netlist edit (``eco/handshake_1_6/metal.tcl``): the fabric
flag's new input is the old one ANDed with "not absorbed", and the core flag return's is the old
one with the fabric flag low, ORed with an absorbed reset that finds the return and the
synchronized core flag both high. Eight spares give it.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Gate
     - Function
     - ``cibch_tx_1_6_metal`` and ``cibch_tx_eco_1_6_metal``
     - ``cibch_tx_rect_1_6``
   * - ``fabric_return``
     - synchronized fabric flag return
     - ``spare_c053_inv_1``
     - ``spare_c059_inv_1``
   * - ``flag_or_no_return``
     - flag up or no return
     - ``spare_c053_nand2_0``
     - ``spare_c059_nand2_1``
   * - ``not_absorbed``
     - ``hresetn`` high, or the above
     - ``spare_c061_or2``
     - ``spare_c059_or2``
   * - ``absorbed``
     - its inverse
     - ``spare_c061_nor2_0``
     - ``spare_c059_nor2_1``
   * - ``next_flag``
     - new fabric flag input
     - ``spare_c053_and2``
     - ``spare_c059_and2``
   * - ``return_and_flag``
     - return and synchronized core flag
     - ``spare_c053_nor2_0``
     - ``spare_c059_nor2_0``
   * - ``not_next_return``
     - AOI of both terms
     - ``spare_c053_aoi22``
     - ``spare_c059_aoi22``
   * - ``next_return``
     - new core flag return input
     - ``spare_c053_inv_0``
     - ``spare_c059_inv_0``

Cluster 53 of the L revisions lacks a free OR2 and a second free NOR2 (the release 1.4 fix took
them), so two gates come from cluster 61, 15 um away. The changed nets are the eight new ones,
the two flops' old D nets, the four register outputs that the gates read, the buffered
``hresetn`` copy and the clusters' tie nets. ``scripts/def_wiring_diff.py`` finds changes only
on these nets, and only on M2 to M5 and V1 to V4. ``make metal-m1-check`` finds 76 vias to M1
that differ on the L revisions and 63 on the derivative, none outside a cell's M1. The rebuilt
metal revisions' DEFs equal those of the first build byte for byte.

Handshake timing
================

The ECO targets time every data and output pin of the 21 handshake registers on the start and on
the result, setup at SS and hold at FF, with the flow's parasitics (``eco/metal_timing.tcl``). A
crossing's first stage has only its maximum delay, since its hold is a false path. The full
tables are ``fix_eco_1_6/timing_*.tsv`` beside this record, copied from the build. The pins whose
slack moved by more than 5 ps of setup or 2 ps of hold:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Pin (revision)
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``fabric_flag/D`` (1_6)
     - 1,101.9
     - 1,064.4
     - 38.0
     - 45.3
   * - ``core_flag_return/D`` (1_6)
     - 1,146.5
     - 1,050.6
     - 26.4
     - 31.5
   * - ``core_flag_return/D`` (1200_1_6)
     - 1,063.0
     - 1,030.5
     - 42.0
     - 37.5
   * - ``fabric_flag/D`` (1200_1_6)
     - 1,103.8
     - 1,058.3
     - 32.0
     - 38.7
   * - ``fabric_flag/D`` (1_6_metal)
     - 1,100.6
     - 1,039.6
     - 38.7
     - 52.2
   * - ``core_flag_return/D`` (1_6_metal)
     - 1,154.9
     - 1,067.2
     - 22.6
     - 44.5
   * - ``fabric_flag/D`` (rect_1_6)
     - 926.0
     - 848.0
     - 47.2
     - 69.9
   * - ``core_flag_return/D`` (rect_1_6)
     - 1,037.9
     - 960.3
     - 38.4
     - 49.8

Figures are in ps. The smallest handshake setup slack after the change is 365 ps (``clk``) and
the smallest hold 17 ps. The hclk paths keep more than 800 ps, and only the grade's core flag
return lost hold (4.5 ps), to 37.5 ps. The crossing paths into the core's synchronizers lost up to
20 ps of their 1 ns budget. The framer-growth revisions give the same rows within 1 ps.

Sign-off
========

One sign-off run of each configuration on this build, each with ``--record`` (the two 1.0 GHz
functional revisions needed a second run for it):

.. code-block:: text

   SIGNOFF PASS cibch_tx_1_6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cibch_tx_eco_1_6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cibch_tx_1200_1_6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cibch_tx_eco_1200_1_6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cibch_tx_1_6_metal (not signed off): 28 passed; open: frozen; not applicable: ...
   SIGNOFF OPEN cibch_tx_eco_1_6_metal (not signed off): 28 passed; open: frozen; not applicable: ...
   SIGNOFF OPEN cibch_tx_rect_1_6 (not signed off): 28 passed; open: frozen; not applicable: ...

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 14 14 20

   * - Revision
     - Setup
     - Hold
     - Power (TT)
     - Cell area
     - Placed cells
   * - ``cibch_tx_1_6``
     - +69.8 ps
     - +2.5 ps
     - 160.06 mW
     - 4,403.2 um2
     - 25,854
   * - ``cibch_tx_eco_1_6``
     - +55.5 ps
     - +2.7 ps
     - 160.06 mW
     - 4,403.2 um2
     - 25,854
   * - ``cibch_tx_1200_1_6`` (833 ps)
     - +39.1 ps
     - +2.3 ps
     - 192.65 mW
     - 4,507.3 um2
     - 27,029
   * - ``cibch_tx_eco_1200_1_6``
     - +39.1 ps
     - +2.3 ps
     - 192.65 mW
     - 4,507.3 um2
     - 27,029
   * - ``cibch_tx_1_6_metal``
     - +55.1 ps
     - +1.7 ps
     - 160.48 mW
     - 4,565.1 um2
     - 27,339 (26,244 without spares)
   * - ``cibch_tx_eco_1_6_metal``
     - +55.1 ps
     - +1.7 ps
     - 160.48 mW
     - 4,565.1 um2
     - 27,339 (26,244)
   * - ``cibch_tx_rect_1_6``
     - +66.9 ps
     - +1.6 ps
     - 161.31 mW
     - 4,614.1 um2
     - 27,790 (26,695)

The testbench, coverage, gate-level runs and the sign-off's mutant check (96.7% of all and 95%
of control mutants caught) pass on both fixed functions. The metal-only revisions fail only the
frozen check's M1 item, which the installed sign-off was asked again: it still counts each via
from M1 to M2 that differs from the start as a change of M1 (16 nets on the L revisions), and
``make metal-m1-check`` finds every such via inside a cell's M1 pin. Their row in
``signoff/pending`` starts with 'tool:'. The metal-only layouts keep their starts' setup, hold
and power to the printed digit.

The project's own checks of the release 1.6 section of ``make signoff`` ran on the same build: 55
of 62 passed. They cover the fixed RTL (testbench runs and cases, the property check on the fixed
and the released RTL, four-state start-up and latency), and for each revision the scan shift,
the Vt share, hold buffers, the floorplan against its start, equivalence of the final netlist
with the fixed RTL, and for the metal-only ones the wiring and M1 against the start, the spares
and the digests with their probe. The seven that failed are the four-state start-up checks of
the seven final netlists (review row R1.6-5, open). The two mutant scripts of the fix were not
run in this pass.

The hand-off views were not written in this run; the release run writes them.
