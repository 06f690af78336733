.. ============================================================================
.. signoff_4.rst : make signoff from a clean checkout
.. ============================================================================

=================================================
Sign-off 4: both levels from a clean checkout
=================================================

1 Result
========

``make signoff ROUTE_THREADS=14`` was run in a fresh clone of commit
7c054f6 with an empty build folder, from 01:02 UTC. It builds the slice
to GDS and its views, runs the slice's sign-off beside the top's build,
builds the top to GDS, runs the top's sign-off and then the own checks.
The runs are ``elm_slice_clean_2`` and ``birzai_elm_clean_1``.
``signoff run --release`` was run on each level beside it, with its own
output folder.

The slice is signed off, and the release run passed too. The top's part
of the run was still in detailed routing when this record was first
committed (pass 10, from 24,859 markers to 191, at 06:20 UTC).

3 Top
=====

The top's build started at 03:07. Its stages up to global route took
45 min and the shift and func stages 1 h 35 min. The tree stage's
database differs from that of ``birzai_elm_route_7``: its detailed
placement mirrored 18,011 cells against 18,009, while every earlier line
of the stage log is the same, and the cause was not traced. The stages
read as follows at SS (setup) and FF (hold).

=========================  ==================  ==================
Stage                      route_7             clean_1
=========================  ==================  ==================
tree, after repair         -28.3 / +10.5 ps    -28.3 / +10.5 ps
global route               -4.1 / +6.3 ps      -3.7 / +3.2 ps
func repair, final routes  +13.5 / +11.5 ps    +14.0 / +11.9 ps
=========================  ==================  ==================

2 Slice
=======

The slice took 2 h 4 min, from 01:02 to 03:07, of which detailed routing
took 1 h 33 min in 12 passes at 14 threads (2 h 7 min at 8 threads in
``elm_slice_clean_1``). Its final DEF and SPEF equal those of
``elm_slice_clean_1`` apart from the SPEF's date line, and its timing
models, abstract and netlist are byte for byte the same. The databases
differ in their bytes, which was not traced further, since the layout
and parasitics that they hold are equal. The ECO again swapped two slew
drivers and abandoned its repair (RSZ-0074).

.. code-block:: text

   final timing at slow: setup WNS -3.1 ps, TNS -18.4 ps, hold WNS 24.6 ps, TNS 0.0 ps
   final timing at fast: setup WNS 111.5 ps, TNS 0.0 ps, hold WNS 6.3 ps, TNS 0.0 ps
   SIGNOFF PASS elm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs of ``signoff``, the plain one of ``make signoff`` and the one
with ``--release``, gave SIGNOFF PASS with 29 checks passed, setup
+0.466 ps, hold +8.365 ps and 28.19 mW, the figures of
``elm_slice_clean_1``. The lock check ran and passed. The release run's
record check compared its 18 figures with ``runs/signoff.csv`` and
passed.
