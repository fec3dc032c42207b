================================
Release 1.5.1 checks (P14, N4)
================================

Release 1.5.1 changes no layout. Its one change to a flow script, the derivative's floorplan
script passing its channel widening and strap spacing to the shared rules as arguments, was
checked by building again, and the open 'tool:' row of the metal-only revisions was tried again
with the installed sign-off command. The layout figures of the README stay those of run V8
(commit ``80df145``).

Floorplan script (P14)
----------------------

Run P14 built ``make rect-final`` and ``make r14-place`` from a copy of the tree with the changed
``flow/floorplan.py`` and ``flow/floorplan_rect.py`` (commit ``e9b00b8``), in a build folder of its
own, and compared the results with those of run V8 by ``cmp``:

.. list-table::
   :header-rows: 1

   * - File
     - Against run V8
   * - ``flow_rect/.../2_floorplan.def``
     - equal (sha256 ``163b8ec07bc4...``)
   * - ``flow_rect/.../3_place.def``
     - equal (sha256 ``9bcb886dc277...``)
   * - ``flow_rect/.../6_final.def``
     - equal (sha256 ``c414ffd299e5...``)
   * - ``flow_1_4/.../2_floorplan.def``
     - equal
   * - ``flow_1_4/.../3_place.def``
     - equal

The floorplan script's outputs (die, core, Tcl, report and the derived tables) were also compared
with those of the unchanged scripts for the L and the rectangle, with and without each flow
configuration's environment, and are equal. ``make rect-final`` took 5 minutes 34 s and
``make r14-place`` 1 minute 31 s. The release 1.2, 1.3 and metal-only layouts were not built
again; they take the floorplan script's Tcl output, which is equal.

Frozen check again (N4)
-----------------------

Run N4 ran ``signoff run signoff/cibch_tx_1_4_metal.toml --only frozen`` with signoff 1.6d on a
clone of ``80df145`` with run V8's build folder. The check still counts the vias from M1 to M2
that the fix moves or adds as M1 changes::

   OPEN  frozen       13 of 14 items passed, 82 s
           fail layer/M1: 24 changes: _04282_ (VIA12 new at 98.415 78.957), _04288_ (VIA12 new at
           128.763 82.125), ... and 19 more [open: tool: ...]

``cibch_tx_eco_1_4_metal`` was not run again. The row stays open.

Landing checks
--------------

The test command (``.ci/run`` with an empty ``HOME``) on a clean clone of ``b52d719``, the last
commit that changes anything it runs, passed 34 steps in 5 minutes 44 s. The proofs of the
mutants are not among them, because together they take several minutes (runs Q1 to Q3).

``make mutant-proofs`` on the same clean clone, with its build folder empty, ran the handshake
proofs of both RTL versions (21 checks each) and the eight survivor checks, and exited 0 in 11
minutes 50 s with four jobs. Every verdict and every trace length of the release 1.1 handshake
proofs came out as in run Q2, and the survivor checks as in runs Q1 and Q3::

   1_0  payload_gate         expected proved   proved     24 s  no output is unknown in any reachable state, in both encodings  ok
   1_0  line_read_enable_1   expected proved   proved     206 s  the outputs and invariants hold in every reachable state  ok
   1_0  payload_gate_read    expected unknown  unknown    12 s  an output can be unknown in cycle 4, in both encodings  ok
   8 of 8 settled in 330 s
