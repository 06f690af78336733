.. ============================================================================
.. signoff_1.rst : first full sign-off runs of both levels
.. ============================================================================

==================================
Sign-off 1: both levels in full
==================================

1 Result
========

``signoff run`` was run in full on the slice of run ``elm_slice_route_2``
and then on the top of run ``birzai_elm_route_1``, every mode (func,
shift) at every corner (SS, TT, FF), with ``--record``. The slice ended
SIGNOFF FAIL with 23 checks passed and gatesim, ir, slack and electrical
failed. The top ended SIGNOFF FAIL with 20 passed and gatesim, equiv,
rtl, crossings, ir, slack, clocks, electrical and levels failed. DRC
(nothing beyond the stock cells' own markers), LVS, routing, placement,
grid, power, bench, coverage, mutants, sdc, constrained and exceptions
pass at both levels. Every miss stands in ``signoff/pending``.

2 Cause and fix
===============

**First slice run.** An earlier slice run, stopped once its first checks
had reported, failed equiv and rtl on the scan that the flow adds,
structure on the two lockup latches, crossings on the register access
handshake, LVS on 7 wires missing from the GDS, and routing on 7,189 M2
minimum-area and 2,594 M3 corner-spacing misses. The ECO stage had
extracted before writing its database, which drops the router's
patches. With the routed database written first and the scan, latches
and crossings listed in the configuration, all of these passed in the
full run.

**Top configuration.** The top's run failed crossings on the two reset
pins into their synchronisers, which are now listed, and a run of
crossings alone then passed (``--only equiv,crossings,rtl``). Equiv and
rtl failed on the eight slice scan inputs that the top's chains drive.
[[inserted]] takes only ports, so these cannot be listed, and they stand
as a fault of the command, with the scan shift simulation through every
chain in their place.

**Misses of the design.** The remaining misses come from the held-back
ECO repair (slew, the last setup and hold), from the flow's hold repair
in func mode only (shift-mode hold), from the top's clock tree (skew and
clock slew), from the supply model (IR drop) and from RTL assertions that
do not hold from a random start (gatesim).

3 Figures
=========

The following table gives the main figures of both runs. Slack is in ps,
the worst over modes and corners unless a mode is named.

=============================  ===============  ===============
Figure                         elm_slice        birzai_elm
=============================  ===============  ===============
Setup, func SS                 +7.1             -16.8
Hold, func FF                  +8.8             +0.4
Hold, shift SS                 -61.8            -286.4
Clock latency, mean            200.9 ps         420.6 ps
Clock skew                     123.3 ps         383.6 ps
Clock slew                     41.5 ps          95.3 ps
Static IR drop                 0.552%           6.55%
Power at the workload          28.0 mW          239.9 mW
Cells, final                   25,103           39,035
Utilization                    62.7%            64.5%
DRC beyond stock markers       0                0
=============================  ===============  ===============

The top's cells and area are its own, with the slices as macros. The
clock latency and skew are sign-off's, over every register and both
clocks, so they differ from the project's own clock tree check, which
reads each clock alone from its root.
