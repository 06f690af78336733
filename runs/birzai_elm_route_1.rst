.. ============================================================================
.. birzai_elm_route_1.rst : first routed top on the final slice views
.. ============================================================================

=================================================
birzai_elm route 1: the top on final slice views
=================================================

1 Result
========

The top went from synthesis to GDS on the views of the routed slice of
run ``elm_slice_route_2``, with the settings tried in run
``birzai_elm_grt_1`` and taps counted at 0.4 ps/um. Global route ended
without overflow. Detailed route reached no violation after nine passes
in 59 minutes on 8 threads, and check_antennas found no violation.
Extracted, the final database missed setup at SS by 13.7 ps (TNS
-161.7 ps) and hold at FF by 5.2 ps (TNS -32.0 ps), with 315 slew or
capacitance misses. The ECO repair is held back, as in the slice, so
these stand.

2 Cause and fix
===============

**Detailed route.** The following table gives the router's markers after
each pass.

==========  ======  =====  =====  ===  ==  ==  =  =  =
Pass        0       1      2      3    4   5   6  7  8
==========  ======  =====  =====  ===  ==  ==  =  =  =
Markers     20,014  5,414  4,082  340  41  26  1  1  0
==========  ======  =====  =====  ===  ==  ==  =  =  =

**Setup after extraction.** The worst paths run from the request inputs
to the lanes' head registers, against the 420 ps input budget:

.. code-block:: text

   Startpoint: req_data[276] (input port clocked by core_clk)
   Endpoint: g_lane[5].u_lane.head_target[2]_reg
       -13.7   slack (VIOLATED)

They met after repair at global route and lost 7 to 14 ps to the
extracted wires of the west edge, which the held-back ECO would have
repaired.

**Slice clock taps.** With 0.4 ps/um the slices' core_clk buffers took
taps 200 to 226 ps into the tree for a target of 246.9 ps, nearer the
root than at 0.1 ps/um. The ring_clk pins of all eight slices hang on the
ring tree's root buffer, up to 317 um away.

3 Figures
=========

The following table gives the top by stage. Setup is at SS and hold at
FF, on estimated wires at the tree, global routes after it and
extracted wires from the routed database on.

=============================  ===========  ==========  =========
Stage                          Setup WNS    Setup TNS   Hold WNS
=============================  ===========  ==========  =========
placement, ideal clocks        -23.6 ps     -35.9 ps    not run
tree, after repair             -24.0 ps     -364.1 ps   +7.7 ps
global route, after repair     -36.9 ps     -64.8 ps    +3.0 ps
detailed route, extracted      -6.6 ps      -34.2 ps    -5.2 ps
final, extracted               -13.7 ps     -161.7 ps   -5.2 ps
=============================  ===========  ==========  =========

The final stage reads the SDC after the extracted parasitics and the ECO
stage before them, and the port budgets count from the registers' mean
arrival as timed at that moment. Why the two stages differ by 7 ps on the
same wires was not checked further.
