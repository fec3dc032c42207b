Framer growth ECO
=================

The framer's notch grows north by a tenth of the block's height across its full width, so the
strip above the notch (y = 45.900 to 59.130 um over x = 0 to 68.364 um) leaves the die. The ECO
is a script on the routed base database, not a rebuild. Its output is written to ``build/eco``
as ``cibch_tx_eco.odb``, ``.def``, ``.v`` and ``.gds``, and it is run by ``make eco``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Object
     - Change
   * - Die
     - The notch top moves from 45.900 to 59.130 um, on the row grid. The core and its rows are
       unchanged, because the base kept them out of the strip.
   * - Payload pins (``pl_data``, ``pl_valid``, ``pl_ready``)
     - Moved up by 13.230 um, so they stay 0.2 um above the notch top on M5 in the same order.
       Every other signal pin keeps its shape.
   * - Blockages outside the die
     - The strip's placement and routing blockages are removed before the route. The notch's
       blockages keep the router out of the framer's area until the route ends and are removed
       after it, so the database and DEF hold no blockage outside the die.
   * - M9 straps and supply pins
     - Cut back west of the notch corner to end 0.2 um above the new notch top, which keeps them
       over the via stacks of the two lowest rails.
   * - Lowest rail of the west arm (VSS at y = 59.400 um)
     - Its via stacks to the straps west of the notch corner keep only their M3 foot, because
       their M5 pieces would short the moved payload pins. Each foot is carried up on M3 to the
       foot of the stack on the next VSS rail, two rows higher.
   * - Payload nets
     - Wires removed and routed again by an incremental global and detailed route.

No cell is added, moved or resized, and the clock tree is not rebuilt. In run F4 cells, taps
and macros take 48.2% of the new L (8,878 of 18,438 um2), and cells and macros without taps
47.6%, the figure that the floorplan check holds to 47% within 4 points.

Sign-off
--------

``signoff/cibch_tx_eco.toml`` holds the same limits as the base, with a ``[frozen]`` table that
keeps the logic, the placement and the clock tree of the base DEF. Its goal
``eco_cells_changed_pct`` holds the cells moved and resized to 15% of the base's placed cells.
The sign-off command gives no figure for macros alone, so unmoved register files rest on the
frozen placement, which no moved cell passes, and on the floorplan check below.

Own checks
----------

``make signoff`` runs these on the ECO layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Holds
   * - Floorplan
     - ``scripts/check_floorplan.py --eco``
     - The die is the new L. Payload pins moved straight up by 13.230 um in the same order,
       every other signal pin and every register file as in the base, nothing placed in the new
       notch, no blockage outside the die, the added M9 straps over both 64x64 files, and
       utilization within 4 points of 47%.
   * - Notch wiring
     - ``scripts/strip_nets.py --eco``
     - No signal or supply wire in the new notch.
   * - Scan shift
     - ``make verif-scan SCAN_NETLIST=build/eco/cibch_tx_eco.v``
     - Every chain shifts through the ECO netlist.
   * - Four-state start-up
     - ``make verif-four-state FOUR_STATE_NETLIST=build/eco/cibch_tx_eco.v``
     - No control output of the ECO netlist is unknown after either reset.
   * - SLVT share
     - ``scripts/vt_share.py build/eco/cibch_tx_eco.v``
     - At most 32% of cells.

``make signoff`` runs ``make eco`` first and then both sign-off configurations side by side,
so the own checks of both revisions run while the command works. The latency check simulates
the RTL alone, which the ECO does not change, so it runs once, for the base.
