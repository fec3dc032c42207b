===========================
Release 1.5 sign-off (V8)
===========================

Run V8 was ``make signoff RELEASE=1`` on a clean clone of commit ``80df145``, with its build folder
empty at the start. It built every revision of releases 1.2 to 1.5 from the committed files, signed
each off with the release bars and ran every own check: 141 of 143 steps passed in 86 minutes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with the release bars
   * - ``cibch_tx_rect``
     - SIGNOFF PASS, 29 checks passed, its record among them
   * - ``cibch_tx_1_2``, ``cibch_tx_eco_1_2``, ``cibch_tx_1200``, ``cibch_tx_eco_1200``,
       ``cibch_tx_1_4``, ``cibch_tx_eco_1_4``
     - SIGNOFF PASS, each with its record
   * - ``cibch_tx_1_4_metal``, ``cibch_tx_eco_1_4_metal``
     - SIGNOFF FAIL on the frozen check's layer/M1 alone, the 'tool:' row of ``signoff/pending``
       (24 nets, as in run V7)

::

   SIGNOFF PASS cibch_tx_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cibch_tx_1_4_metal (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   failed: signoff_1_4_metal signoff_eco_1_4_metal
   141 passed, 2 failed

The record check of every configuration passed, so every figure in ``runs/signoff.csv`` came out
again, those of the L revisions as run V7 had them and the derivative's as run R1 had them. The
routed DEFs of ``cibch_tx_rect``, ``cibch_tx_1_4`` and ``cibch_tx_1_4_metal`` equal those of the
working build of the same commits byte for byte. The derivative's own checks all passed, the
region check with the band and the channels open::

   OPEN band, channel_north_01_02, ..., channel_south_11 denser than the block (38.76%), listed in signoff/pending

The landing checks (``.ci/run`` with an empty ``HOME`` on a clean clone of ``52730fb``, the last
commit that changed anything they run) passed 34 steps in 4 minutes 20 seconds, the releases'
layout checks running side by side.
