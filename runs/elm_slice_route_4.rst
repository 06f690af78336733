.. ============================================================================
.. elm_slice_route_4.rst : slice rebuilt from a clean checkout
.. ============================================================================

===================================================
elm_slice route 4: clean rebuild with func repair
===================================================

1 Result
========

The slice was built with ``make`` from a clean checkout of commit 0e59407,
from synthesis to GDS, on the machine's own build folder of that checkout.
The routed slice meets setup (+12.5 ps at SS) and hold (+4.4 ps at FF)
and has no slew or capacitance miss, so the ECO stage had nothing to
repair and kept the routed database. The route took 77 minutes on 8
threads and ended with no marker.

``signoff run signoff/elm_slice.toml`` on this database first failed only
because the pending rows of slack and electrical had nothing left under
them. With the rows removed (commit 8e71750, no design file changed) it
gave SIGNOFF PASS with 27 checks passed: setup +12.9 ps and hold +6.7 ps
over every mode and corner, power 28.18 mW at TT in the workload. Both
runs are recorded in ``runs/signoff.csv`` and in ``signoff_3``.

The own checks on this database pass except the clock layers. The
following table gives them.

====================  =======  ==================================================
Check                 Result   Figure
====================  =======  ==================================================
grade                 pass     derates and limits in force in all 6 runs
SLVT share            pass     2.1% of 26,344 cells
clock tree            pass     core_clk 246.7 ps insertion, 29.1 ps skew at SS
clock slew            pass     worst 52.1 ps at SS (68.8 ps in the last build)
scan shift            pass     2 chains of 1,716 flops
clock layers          fail     67 nets above the leaves leave M5-M6 (76 before)
====================  =======  ==================================================

2 Changes and their effect
==========================

**Func repair on the final routes.** The shift stage routes the design
again before it repairs shift-mode hold, and its routes are the guides of
the detailed router, but func timing had only been read on the earlier
routes of the global route stage. Read on the final routes of the last
build (``elm_slice_route_3``), the slice had 79 slew misses, setup
+2.5 ps and hold -27.9 ps. The worst slew pin was a node RAM data pin
whose 42 um net had been rerouted on M2 and M3 in a staircase 20 um south
of both ends (wire 22.3 fF, 72 ps at the driver, 167 ps at the pin). The
new script ``flow/func_repair.tcl`` runs after the shift-mode repair in
the same stage, routes the design again, and repairs slew, setup and hold
in rounds on those routes.

**Setup margin.** The last build lost 15 ps from the global route to
the detailed route (-0.7 to -15.4 ps), so repair now aims 25 ps above
zero in place of 5.

The following table gives the func repair rounds of this build.

=========  ======  ========  ========
Round      Misses  Setup     Hold
=========  ======  ========  ========
before     62      -3.7      -0.5
1          0       -1.9      +12.0
2          0       -1.6      +12.0
3          0       -0.8      +12.0
=========  ======  ========  ========

3 Figures
=========

The following table gives the slice at each stage. Setup is at SS and
hold at FF, on estimated wires up to the tree, on global routes after it,
and extracted from the route on.

==============  =========  ==========  ==========  ==========
Stage           Setup WNS  Setup TNS   Hold WNS    Area (um2)
==============  =========  ==========  ==========  ==========
placement       -36.8      -482.0      not timed   6,166
tree            -5.5       -8.6        +4.6        6,550
global route    +8.5       0.0         -33.7       6,599
shift hold      not timed  not timed   +12.0       6,599
func repair     -0.8       -0.8        +12.0       6,623
routed          +12.5      0.0         +4.4        6,623
final           +12.5      0.0         +4.4        6,623
==============  =========  ==========  ==========  ==========

The routed slice is 13.3 ps better than its last global route, where the
last build was 14.7 ps worse. The detailed router's markers fell as
follows.

==========  ======  =====  =====  ===  ==  =  =  =  =
Pass        0       1      2      3    4   5  6  7  8
==========  ======  =====  =====  ===  ==  =  =  =  =
Markers     16,753  3,928  3,492  326  53  7  6  6  0
==========  ======  =====  =====  ===  ==  =  =  =  =

4 Clean rebuild
===============

A clean checkout of the previous commit 121a3c7 was built first, to show
that the slice's hand-refreshed stage sums had hidden no change. It
reached the detailed route with the same timing and area in every stage
report as the databases of ``elm_slice_route_3``, and with the same stage
sums except that of the tree, whose script had changed only where the
slice does not reach it. That build was stopped in its detailed route in
favour of this one.

5 ECO trial
===========

The ECO's detailed route had stopped on the last build with a RAM pin
without an access point (DRT-1231). A trial on that routed slice, at 4
threads, took every signal wire off after the repair and routed again on
the kept guides. It passed the router's first two passes without the
error (3,842 markers after the second) and was stopped there once this
build needed no ECO. Whether it ends clean was not seen.
