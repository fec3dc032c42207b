===========================
Release 1.3.1 sign-off (V5)
===========================

Release 1.3.1 corrects the testbench's clock (run T1, ``testbench_clock.rst``) and signs off
the 1.2 GHz grade. The RTL, the grade's flow, its constraints and its layouts are those of
release 1.3. Run V5 is ``make signoff RELEASE=1`` on a clean clone of commit 9c56d52, with
``build/`` an empty cache folder. It rebuilt release 1.0's base and framer growth, which the
floorplan checks compare with, the release 1.2 base and framer growth, and the grade's
synthesis, base and framer growth. It then built the views of the four revisions of releases
1.2 and 1.3, ran their four sign-off configurations with the release bars, three side by side,
and every own check of the four revisions. Release 1.1's configurations, superseded by release
1.2, were left out and run with ``SIGNOFF_1_1=1``. The run took 40 minutes 40 s.

The DEFs and netlists of the four revisions equal those of the working build of runs T1 and H4
byte for byte, and their GDS files differ only in the dates of the library and cell headers.
That build equals run E's, as run V4 found. The views of the release 1.2 base and of both grade revisions in
the working build, written in the release 1.3 session, equal this run's the same way.

Verdicts
--------

::

    SIGNOFF PASS cibch_tx_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_eco_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_eco_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    64 passed, 0 failed

Every step passed. Besides the four sign-off runs they were the sources, the three builds, the
views, the checks of the patched RTL (four-state start-up, latency at 1.0 and at 0.833 ns with
one cycle to spare in the flop-line loop, the two bench runs that the release 1.1 sign-off bench
leaves out), eight own checks of each base and seven of each framer growth, the sixteen seeds of
``test=fabric_reset`` at 0.833 and 1.001 ns (32 of 32 pass), the clock probe (the old generator
fails the clock edge check as required), four path excerpts, four reports of the paths from
``pl_valid``, the path classes of three revisions, two east cuts, four timing model excerpts
and the hold reports of both releases.

The grade's function checks
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check, both grade revisions
     - V4 (release 1.3)
     - V5 (release 1.3.1)
   * - verdict with the release bars
     - SIGNOFF FAIL, 25 and 26 passed
     - SIGNOFF PASS, 29 and 30 passed
   * - bench at 0.833 ns
     - 9 of 12 runs pass, ``fabric_reset`` 5, ``first_access`` 6 and ``ahb`` 7 fail
     - 12 of 12 runs pass
   * - gate-level simulation
     - 18 of 24 pass
     - 24 of 24 pass
   * - coverage
     - cannot run
     - 177 of 177 lines, 64 of 64 branches
   * - mutants
     - cannot run
     - 29 of 30, 19 of 20 in control logic
   * - sweep clock pairs
     - the eight locked pairs
     - the eight locked pairs, ``clk`` 0.833 ns against ``hclk`` 2.5 and 10 ns
   * - own bench step
     - twelve runs at 0.834 ns (stand-in)
     - sixteen seeds at 0.833 and 1.001 ns, and the clock probe
   * - simulation time of the twelve runs, s
     - not recorded
     - 8.8 and 8.5 (limit 40)
   * - ``signoff/pending``
     - eight rows for the grade
     - empty

Figures
-------

Every layout figure equals run V4's. The workload's activity now comes from a clock at
0.833 ns, where it was 0.834 ns, so the power and the drop it drives rise slightly.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 1.2 base
     - 1.2 framer growth
     - 1.3 base
     - 1.3 framer growth
   * - setup slack, ps
     - +69.8
     - +55.5
     - +39.1
     - +39.1
   * - hold slack, ps
     - +2.5
     - +2.7
     - +2.4
     - +2.4
   * - shift setup slack, ps
     - +708.8
     - +708.8
     - +529.6
     - +529.6
   * - port skew, ps (bar)
     - 10.5 (50)
     - 10.3 (50)
     - 29.9 (41.7)
     - 29.9 (41.7)
   * - power at TT on the workload, mW
     - 160.06
     - 160.06
     - 192.65 (V4 192.49)
     - 192.65 (V4 192.50)
   * - static drop, VDD
     - 2.21%
     - 2.21%
     - 2.91%, 20.4 mV (V4 2.90%, 20.3 mV)
     - 2.91%
   * - workload end, ns
     - 2,177
     - 2,177
     - 1,816 (V4 1,819)
     - 1,816

The grade base's power by group at TT, from its hold report, is 159.57 mW in the register
files (98.97 mW from their Liberty views and 60.60 mW that the limits add per macro), 4.95 mW
in the clock network, 14.91 mW in the registers, 12.94 mW in other logic and 0.27 mW in hold
buffers.

The timing models that this run built give these largest entries of their delay and constraint
tables, read by ``scripts/model_figures.py`` (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.2 at SS
     - 1.3 at SS
     - 1.2 at FF
     - 1.3 at FF
   * - ``pl_data`` setup before ``clk``
     - +32.1
     - +15.1
     - +24.7
     - +14.9
   * - ``pl_data`` hold after ``clk``
     - 290.2
     - 320.0
     - 149.8
     - 169.7
   * - ``pl_valid`` setup before ``clk``
     - 239.2
     - 102.7
     - 152.1
     - 73.2
   * - ``pl_ready`` clock to output
     - 890.4
     - 901.7
     - 416.3
     - 429.4
   * - ``row_data`` clock to output
     - 818.6
     - 822.6
     - 391.1
     - 396.6
   * - ``hrdata`` clock to output
     - 690.3
     - 736.7
     - 326.1
     - 345.6

The ``hrdata`` figures of release 1.2 that the integration notes first gave, 800.5 and
423.8 ps, are the largest entries of the output transition tables of these same models
(``rise_transition`` of ``hrdata[9]`` at 92.16 fF), not of their delay tables. The view scripts
of commit 7e15041, which added those figures, write the release 1.2 views again byte for byte,
so the views were the same and the figures were read from the wrong table. The integration
notes now give 690.3 and 326.1 ps.

Release 1.1's figures in the same table (772.8 and 385.2 ps) were checked after the run, with
``make views-handshake`` on the run's clone, which built release 1.1's base from the run's
release 1.0 base and wrote its views in 1 minute 51 s. Its models give ``hrdata`` 622.0 ps at
SS and 285.6 ps at FF from the delay tables, and 772.8 and 385.2 ps as the largest
``rise_transition`` entries, so those were misread the same way. Every other figure of the
release 1.1 column is reproduced exactly, and the notes now give 622.0 and 285.6 ps.

The test command ran too, as ``.ci/run`` on a clean clone of commit a8d2278 with an empty
``HOME``: 20 steps passed and none failed in 9 minutes 29 s, the grade's function checks at
0.833 ns and the clock probe among them.

Not run or not covered
----------------------

Release 1.1's and 1.0's configurations were not in the run (``SIGNOFF_1_1=1`` and
``SIGNOFF_1_0=1`` add them). The grade's drop leaves 0.6 mV of the 21 mV to the level above.
