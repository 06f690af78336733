.. ============================================================================
.. birzai_elm_probe_1.rst : global route probe of the placed top
.. ============================================================================

=============================================
birzai_elm global route probe: south pin nets
=============================================

1 Result
========

The placed top of run ``birzai_elm_place_4`` was given a global route
alone, without a clock tree or repair, to see whether the spine and the
channels can carry the top's nets before the tree is built. With the
slice's setting of 5 congestion iterations a round, the route ended in
20 s with 484 overflowed tiles. With 40 a round, it ended in 70 s with
none.

2 Cause and fix
===============

Every overflowed tile was on one of five nets, each in one column of
tiles that runs the whole height of a slice (y from 5.7 to 100.3 um),
at x of 210.9, 271.9, 308.4, 312.9 and 326.6 um:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:net42377
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (326.6100, 54.1500) - (327.1800, 54.7200) on Layer -

Each net joins an output or input buffer at a south pin to a buffer in
the spine (for example ``output42386`` at y 1.1 um and ``wire7875`` at
y 103.7 um). The south pins span 38% to 62% of the edge, from x 191 to
312 um, wider than the centre channel between slices 1 and 2 (x 245.9
to 257.9 um), so their nets must run along the die margin to the channel
before they rise to the spine. The router gave these five a straight
path across the slice, where the abstract leaves no track it counts,
and 5 iterations were too few to move them. The top now sets
``congestion_iterations`` to 40, and the slice keeps 5.

3 Figures
=========

The following table gives the route by layer, with the overflow counted
in tiles.

=========  ===============  ===============  ===============
Layer      Usage, 5 rounds  Overflow         Usage, 40 rounds
=========  ===============  ===============  ===============
M2         22.69%           0                23.19%, 0
M3         11.73%           8                11.61%, 0
M4         11.46%           0                11.09%, 0
M5         2.08%            0                2.12%, 0
M6         1.60%            0                1.50%, 0
M7         0.06%            476              0.01%, 0
=========  ===============  ===============  ===============

Why the router counts no M7 capacity in these columns, when the
abstract has no obstruction on M7, was not found. M7 carried 0.01% of
its resource after 40 rounds, so the top's wires from the south edge to
the spine went through the centre channel rather than over the slices.
