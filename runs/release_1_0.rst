=======================
Release 1.0 (run V1)
=======================

``make signoff RELEASE=1`` was run on a clean clone of commit 079baa8, which holds the record of
run F4. It rebuilt synthesis, the base to GDS, the framer-growth ECO, the hand-off views of both
revisions, ran the sign-off command with ``--release`` on both configurations side by side and
every own check of both revisions. It took 36 minutes 50 s (2,210 s). With the release bars an
open item fails, and ``signoff/pending`` was empty. Both verdicts, as printed::

    PASS  ir           2 of 2 items passed, 794 s
    PASS  drc          3 of 3 items passed, 929 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cibch_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       3 of 3 items passed, 227 s
    PASS  drc          3 of 3 items passed, 1574 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cibch_tx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared every recorded figure with run F4 and found them within its bounds.
Setup, hold, drop, power, cell counts and the worst paths were the same as in F4, to the last
digit of the reports, because the flow runs at fixed thread counts. The record "Sign-off of both
revisions" gives the figures and the worst paths. All 17 steps of the run passed: the ECO
build, the 12 own checks, both sign-off runs and both path excerpts::

    PASS eco_build     PASS scan_shift     PASS four_state     PASS four_state_net
    PASS latency       PASS slvt_share     PASS floorplan      PASS strip_nets
    PASS eco_floorplan PASS eco_strip      PASS eco_scan_shift PASS eco_four_state
    PASS eco_slvt_share
    PASS signoff       PASS signoff_eco    PASS paths          PASS eco_paths
    17 passed, 0 failed

The checks that were not applicable: no configuration lists a hardened block, a committed view
to compare with a rebuilt one or a planted fault, the kit has no antenna rules, and the base
freezes nothing. Not run: a top level with the views, and real memory views of the register
files, whose typical-only views make their paths and power estimates.

``runs/final_layout.png`` and ``runs/eco_layout.png`` show the routed base and its framer growth
of run F4, and ``runs/layout_small.png`` is the small drawing of the routed base that the README
showed at this release.
