.. ============================================================================
.. elm_slice_drt_1.rst : slice detailed route time and M2 load
.. ============================================================================

=============================================
elm_slice drt 1: why the slice routes slowly
=============================================

1 Result
========

The slice's detailed route takes 1 h 54 min at 8 threads, about half of a
slice build, and a build of both levels with sign-off does not fit one
working session. A lower load on M2 and M3 in the global route cut the
markers after the first pass by a third and the passes from 12 to 8, but
each early pass only about 7% faster. It also left three slew misses on
the global routes and more clock trunk wire on M4, so the flow is
unchanged.

2 Cause
=======

At 0.10 on every layer the global router reports M2 at 41.5%, M3 at 39.6%
and M5 at 10.0% with no overflow, and keeps most wire on M2 and M3. It
does not count the pin landings on M2: all 94,404 cell pins are reached by
an M1-M2 via (84,201 of them), and M2 also carries the row rails and about
13,700 via stacks down from the M5 straps, which stand 5.4 um apart.

Of the 4,123 markers after the second pass, 82% lie in the logic band
north of the RAM row (y above 51 um), at 65 to 90% local use and about 18
pins per um2, while a 28 x 20 um area in the north-east corner holds no
cells. The worst 5.7 um square (211 markers, x 40 to 51 um, y 57 to
74 um) lies beside the strip where all 64 row clock gates stand, with 17
of their BUFx16f leaf buffers packed south of it. 14% are in the compare
channel before the node RAM's pins. The time of a pass follows the
number of routing tiles with a marker (309 of about 500 logic tiles after
the second pass), not the number of markers.

3 Trial
=======

The trial repeated the func repair from ``5_1_shift_hold.odb`` and the
detailed route at 4 threads. Setup is at SS and hold at FF on the final
global routes.

===============================  ======================  ======================
Figure                           0.10 on every layer     M2 0.45, M3 0.35,
                                 (flow)                  M4 0.15, M5-M6 0.10
===============================  ======================  ======================
global route use M2/M3/M5        41.5/39.6/10.0%         47.5/47.2/17.4%
final global routes              -13.4 ps, +12.0 ps      +22.1 ps, +12.0 ps
slew misses on global routes     0                       3 (worst 135.9 ps)
markers after passes 0 and 1     17,598 and 4,123        11,866 and 2,599
minutes of passes 0 and 1        22.6 and 33.1           21.2 and 30.7
whole route                      not run at 4 threads    129 min, 8 passes
clock nets off M5-M6 (own check) 74 (elm_slice_route_5)  79
===============================  ======================  ======================

The baseline's whole route at 4 threads was estimated from its first two
passes at about 3 hours, so the trial is about 25 to 30% faster at equal
threads. That is an estimate. The three slew misses come from detours
(``ring_out_data[22]`` at 135.9 ps, a 10 um net routed over about 100
cells, and two row key register clock pins at 102.3 and 90.1 ps). The
routed trial was not extracted or signed off, and the global route, shift
and ECO stages, which read the same adjustments, were not run with it.

4 Open
======

The placement is the larger lever and was not tried: spreading the logic
into the empty north-east corner and loosening the row clock gates and
their leaf buffers.
