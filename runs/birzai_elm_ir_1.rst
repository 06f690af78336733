.. ============================================================================
.. birzai_elm_ir_1.rst : static IR drop of the top, slice supply path
.. ============================================================================

==================================================
birzai_elm IR 1: how slice current enters the grid
==================================================

1 Result
========

The top's sign-off run (``signoff_1``, on the database of
``birzai_elm_route_1``) failed its IR check on both rails, fed over the 12
M9 pin straps of each net:

.. code-block:: text

   drop/VDD  fail  6.5501 % (at most 1.5), 45.9 mV at u_slice5 (188.91, 234.129)
   drop/VSS  fail  6.3657 % (at most 1.5), 44.6 mV at u_slice1 (188.922, 53.319)

The analysis was repeated with OpenROAD's ``analyze_power_grid`` on copies
of that database, with the sign-off run's layer resistances, instance
powers (28.04 mW for each slice) and feeding. For each try, the supply
wiring of the copy was removed and built again with pdngen from a variant
of ``flow/birzai_elm_pdn.tcl``. Built again with the script as routed, the
copy gave the same 45.85 mV at the same node. The grid now in the script
reads 1.08% on VDD and 1.05% on VSS over its pins, and 1.14% and 1.20% at
the feed points of ``scripts/supply_sources.tcl``. The routed database
still has the old grid.

2 Cause
=======

The worst node of each slice is not on a wire. It is the analysis's
terminal node of the slice's supply pin, placed at the centre of the pin
shapes' bounding box and reported on M1. The network that
``write_pg_spice`` wrote joins it by 1 mOhm to one node on each of the 12
M6 pin straps, at the strap's midpoint. The pin straps are modelled as M6
wire (1.32 Ohm/um), and reach the top grid through 72 M6 to M7 via arrays
(six M7 straps over 12 pin straps, 28 cuts and 0.29 Ohm each):

.. code-block:: text

   R519247 ITermNode_M1_188910_234129 Node_M6_188910_189122 R=1.000000e-03
   R1827401 Node_M6_176968_231481 Node_M6_188910_231481 R=1.575681e+01
   R1827431 Node_M6_188910_231481 Node_M6_198568_231481 R=1.274319e+01
   R1827402 Node_M6_176968_231481 Node_M7_176968_231481 R=2.928571e-01

So each strap takes its whole share of the slice's 40.1 mA at its
midpoint, 11.9 um and 9.7 um from the nearest M7 straps, and 72% of the
current enters through those two M7 straps. The current is not drawn at
one node, but its place along each strap is fixed by the analysis, and
the project cannot move it.

The following table splits the 45.85 mV of ``u_slice5`` on VDD by layer,
along the worst chain. The node voltages were read from probe macros of
no power with a pin on each layer, placed at the via landings over the
slice.

===========================  ============  ========
Part                         Worst node    Drop
===========================  ============  ========
M9, fed over the pins        700.00 mV     0.00 mV
V8 arrays                    699.51 mV     0.49 mV
M8                           685.76 mV     13.75 mV
V7 arrays                    684.98 mV     0.78 mV
M7                           669.77 mV     15.21 mV
V6 joints to the slice       669.60 mV     0.17 mV
M6 pin strap to midpoint     654.15 mV     15.45 mV
===========================  ============  ========

M8, M7 and the pin strap each take a third. The joints take 0.17 mV, so
more or larger M6 to M7 via arrays cannot help, and M7 cannot be wider
than 0.544 um, the largest width of its width table.

With the slice current drawn instead at 252 equal sinks along the pin
straps of each slice (``scripts/spread_ir.tcl``), the routed grid reads
33.49 mV on VDD at the east end of a ``u_slice6`` strap. Its pin straps
end at x 370.75 um, 21 um past the last M7 VDD strap over them, since the
next one (at 371.37 um) just misses them. The midpoint model does not show
this. On VSS the next worst after the slices is the row just south of
slice 1 (``wire42435`` at 207.31, 3.78 um, 18.6 mV at sign-off): the core
grid's M5 straps ended at the slice halo 0.06 um past that row's VSS rail,
so the rail was joined to M5 only in the channels and at the die edges,
about 125 um apart.

3 Fix
=====

M7 and M9 now repeat with the slices (10.496 um and 20.992 um, a twelfth
and a sixth of the slice pitch), so a VSS and VDD pair of each straddles
every slice midline, and every slice sees the same straps. M8 is at
10.8 um, and the core grid stops 1.08 um from the slices instead of
2.16 um. The cut pitches (0.078 um on M6 to M7, 0.114 um on M8 to M9) are
kept. The following table gives each try, fed over the pins as at
sign-off. Pitches and halo are in um.

==========================  =======  ====  ======  ====  ==============  ==============
Try                         M7       M8    M9      Halo  VDD             VSS
==========================  =======  ====  ======  ====  ==============  ==============
routed grid                 21.6     43.2  43.2    2.16  45.85 mV 6.55%  44.56 mV 6.37%
halo alone                  21.6     43.2  43.2    1.08  45.86 mV 6.55%  43.86 mV 6.27%
M8 and M9 denser            21.6     21.6  21.6    2.16  31.85 mV 4.55%  not run
M7 denser                   10.8     43.2  43.2    2.16  33.25 mV 4.75%  not run
M7, M8 and M9 denser        10.8     21.6  21.6    2.16  20.27 mV 2.90%  not run
M8 at 10.8                  21.6     10.8  21.6    1.08  27.38 mV 3.91%  26.89 mV 3.84%
M7 and M8 denser            10.8     10.8  21.6    1.08  16.12 mV 2.30%  15.95 mV 2.28%
M7 on slice midlines        10.496   21.6  21.6    1.08  13.96 mV 1.99%  13.79 mV 1.97%
M7 on midlines, M8 denser   10.496   10.8  21.6    1.08  9.04 mV 1.29%   9.41 mV 1.34%
same, halo as routed        10.496   10.8  21.6    2.16  9.04 mV 1.29%   17.48 mV 2.50%
M9 at 10.8                  10.496   10.8  10.8    1.08  7.54 mV 1.08%   8.02 mV 1.15%
M9 on midlines (adopted)    10.496   10.8  20.992  1.08  7.56 mV 1.08%   7.33 mV 1.05%
==========================  =======  ====  ======  ====  ==============  ==============

The adopted grid has the margin of M9 at 10.8 um with half its straps. Its
worst node fed over the pins is a spine cell at the west edge
(``place40729`` at 6.59, 135.27 um), and the slices read 6.38 mV (VDD) and
7.04 mV (VSS).

4 Feeding
=========

``scripts/supply_sources.tcl`` writes a feed point on every M9 strap over
M8 straps of the same net at a given pitch. On the routed grid the M8
straps are 43.2 um apart, so the points stand on every M8 crossing, and
the analysis then reads exactly as fed over the whole straps (45.85 mV
and 44.56 mV). The following table gives the adopted grid.

=============  ==========  ===============  ===============
Feed pitch     Points      VDD              VSS
=============  ==========  ===============  ===============
whole straps   23, 24      7.56 mV 1.08%    7.33 mV 1.05%
21.6 um        299, 336    7.95 mV 1.14%    8.38 mV 1.20%
43.2 um        161, 168    10.38 mV 1.48%   11.40 mV 1.63%
=============  ==========  ===============  ===============

The feed points are 21.6 um apart, which the integration notes state.

5 Own check
===========

``scripts/spread_ir.tcl`` gave the following lines. The first two are the
routed grid fed over its pins, and the rest the adopted grid at 21.6 um
feed points:

.. code-block:: text

   spread_ir birzai_elm VDD: fed over its pins, worst 33.49 mV (4.78%), slices 33.49 mV at u_slice6 strap (369.6720, 247.3660), top cells 11.60 mV at hold47198 (7.6950, 135.2700), limit 10.5 mV
   spread_ir birzai_elm VSS: fed over its pins, worst 33.15 mV (4.74%), slices 33.15 mV at u_slice1 strap (135.7320, 66.5560), top cells 19.95 mV at wire42435 (207.3060, 3.7800), limit 10.5 mV
   spread_ir birzai_elm VDD: fed at 299 points, worst 7.97 mV (1.14%), slices 2.46 mV at u_slice4 strap (15.2160, 231.4810), top cells 7.97 mV at place40729 (6.5880, 135.2700), limit 10.5 mV
   spread_ir birzai_elm VSS: fed at 336 points, worst 7.69 mV (1.10%), slices 2.18 mV at u_slice1 strap (243.7320, 55.9670), top cells 7.69 mV at place40729 (6.5880, 135.0000), limit 10.5 mV

On the adopted grid with the M6 to M7 joints of the northmost VDD strap of
``u_slice5`` removed (``tests/cases/slice_joints_cut.tcl``, 11 arrays),
the check failed at 65.86 mV on that strap's east end. The analysis as at
sign-off read 8.43 mV at ``u_slice5`` on the same copy, against 7.77 mV
without the cut, because the cut strap's midpoint stays tied to the other
eleven through the slice's terminal node.

6 Not checked
=============

The adopted grid was built by pdngen on the routed database, not by the
flow from the floorplan. Placement, routing, DRC and LVS of the top with
the denser M7 and M9 have not been run, and the sign-off IR check has not
been run on it. The power table that the own check read here was taken
from the sign-off run's IR script, since only that run's IR folder was at
hand.
The sinks draw each slice's power evenly along its straps, while the RAM
row, half of it, lies along the slice edge away from the spine. The
slices' own drop is not in any figure here.
