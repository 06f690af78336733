.. ============================================================================
.. elm_slice_drt_2.rst : detailed route result against thread count
.. ============================================================================

================================================
elm_slice drt 2: detailed route and thread count
================================================

1 Result
========

The slice's detailed route gives the same result at 8 and at 12 threads.
Its first two passes, run from ``5_1_shift.odb`` of ``elm_slice_clean_1``
with the flow's layer ranges, wrote the same DEF byte for byte at both
counts, and a third run at 10 threads left the same markers after each
pass. The flow therefore takes the detailed route's thread count from
``ROUTE_THREADS`` (8 when unset), which the stage sums leave out, so that a
build in which a level is routed alone can give the router the whole
machine. The run time gained was not measured, because the runs shared
the machine with the top's build.

2 Runs
======

Each run read the same database and ran ``detailed_route
-droute_end_iter 1`` (passes 0 and 1). The following table gives the
markers after each pass and the session's figures.

=======  ===============  ===============  ===========  ===========  ========
Threads  Markers, pass 0  Markers, pass 1  CPU time     Elapsed      Peak
=======  ===============  ===============  ===========  ===========  ========
8        17,598           4,123            3 h 22 min   26.6 min     11.8 GB
10       17,598           4,123            3 h 44 min   24.2 min     12.0 GB
12       17,598           4,123            3 h 31 min   27.3 min     13.7 GB
=======  ===============  ===============  ===========  ===========  ========

The DEFs of the runs at 8 and 12 threads have the same SHA-256 sum
(``57698c8b...49218``). The run at 10 threads wrote no DEF. The flow's own
route of ``elm_slice_clean_1`` left the same markers after these passes
at 8 threads.

3 Not run
=========

The full route of 64 passes was not repeated at another count, so the
later passes are not shown to agree, and the speed-up on an idle machine
is not known. A build from a clean checkout at a higher count will show
both, since its databases can be compared with those of
``elm_slice_clean_1``.
