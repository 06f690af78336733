.. ============================================================================
.. elm_slice_route_3.rst : slice closure round, routed and signed off
.. ============================================================================

==================================================
elm_slice route 3: closure round on the slice
==================================================

1 Result
========

The slice was rebuilt from synthesis with the closure changes of commits
0421834 and af1a7f2 and signed off again (run ``signoff_2``). Gate-level
simulation, IR drop and shift-mode hold now pass. The verdict is still
SIGNOFF FAIL: setup misses by 15.4 ps at func SS on 22 endpoints, and 80
pins are over the 90 ps slew limit, because the ECO repair that would
close both stopped in its detailed route and the routed database went on
unchanged. 24 checks pass.

2 Changes and their effect
==========================

**Assertions.** Every RTL assertion now waits for a reset to have been
seen, inside a block that synthesis does not read, so the netlist is
unchanged. The gate-level runs from random starts, which failed at time 0,
all pass.

**RAM straps.** The RAMs got M5 straps of their own at 2.7 um, tied to
the M6 straps, in place of the core's 5.4 um straps over them. The worst
drop moved from the low record RAM (0.552%) to the node RAM and fell to
0.392% on VDD and 0.368% on VSS.

**Ring tree against the core tree.** The tree stage delays the earlier
of the two trees at its root until the register means agree within half a
buffer. Here the ring tree's mean went from 114.1 ps to 217.1 ps, against
231.9 ps for the core tree, with four buffers.

**Hold in shift mode.** The new stage ``5_1_shift`` times the design with
the shift constraints after the global route and repairs hold there. It
started at -10.6 ps at FF and ended at +12.0 ps (+35.6 ps at SS). The
routed design meets hold in both modes at every corner, against -61.8 ps
in shift mode before.

**Slew margin.** Repair before routing now meets slew and capacitance 20%
inside the limits, with the test enables free. The routed slice still had
80 pins over 90 ps at SS (127 before), up to 167 ps. The worst are logic
pins and one node RAM data pin whose routed wires read well above the
global route's estimate. A larger margin alone is not likely to reach
them.

**Detailed route.** The route took 92 minutes on 8 threads, with other
runs sharing the machine. The following table gives the router's markers
after each pass.

==========  ======  =====  =====  ===  ==  ==  ==  ==  ==
Pass        0       1      2      3    4   5   6   7   8
==========  ======  =====  =====  ===  ==  ==  ==  ==  ==
Markers     17,063  4,194  3,365  226  28  2   1   1   0
==========  ======  =====  =====  ===  ==  ==  ==  ==  ==

**ECO.** The repair now runs in a session of its own on the routed
database read afresh, timed on the SPEF that the ECO stage extracted, and
reconnects the pins of every touched net so that the incremental router
writes new guides for it. It inserted 30 buffers in 43 nets for slew,
resized 3 cells for setup and added 88 hold buffers, and 148 nets lost
their wires. The router then no longer stopped on pins not visited, as in
``elm_slice_route_2``, but ten minutes in on a RAM pin that it had not
touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sram_rec_high.u_ram/wd_in[2] does not have access point

The script keeps the routed database when the router stops. A retry that
takes the named pin's net off as well (commit 0ea7ad4) was run on a copy
and stopped the same way on ``wd_in[4]``, then again on its third try.
The router seems to find the record RAM's data pins blocked by the wires
of other nets once it routes around existing wiring, so a retry per net
does not converge. Rerouting every signal net on the kept guides is the
next attempt and has not been run.

3 Figures
=========

The following table gives the slice at each stage. Setup is at SS and
hold at FF, on estimated wires up to the tree, on global routes after it,
and extracted from the route on.

==============  =========  ==========  ==========  =================
Stage           Setup WNS  Setup TNS   Hold WNS    Note
==============  =========  ==========  ==========  =================
placement       -36.8      -482.0      not timed   SLVT 0.7%
tree            +7.4       0.0         +4.6
global route    -0.7       -0.7        -20.7       two scan paths
shift hold      not timed  not timed   +12.0       shift mode
routed          -15.4      -187.5      +3.9        80 slew misses
final           -15.4      -187.5      +3.9        ECO stopped
==============  =========  ==========  ==========  =================

The hold miss at global route lay on two scan paths into a leaf whose
estimated wire was long. It did not survive the route.

4 Sign-off
==========

``signoff run signoff/elm_slice.toml`` (run ``signoff_2``, recorded in
``runs/signoff.csv``) gave the following misses and changes.

================  =========================================================
Check             Result
================  =========================================================
gatesim           every run passes from every start
ir                0.392% VDD, 0.368% VSS (limit 0.5%)
slack             setup -15.4 ps at func SS, 22 endpoints; shift mode met
electrical        80 pins over 90 ps at SS, worst 167.1 ps
power             28.17 mW at TT in the workload
coverage          98.2% lines, 96.8% branches
mutants           28 of 30 and 17 of 20 caught
================  =========================================================

The pending rows of gatesim and IR were removed, since nothing fails
under them any more.

5 Not run or not checked
========================

Between this run and the top's, the top's tree settings and the ECO
script changed. The slice's stage sums for synthesis, placement, tree and
ECO were refreshed by hand so that the top could be built on this slice.
The changes are inactive at the slice, except that the ECO retry of
commit 0ea7ad4 was tried only on a copy. A clean rebuild with make has not
been run.
