.. ============================================================================
.. birzai_elm_clock_1.rst : top trunk cells kept clear of the straps
.. ============================================================================

=========================================================
birzai_elm clock 1: top trunk cells clear of the straps
=========================================================

1 Result
========

Most of the top's clock trunks that leave M6-M7 have a pin in a gcell
where the M6 or M7 supply straps leave the clock layer short of tracks.
FastRoute then lays the trunk, often the whole net, on M4 and M5. The
tree stage now moves every cell on a trunk to a site whose gcells keep
at least 7 free tracks on M6 and M7, and holds these cells FIRM. With
the constraints also read before the first global route, the trunks with
guide segments off M6-M7 fell from 52 to 6 in the guides that detailed
routing reads, and their off-pair guide length from 635.5 um to 74.1 um.
The top was then routed by ``make``. The clock layer check still fails,
with 64 nets against 48, but the wire outside M6-M7 fell from 598.4 um
to 142.4 um and the nets with more than 5 um of it from 18 to 4. Most of
the new strays are short delay chain nets whose two buffers the step set
on either side of a strap, and which the router joins on M3 just beyond
the check's 1 um pin reach. Every global route of the top now takes
seconds, and detailed routing ended clean after 8 passes. The final
database reads +4.7 ps setup at SS and +4.6 ps hold at FF, against +3.7
ps and +3.0 ps in the release.

2 Cause
=======

The release top (``birzai_elm_clean_1``) reads the constraints only after
its first global route, but its stage routes the whole design again after
repair, with 1,291 clock nets known, so the clock range already bound its
trunks there. All 985 trunk nets were taken as non-leaf clock nets by the
router (``isNonLeafClock``), and all were clock nets to the timer.
``clknet_2_0_0_core_clk_regs`` still had 85.5 um of M4 and 18.2 um of M5
guides and no M6 or M7 guide. Routed alone on an empty grid, with every
other net set aside, it came out the same, so neither the crossbars nor
congestion cause it. Its load ``clkbuf_3_1_0_core_clk_regs`` stands at
y = 120.7 um, under the M6 pair from 120.249 to 120.921 um, whose gcell
row has no M6 track left. Moved 1.35 um up, on the same empty grid, the
net went wholly onto M6 and M7, as did ``delaynet_5_core_clk`` with
``delaybuf_4_core_clk`` moved out of the pair at 141.849 um.

The other strays follow the same rule on both layers. A scratch script
counted the free M6 and M7 tracks in the gcell under the centre of every
cell on a trunk, on the first global route with the constraints read
first. The following table splits the trunk nets by whether one of their
cells has fewer free tracks than a bar.

=====  =============  =====  ==========  =====
Bar    Nets with      Stray  Other nets  Stray
       such a cell
=====  =============  =====  ==========  =====
2      212            30     773         12
5      330            39     655         3
7      419            40     566         2
=====  =============  =====  ==========  =====

Horizontal segments went to M4 where M6 was short, and vertical ones to
M5 where M7 was short. A gcell with no track of a clock layer at a trunk
pin is overflow that no iteration can remove, and the router's extra
iterations came from the same nets. The release stage ran 176 of them
over its two routes and took the tree's rule off two clock nets in each
(GRT-0273), while the stage with the fix ran 19 and took it off none.

3 Fix
=====

``flow/clock_tree.tcl`` has a new step after the slice clock pins are
paired. It finds the trunk nets (tree nets that reach no register or
slice) and, for every pin on them, the fewest free tracks of M6 and M7
over the gcells that the pin touches. A gcell is 15 average M2 track
pitches (0.57 um) from the die origin, as in the router, and a strap
closes the tracks within its wide-metal spacing plus half a track. A
cell short of ``clock_strap_tracks`` moves to the nearest site within
eight rows and 40 sites that keeps every pin clear and does not overlap
a fixed cell or another trunk cell. All trunk cells are then FIRM, and
the stage legalizes the rest around them. Only the top sets
``clock_strap_tracks`` (7 of the 9 tracks of a gcell), so the slice's
tree stage is unchanged. ``flow/global_route.tcl`` reads the constraints
before its first route, which is the change of ``elm_slice_clock_4``.

.. code-block:: text

   clock tree: 444 of 1299 trunk cells short of 7 tracks on M6 or M7, 444 moved by 0.83 um on average, 0 left
   clock tree: 0 trunk cells short of 7 tracks after repair

Wide output pins span two or three gcells. A first version, at 5
tracks, that tested only the middle of each pin left ``clkbuf_split_49/Y``
in a column under an M7 strap, and its trunk kept 28.5 um of M5.

4 Guides
========

Every figure counts the guide segments of the 985 trunk nets that lie off
M6-M7 and span more than one gcell, so pin access stacks do not count.
Trials marked alone route the trunk nets only, on the tree stage database
with every other net set aside. The following table gives the runs.

===========================================  ======  ========  ========
Global route                                 Nets    M4 (um)   M5 (um)
===========================================  ======  ========  ========
release ``5_1_grt.odb``                      50      288.4     310.6
release ``5_1_shift.odb``                    52      301.5     334.0
release tree, constraints first              42      254.8     291.3
release tree, alone                          36      322.6     158.5
release tree, alone, two cells moved         32      150.5     103.2
step at 5 tracks, alone                      7       0.0       61.6
step at 7 tracks, alone                      4       0.0       58.1
flow with the step, ``5_1_grt.odb``          5       2.3       38.2
flow with the step, ``5_1_shift.odb``        6       58.7      15.4
===========================================  ======  ========  ========

The release's routed database fails the clock layer check with 48 nets
and 598.4 um outside M6-M7. 18 nets are over 5 um, and 13 of them
(516.3 um) had long guide segments off the pair in the release's
``5_1_shift.odb``. The detailed router laid the other five (57.2 um)
outside their guides, and 30 nets hold the last 24.9 um in short pieces
beside their pins. The five left at global
route are ``clknet_split_69`` (22.8 um of M5), ``clknet_split_25``
(2.3 um of M4, 8.0 um of M5) and three nets of 2.3 to 2.9 um in one
delay chain of the ring clock (``clknet_even_343_*``).
``clknet_split_69`` climbs the centre channel, where M7 near the south
pins is taken by the ring clock's delay chain and the core clock's
risers. After the func repair it is on the pair again, but two tap
chains left it, ``clknet_tap_6_4`` (31.4 um of M4) and
``clknet_tap_14_4`` (25.1 um). Six tap chain nets and one other clock
net run east along the spine in the same gcell row (143.64 to
144.21 um), and the repair's new wires filled its M6 at x = 297 to
299 um (9 of 9 tracks, 8 or 9 at global route). Giving each chain
a row of its own is the next change to try. Nothing was tried for these
nets here.

5 Routed layers
===============

``make`` then ran the detailed route, the ECO and the final stage with
``ROUTE_THREADS=4``. The route ended with no marker after 8 passes, where
the release took 24.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22768.
   [INFO DRT-0199]   Number of violations = 6765.
   [INFO DRT-0199]   Number of violations = 5818.
   [INFO DRT-0199]   Number of violations = 397.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:33:55, elapsed time = 01:15:20, memory = 15055.48 (MB), peak = 17034.63 (MB)
   clock_layers birzai_elm: FAIL, 64 nets above the leaves leave M6-M7, 0 not routed

The project's clock layer check was run unchanged on both final
databases. The following table gives the trunk nets that leave M6-M7
and their wire outside the pair by layer.

=====================  ======  =======  =======  =======  =======  ========
Database               Nets    M2 (um)  M3 (um)  M4 (um)  M5 (um)  Sum (um)
=====================  ======  =======  =======  =======  =======  ========
release                48      2.5      13.9     313.6    268.4    598.4
with the step          64      2.7      60.8     59.0     19.8     142.4
=====================  ======  =======  =======  =======  =======  ========

The nets over 5 um fell from 18 to 4: the two tap chains of section 4
(31.2 and 24.3 um), ``clknet_split_25`` (8.5 um) and
``clknet_4_6_0_core_clk_regs`` (5.3 um). 39 of the 64 nets leave the
pair on M3 alone, 60.8 um in all, and 35 of them have no wire on M6 or
M7. These 35 are nets of the leaf delay chains, each between two
buffers. In the three that were examined, the step had set the two
buffers on either side of a strap row. In the release
``clkbuf_even_4_0`` and ``clkbuf_even_4_1`` stood one row (0.54 um)
apart and their net lay within the check's pin reach. The step moved
them 1.89 um apart, and the router joined them with 1.85 um of M3. Moving
the cells of a chain together, so that a chain stays whole on one side
of the strap, is the next change to try, with rows of their own for the
tap chains.

6 Timing and clocks
===================

The following table compares the stages with the release, setup at SS
and hold at FF after each stage's repair. Insertion, skew and clock pin
slew come from the project's clock tree and clock slew checks at SS, run
on the flow's final netlist and SPEF of each top with the release's
slice, since sign-off was not run on the change.

==============================  ======================  ======================
Figure                          ``birzai_elm_clean_1``  with the step
==============================  ======================  ======================
tree stage                      -28.3 / +10.5 ps        -49.1 / -9.8 ps
global route                    -3.7 / +3.2 ps          -0.9 / +5.0 ps
func repair, final routes       +14.0 / +11.9 ps        +14.5 / +8.0 ps
routed                          +3.7 / +3.0 ps          +4.7 / +4.6 ps
final (flow)                    +3.7 / +3.0 ps          +4.7 / +4.6 ps
core_clk insertion, skew        525.3 ps, 68.1 ps       527.9 ps, 71.6 ps
ring_clk insertion, skew        537.3 ps, 41.9 ps       537.7 ps, 41.0 ps
worst clock pin slew            50.3 ps                 48.9 ps
global route stage routes       9 min 11 s, 4 min 24 s  1 min 33 s, 19 s
shift and func stages           88 min                  18 min
detailed route passes           24 (14 threads)         8 (4 threads)
design area, global route       92,948 um2              92,941 um2
==============================  ======================  ======================

The tree stage's hold repair stopped at -9.8 ps (RSZ-0064), 235 buffers
short of the release. A second pass on the stage's database closed it
with the trunk cells FIRM or released alike, so the FIRM cells do not
cause it. The global route stage repaired it with 190 hold buffers,
against 3 in the release. The tree stage's setup after repair, 20.8 ps
below the release, was not traced, and the global route stage repaired
it. The func repair ended with two slew misses against its own bar of
72 ps (``route_slew_limit``, 75.7 ps at worst), and the ECO swapped one
slew driver to SLVT. The latest top register on estimates before repair
moved from 517.9 ps to 520.3 ps at the tree stage.

7 Not run
=========

Sign-off, the top's views and the own checks other than clock layers,
clock tree and clock slew at SS were not run on the change, and the
GDS was written but not checked. The clock layer check still fails, so
its entry in ``signoff/pending`` stays. The upstream stages were taken
as built with ``make -o``, because they do not read the new setting.
The slice was not rebuilt, and its tree stage runs the step only when a
level sets ``clock_strap_tracks``.
