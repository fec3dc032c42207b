=======================================
Digests of the metal-only starts (L1)
=======================================

A metal-only ECO keeps every base layer of its start, but no routed database is committed, so
each metal-only ECO of release 1.6 runs on a rebuild. Run L1 took a digest of each start from a
build of commit ``e4d532e`` and committed it in ``eco/handshake_1_6/digests/``, so that a rebuild
that differs by one cell or one via stops the ECO.

What a digest holds
===================

``scripts/layout_digest.py`` reads the routed DEF and the kit's technology LEF, which it needs
only to put each via on its cut layer. Every part is a sha256 over sorted, whitespace-normalized
lines, so the order of entries and the spacing of the DEF do not change it.

.. list-table::
   :header-rows: 1

   * - Part
     - Content
   * - ``die``, ``units``, ``rows``, ``tracks``, ``gcellgrid``
     - The outline as written, every row with its site and step, the track and GCell grids
   * - ``vias``, ``nondefaultrules``, ``regions``, ``blockages``
     - The DEF's own via definitions and the other sections, entry by entry
   * - ``pins``
     - Every pin with its net, direction, shapes and place
   * - ``cells``
     - Every component (fill, taps, spares and macros included) with its master, status,
       location and orientation, and the count of each master
   * - ``nets``
     - The pins, properties and wiring of every net and special net
   * - ``layer``
     - For each routing and cut layer, every wire segment (ends sorted, with its net, width,
       shape and extensions), patch and via of all nets, the power grid included, with their
       counts

The listing beside each digest (``*.list.xz``, about 1.1 MB) keeps the pins, the cells and a
64-bit sum of each net. The check uses it only to name what differs. Its own sha256 is in the
digest. Comment lines at the top of a digest name the command, the commit of the build and the
DEF's own sha256.

The build and its evidence
==========================

The DEFs are those of ``make r14-eco metal-fix-base metal-fix-eco rect-final`` on commit
``e4d532e``. The two that the flow wrote carry in their header the router version listed under
Versions in the tools' README. That commit differs from
``4ba742b``, which run V9 built, only in the README, the release history and two run records.
No routed DEF of V9 was kept, and the records give a DEF sum for the derivative alone, so the
other four starts rest on figures that the record check of V9 held to ``runs/signoff.csv``.
These were counted from the DEFs by the project's DEF reader. The placed cells leave out fill,
taps, macros and the 1,095 spares and ties, wire length is the sum of signal wire segments,
and die area is the outline's bounding box.

.. list-table::
   :header-rows: 1

   * - Start
     - DEF sha256
     - Recorded sum
     - Placed cells
     - Wire length (um), DEF / record
   * - ``cibch_tx_1_4``
     - ``b7eda5162a8b...``
     - none
     - 26,244 (26,244)
     - 314,218.9 / 314,219
   * - ``cibch_tx_eco_1_4``
     - ``9e5c1fd40fa0...``
     - none
     - 26,244 (26,244)
     - 304,892.5 / 304,892
   * - ``cibch_tx_1_4_metal``
     - ``dc49a2b4d2be...``
     - none
     - 26,244 (26,244)
     - 314,442.6 / 314,443
   * - ``cibch_tx_eco_1_4_metal``
     - ``673adafc277c...``
     - none
     - 26,244 (26,244)
     - 305,121.5 / 305,121
   * - ``cibch_tx_rect``
     - ``c414ffd299e5...``
     - ``c414ffd299e5...`` (runs P14 and V9)
     - 26,695 (26,695)
     - 308,758.9 / 308,759

Die areas (22,480.1 and 17,584.0 um2) agree too. The derivative is therefore the DEF that V9
built, byte for byte within the 48 bits that the records keep. For the four release 1.4 starts
the evidence is weaker: equal cell counts and wire lengths within half a micron of the record, which
a move of one cell would be unlikely to keep but could in principle. The metal-only builds also
took the same 11 spares at the places listed in the record of run N2 and changed the same 26
nets. Setup, hold and power were not measured again, because that needs the sign-off command,
which was not run.

The digests agree with one another as a metal-only fix requires. ``cibch_tx_1_4`` and
``cibch_tx_1_4_metal`` have the same cells, pins, rows and via definitions and the same sums on
M1 and on V5 to M9, and differ on V1 to V4 and M2 to M5 and in eleven more nets. The same holds
between ``cibch_tx_eco_1_4`` and ``cibch_tx_eco_1_4_metal``. ``cibch_tx_1_4_metal`` also holds 13
more routing blockages than its start, over the notch and over the strip above it on M1 to M7,
which make no mask but are part of the digest.

Check and probe
===============

``make metal-start-digest`` checks the five rebuilt DEFs. On the build above all five passed in
22 s with four jobs. ``make metal-start-digest-probe`` copied ``cibch_tx_1_4_metal`` with its
entries reversed and their spaces doubled, which passed, and then with the spare
``spare_c053_nand2_0`` moved one site (54 nm, the rows' step) to the east, which failed::

   moved spare_c053_nand2_0 (NAND2x1_ASAP7_75t_R) by 1 site of 54 from x = 123066 to x = 123120
   FAIL cells: digest has 'cells 323226 sha256 949bbf5a7a19...', DEF gives 'cells 323226 sha256 0f1a81219ed7...'
   FAIL cells differ: 1 instance moved: spare_c053_nand2_0 from (123.066, 95.850) to (123.120, 95.850)
   FAIL build/digest_probe/moved.def against eco/handshake_1_6/digests/cibch_tx_1_4_metal.digest

A check by hand with one M3 segment of net ``_00001_`` lengthened by one unit in the
``cibch_tx_1_4`` DEF failed on ``nets`` and ``layer M3`` and named that net, and one with the pin
``scan_out[9]`` of ``cibch_tx_rect`` moved by 36 units failed on ``pins`` and named it. A
missing DEF fails the check as well.

Not covered
===========

* The check reads the DEF. The metal-only scripts read the start's database, which the flow
  writes together with the DEF, and nothing compares the two.
* Four of the five starts rest on figures, not on a recorded sum, as shown above.
* The targets build nothing, so a caller must build the start first.
