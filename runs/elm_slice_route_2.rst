.. ============================================================================
.. elm_slice_route_2.rst : slice detailed route and ECO
.. ============================================================================

==========================================
elm_slice route 2: detailed route and ECO
==========================================

1 Result
========

The slice's global route of run ``elm_slice_route_1`` was routed in
detail on 8 threads. The router reached no violation after eight passes
in 55 minutes, and check_antennas found no violation. Extracted, the
routed slice met setup at SS by 5.0 ps and hold at FF by 6.8 ps, but 127
pins were over the 90 ps slew limit by up to 2.5 ps. The ECO stage's
repair of those could not be routed, so it is held back and the routed
database goes on to fill and GDS unchanged.

2 Cause and fix
===============

**Detailed route.** The following table gives the router's markers after
each pass.

==========  ======  =====  =====  ====  ===  ===  ===  ===
Pass        0       1      2      3     4    5    6    7
==========  ======  =====  =====  ====  ===  ===  ===  ===
Markers     15,080  3,049  2,301  149   5    2    2    0
==========  ======  =====  =====  ====  ===  ===  ===  ===

Most of the first pass's markers were end-of-line keep-out (4,560) and
shorts (1,301) on M2, around the cells' pins. The route was run twice
with equal results. The first run's database was deleted when make was
stopped during an overlapping run of the same stage, because .PRECIOUS
named a pattern that no rule uses. Each stage's own pattern is now
named.

**ECO repair.** With the extracted parasitics, repair_design found 25
slew misses and inserted 34 buffers, and hold repair with its 12 ps
margin inserted 79 buffers. After the wires of the 109 nets that these
touched were removed, detailed_route stopped:

.. code-block:: text

   Error: ring_in_data[19] 2 pin not visited #guides = 6
   Error: checkConnectivity break, net ring_in_data[19]

Nets whose cells did not change were also reported with pins not
visited, so the fault lies in the guides that the incremental global
route left, not in the new cells. It was not diagnosed further. The
repair is held back in the ECO script until it is.

3 Figures
=========

The following table gives the slice at each stage. Setup is at SS and
hold at FF, on global routes up to detailed routing and extracted after.

=============================  ===========  ==========  =========
Stage                          Setup WNS    Setup TNS   Hold WNS
=============================  ===========  ==========  =========
global route, after repair     -0.2 ps      -0.2 ps     +6.7 ps
detailed route, extracted      +5.0 ps      0.0 ps      +6.8 ps
=============================  ===========  ==========  =========

The worst setup path runs from the input su_valid, with its 600 ps port
budget. The slew misses and the hold margin, short of the 12 ps that the
flow repairs to, stand open.
