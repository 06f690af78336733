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

Both levels are signed off, and both release runs passed too. The slice
ended at 03:07 and the top's GDS at 06:51. The top's sign-off run ended
at 07:29. The own checks of ``make signoff`` had not ended when this
record was committed, so they are not recorded for this build.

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
routed                     -0.5 / +3.7 ps      +3.7 / +3.0 ps
final (flow)               +4.5 / +3.7 ps      +3.7 / +3.0 ps
=========================  ==================  ==================

Detailed routing took 1 h 25 min in 24 passes at 14 threads, from 24,859
markers to 0, against 34 passes and 85 minutes at 8 threads in
``birzai_elm_route_7``. The func stage took 77 minutes against 61. The
routed top met setup and hold, so the ECO found nothing to repair and
kept the routed database.

.. code-block:: text

   eco: routed setup 3.7 ps, hold 3.0 ps, 0 slew or capacitance misses
   eco: nothing to repair, routed database kept

4 Top sign-off
==============

The plain run of ``make signoff`` (-j 8) and the run with ``--release``
(-j 6) ran side by side on the top's final files.

.. code-block:: text

   SIGNOFF PASS birzai_elm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS birzai_elm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ==================  ==================
Figure                         route_7             clean_1
=============================  ==================  ==================
Setup, every mode and corner   +3.8 ps             +3.6 ps
Hold, every mode and corner    +7.3 ps             +6.2 ps
Power at TT, workload          244.95 mW           244.94 mW
IR drop                        1.204%              1.204%
Port register skew             28.6 ps             28.3 ps
=============================  ==================  ==================

5 Not run
=========

The own checks of ``make signoff`` on this build, ``make views`` and
``make check-views`` had not ended or were not run when this record was
committed. The top's picture in the README is that of
``birzai_elm_route_7``.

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
