.. ============================================================================
.. elm_slice_clean_1.rst : slice built by make from a clean checkout
.. ============================================================================

==============================================
elm_slice clean 1: slice from a clean checkout
==============================================

1 Result
========

The slice was built with one ``make build/elm_slice/6_final.gds
build/elm_slice/views/elm_slice.lef`` in a fresh clone of commit 5d29ba4
with an empty build folder, and then signed off with ``signoff run
signoff/elm_slice.toml -j 8 --record``. The build took from 08:12 to
10:47 UTC (2 h 35 min), of which the detailed route stage took 2 h 9 min.
``signoff`` gave SIGNOFF PASS with 27 checks passed, setup +0.466 ps and
hold +8.365 ps, the figures of ``elm_slice_route_5``. The lock check was
not applicable in the clone, which has no lock beside it, and it passes in
the working copy.

Every stage database, the final database and the four timing and
abstract views are byte for byte those of ``elm_slice_route_5``. The SPEF
differs only in its date line and the GDS only in its time stamps. The
tree stage therefore gives the same slice with the tree script of commit
5d29ba4, whose new steps the slice does not enable, and the slice's stage
sums now come from make alone.

2 Stages
========

The following table gives the stage times of the build at 8 threads.

=========================  ==========  =================================
Stage                      Time        Result
=========================  ==========  =================================
synthesis to global route  10 min      global route +8.5 ps at SS,
                                       -33.7 ps hold at FF before repair
shift hold and func        12 min      setup -13.4 ps at SS, hold
                                       +12.0 ps at FF on final routes
detailed route             2 h 9 min   no marker left, 1 h 54 min in
                                       the router's passes
ECO                        2 min       two slew drivers swapped to
                                       SLVT, repair abandoned (RSZ-0074)
final, GDS and views       2 min       setup -3.1 ps, hold +6.3 ps as
                                       the flow reads them
=========================  ==========  =================================

The ECO read -3.1 ps of setup, repaired it, and the resizer stopped on a
net whose global route it could not rebuild (RSZ-0074). The swapped
database was kept, as the ECO script provides. The flow's reading of
setup is 3.6 ps below sign-off's, and the cause has not been looked for.
