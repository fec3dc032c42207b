Handshake ECO
=============

Release 1.1 replaces the settle count of the AHB-Lite slave with four-phase reset flags between
the fabric and the core. The RTL change is the patch in ``eco/handshake/``, and its netlist is
synthesized from a patched copy of the sources. The layout change is a functional ECO on the
routed database of each revision, so both keep their placement, clock tree and wiring outside
the north-east corner. ``make handshake-eco`` builds both revisions, ``handshake-eco-base`` and
``handshake-eco-eco`` one each, and each is redone only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Revision
     - Start
     - Output in ``build/handshake/``
   * - Base
     - ``6_final.odb`` of the flow
     - ``base/cibch_tx_handshake.{odb,def,v,gds}``
   * - Framer growth
     - ``build/eco/cibch_tx_eco.odb``
     - ``eco/cibch_tx_eco_handshake.{odb,def,v,gds}``

Each folder also holds the new ``scan_chains.tsv``, the edit script ``edits.tcl``, the cone
summary ``cone_diff.txt``, the change list ``changes.txt``, the extracted SPEF and the router's
log.

Cone comparison
---------------

``scripts/cone_diff.py`` compares the release 1.0 synthesis netlist with the patched one.
Registers keep their names through synthesis, so they are paired by name without the suffix
that synthesis adds (``$_DFF_P_`` and the like). A cone ends at register outputs, input ports,
clock gate outputs, macro outputs and constants, and it is compared at every register's data
input, every clock gate's enable, every macro input and every output port.

Synthesis restructures logic that the patch does not touch, so a structural difference is only
a first filter. Each cone that differs in structure is simulated in the new netlist and in the
netlist of the routed database, on 2,048 random patterns that both draw from the same leaves.
Cones whose patterns differ are changed. The others are proved equal with ABC's combinational
equivalence check, and a cone that fails the proof is counted as changed.

Every changed cone is copied from the new netlist as new cells named ``eco_hs_*``. A signal whose
patterns equal those of a net in the layout is taken from that net instead, and every such pair
is proved with the same check before the edit script is written. Leaves are found in the
database when the script runs: a register through its QN pin, a port through its input buffer.
New registers become the scan twin of their cell (``DFFHQNx1`` to ``SDFHx1`` of the same
flavour).

The comparison stops with an error on a register that changes its clock, an added or removed
clock gate or macro, a cell without a Liberty function or LEF view, a register read from a pin
other than QN, or more than 400 changed cones.

Layout edit
-----------

``eco/handshake.tcl`` runs in the router for each revision:

1. The start database and its parasitics are read with the flow's slow and fast corners, and
   its setup and hold are recorded.
2. The edit script adds the cells and registers, reconnects the changed pins and removes the
   settle count, whose chain closes over the gap. Every cell left without loads is removed.
3. Each new cell is placed at the mean of its placed neighbours. Fillers give way in a window
   around the edit, every other cell is locked through the detailed placement and unlocked after
   it, so only new cells move and no macro moves.
4. Each new flop takes the clock leaf net and scan enable net of the nearest flop with the same
   clock source, so the tree gets new sinks and is not rebuilt.
5. The fabric flops take the place of the settle count at the head of chain 11, and the core
   flops follow the nearest core flop. Every chain is traced through the netlist from its scan
   input to its scan output, and no chain may end on a synchronizer's first stage.
6. Hold is repaired only at the ends that the edit reaches, with ``BUFx2_ASAP7_75t_R``, to the
   flow's 10 ps margin on the worse of the two corners, which is the fast one. Setup is checked
   at the same ends.
7. The wires of every net whose pins changed are removed, and the global and detailed routes run
   incrementally. The removed fillers return where they are still free, and the gaps are filled.
8. The result is extracted and timed again, and every cell of the start that moved is an error.

Results
-------

Both revisions take the same edit. The figures come from ``make handshake-eco`` in the build of
run H1 (the runs table gives its commit), and a second build of the same commit wrote the same
DEF, netlist and chains. Timing in the first table is from the router at the flow's corners with
``scan_en`` free, on parasitics extracted with the platform's rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Framer growth
   * - Cells added (8 flops, 41 gates, 3 hold buffers)
     - 52
     - 52
   * - Cells removed (3 flops, 30 gates)
     - 33
     - 33
   * - Cells moved or resized
     - 0
     - 0
   * - Added, moved and resized, of 28,922 placed cells
     - 0.18%
     - 0.18%
   * - Nets whose wires were removed and routed again
     - 130
     - 130
   * - Nets rerouted as the sign-off counts them, neighbours that the router moved included (run H1)
     - 169
     - 169
   * - Detailed route violations at the end
     - 0
     - 0
   * - Setup worst slack at SS, before and after (ps)
     - 64.9, 52.9
     - 62.9, 50.8
   * - Hold worst slack at FF, before and after (ps)
     - 8.4, 8.4
     - 8.4, 8.4

The worst setup path after the edit runs from ``scan_en`` to the scan enable of the new fabric
flops, which have a longer setup on SE than the flops that they sit beside. Sign-off holds
``scan_en`` by case analysis in both modes, so that path is timed only in this view.

.. list-table::
   :header-rows: 1

   * - Chain
     - Position
     - New flop
   * - 11
     - 0 to 3
     - ``u_ahb.core_flag_return``, ``u_ahb.u_fabric_flag_return_sync.synced``,
       ``u_ahb.fabric_flag``, ``u_ahb.u_fabric_flag_return_sync.stage1``
   * - 10
     - 460 to 463
     - ``u_control.core_reset_recorded``, ``u_control.fabric_flag_return``,
       ``u_control.u_fabric_flag_sync.synced``, ``u_control.u_fabric_flag_sync.stage1``

Sign-off timing, with the command's own extraction and corners (run H1), is unchanged in the
functional mode. In the shift mode the worst setup is the 1 ns bound between the clocks from the
held write bit to the pending insertion, whose cone the change rebuilt. It falls from 747.4 to
725.8 ps.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Base, release 1.0
     - Base, handshake
     - Framer growth, release 1.0
     - Framer growth, handshake
   * - Setup, func, SS
     - 93.4
     - 93.5
     - 100.0
     - 100.0
   * - Hold, func, FF
     - 8.4
     - 8.4
     - 8.4
     - 8.4
   * - Setup, shift, SS
     - 747.4
     - 725.8
     - 747.4
     - 725.8


Checks
------

The sign-off configurations of the two revisions check the frozen placement and clock tree, the
equivalence with the patched netlist, the structure, the crossings, the placement and the
routing. Their ``[frozen]`` tables must except the 30 gates that the edit removes and the 8 new
flops of the clock tree, which ``changes.txt`` lists by name. ``make verif-scan`` with
``SCAN_NETLIST`` and ``SCAN_CHAINS`` set to a revision's netlist and chain file shifts every
chain, and ``scripts/check_floorplan.py`` holds the chains to their balance.
