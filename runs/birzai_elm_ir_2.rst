.. ============================================================================
.. birzai_elm_ir_2.rst : top IR drop under a flip-chip bump feed
.. ============================================================================

===================================================
birzai_elm IR 2: a bump feed and a wider M8/M9 mesh
===================================================

1 Result
========

Release 1.0 passes the top's IR check at 1.16% (VDD) and 1.20% (VSS) in
``birzai_elm_clean_1``, with a feed point on every M9 strap every 21.6 um
(299 VDD and 336 VSS points). No package bump array is that dense. With
the feed of a flip-chip bump array (section 2), the release grid reads
5.93% and 4.17%. The M8 and M9 straps are now 2.0 um wide and closer, and
the same bump feed reads 1.26% and 1.34%. Added to the slice's own 0.39%
and 0.37% (``elm_slice_clean_2``), each rail stays inside the 2% of the
specification.

The sign-off figures come from ``signoff run --only power,ir -j 1`` on a
scratch copy of ``signoff/birzai_elm.toml`` whose ``[files] odb`` and
``[power]`` sources name the trial, once with the release database and
once with a copy of it whose supply grid was rebuilt by the new
``flow/birzai_elm_pdn.tcl``:

.. code-block:: text

   release grid, bump feed
   fail drop/VDD: 5.9297 % (at most 1.5), 41.5 mV at u_slice4 (63.006, 234.129)
   fail drop/VSS: 4.1707 % (at most 1.5), 29.2 mV at u_slice6 (314.862, 234.513)
   new grid, bump feed
   PASS  ir           2 of 2 items passed, 685 s
   drop/VDD: 1.2601 % (at most 1.5), 8.82 mV at u_slice2 (314.874, 53.703)
   drop/VSS: 1.3373 % (at most 1.5), 9.36 mV at u_slice4 (63.006, 234.513)

2 Bump map
==========

Each rail's bumps stand on a 50 um square lattice, and the VSS lattice is
shifted by 25 um in x and y. The bumps lie in 11 rows 25 um apart, each of
one rail, and the nearest neighbours of a bump are of the other rail,
35.4 um away. The following table gives the map. Positions are from the
south-west corner of the outline (503.77 x 287.82 um).

==================  ===============================================
Item                Value
==================  ===============================================
pad                 16 x 16 um, wholly inside the outline
rows                y = 18.91 + 25 k um (k = 0 to 10)
VDD                 k even, x = 51.9 + 50 i um, 6 rows of 9 (54)
VSS                 k odd, x = 26.9 + 50 i um, 5 rows of 10 (50)
==================  ===============================================

The rows are centred in the height. Because the analysis draws each
slice's current at its midline (``birzai_elm_ir_1``), the columns are
placed 1.9 um past a multiple of 25 um. The four slice midlines lie 13.0
to 15.8 um past such a multiple, so each has a VDD column 11.1 to 13.0 um
to one side and a VSS column 12.0 to 13.9 um to the other.

A pad feeds the supply at the V8 arrays under it. These are the
crossings of the M9 straps of its net that it covers wholly with the M8
straps of that net that it covers wholly, which is where the analysis has
its M9 nodes. ``scripts/supply_sources.tcl`` now builds the map and
writes these points, and it fails when a pad covers no strap of its net.
On the release database, and on the flow's new grid with every second
VDD strap on M9 removed (``tests/cases/m9_vdd_sparse.tcl``), it gave:

.. code-block:: text

   supply_sources: VDD 54 bumps, 48 points, 18 bumps with no strap of the net under the pad
   supply_sources: VSS 50 bumps, 42 points, 20 bumps with no strap of the net under the pad
   supply_sources: FAIL, 38 bumps feed no strap

   removed 31 of 63 VDD straps on M9
   supply_sources: VDD 54 bumps, 112 points, 6 bumps with no strap of the net under the pad
   supply_sources: FAIL, 6 bumps feed no strap

3 Cause
=======

On the release grid each net has an M9 strap every 20.992 um. A 16 um
pad covers a 1.6 um strap wholly only when the strap's centre lies within
7.2 um of the pad's centre, so 38 of the 104 pads reach no strap at all,
and the rest reach one strap over one or two M8 straps, 48 and 42 points
in all. Each slice draws 40 mA a rail at its midline. On the release grid
that current reaches the fed pads along single 1.6 um M9 straps at
0.4 Ohm a square (0.25 Ohm/um), after crossing on M8 straps of the same
size 10.8 um apart, and the worst slices are those whose nearest pads
of the rail were left unfed.

4 Fix
=====

The M8 and M9 straps are now 2.0 um wide, the deck's largest width, and
the straps of the two nets are spread evenly. M9 pairs repeat every
7.872 um, a sixteenth of the slice pitch, so a pair still straddles every
slice midline, and M8 pairs every 6.0 um. M7 and the cut pitches
(0.078 um on M6 to M7, 0.114 um on M8 to M9) are unchanged. The following
table gives the width and pair pitch of each layer before and after.

=====  ==================  =================  ===================  ===================
Layer  Release 1.0         Now                Straps (VDD, VSS)    Metal covered
=====  ==================  =================  ===================  ===================
M8     1.6 um, 10.8 um     2.0 um, 6.0 um     26, 27 to 47, 48     30% to 67%
M9     1.6 um, 20.992 um   2.0 um, 7.872 um   23, 24 to 63, 64     15% to 51%
=====  ==================  =================  ===================  ===================

The V7 arrays rise from
1,262 and 1,311 to 2,281 and 2,332 (VDD, VSS), and the V8 arrays from 598
and 648 to 2,961 and 3,072. Every pad of the map now covers one or two M9
straps and two or three M8 straps of its net, 224 VDD and 216 VSS points
in all.

The trials were run in a scratch OpenROAD session that sets sign-off's
layer resistances, takes each instance's power from the power table of
``birzai_elm_clean_1`` with 28.19 mW for each slice, and turns each feed
point into a square of its strap's width, as sign-off does. On the
release database with the release feed it read 8.14 mV at ``place36810``
and 8.43 mV at ``u_slice1``, equal to ``birzai_elm_clean_1``, and it gave
the sign-off figures of section 1 to the digit. Each trial rebuilt the
whole supply grid of a copy of the release database with pdngen from a
variant of the power grid script. The following table gives the trials,
with width and pair pitch in um.

====================  ==========  ============  ==========  ====================  ====================
Trial                 M8          M9            Points      VDD                   VSS
====================  ==========  ============  ==========  ====================  ====================
release grid          1.6, 10.8   1.6, 20.992   48, 42      41.51 mV, 5.93%       29.20 mV, 4.17%
M9 wider, M8 denser   1.6, 5.4    2.0, 10.496   176, 196    10.15 mV, 1.45%       10.81 mV, 1.55%
M9 at 7.872           1.6, 5.4    2.0, 7.872    256, 252    9.69 mV, 1.39%        10.46 mV, 1.49%
M8 wider              2.0, 6.0    2.0, 10.496   154, 168    9.69 mV, 1.38%        9.61 mV, 1.37%
both (adopted)        2.0, 6.0    2.0, 7.872    224, 216    8.82 mV, 1.26%        9.36 mV, 1.34%
====================  ==========  ============  ==========  ====================  ====================

The worst nodes are the slices' supply terminals (``u_slice2`` for VDD,
``u_slice4`` for VSS) and, with M9 at 10.496 um, the spine cells at the
west edge, which lie 45 um from the first VDD column.

One trial on the adopted grid moved the whole map 12.5 um west (first VDD
bump at 39.4, 18.91 um, 60 VDD and 50 VSS bumps), which puts every slice
midline on a column of one rail and 25 um from the other. It read
9.16 mV (1.31%) at ``u_slice0`` and 9.52 mV (1.36%) at ``u_slice7``.

5 Flow and own check
====================

``make build/birzai_elm/2_2_pdn.odb`` rebuilt only the power grid stage
from the release floorplan. Its M7, M8 and M9 straps equal those of the
trial strap for strap, and ``scripts/supply_sources.tcl`` writes the same
points from both. Those from the flow's database now stand in
``signoff/birzai_elm.toml``.

``make build/birzai_elm/3_place.odb`` then placed the top on the new
grid. Global placement reported the same routability figures as in
``birzai_elm_clean_1``, and detailed placement the same timing and area:

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 1.0515
   [INFO GPL-0056] Minimum observed routing congestion: 1.0691
   placed timing at SS: worst slack 3.0 ps, TNS 0.0 ps
   Design area 92092 um^2 64% utilization.

The M7 shape of every V7 array (0.544 x 1.982 um, against 0.544 x 1.592 um
before) lies within an M7 strap, and the M7 straps are unchanged, so the
V7 arrays take no M7 track that the straps did not already take.
``make build/birzai_elm/5_1_grt.odb`` then ran the tree and global route
stages. The tree stage gave the release build's timing to the tenth of a
ps. The global router's final report shows M7 with slightly more
resource than in ``birzai_elm_clean_1`` (1,985,050 against 1,984,643) and
no overflow on any layer:

.. code-block:: text

   M7             1985050          9017            0.45%             0 /  0 /  0
   Total         11233535       1062616            9.46%             0 /  0 /  0
   global route timing at slow: setup WNS -4.1 ps, TNS -4.1 ps, hold WNS 30.4 ps, TNS 0.0 ps
   global route timing at fast: setup WNS 190.7 ps, TNS 0.0 ps, hold WNS 7.2 ps, TNS 0.0 ps

The release build ended the same stage at -3.7 ps and -7.2 ps of setup
and +3.2 ps of hold at FF. Before the stage's repair, the first route
read -41.5 ps of setup, against -32.1 ps in the release build.

The own spread-current check (``scripts/spread_ir.tcl``) passed on the
trial database with the new feed points and the power table of the
sign-off run of section 1:

.. code-block:: text

   spread_ir birzai_elm VDD: fed at 224 points, worst 9.35 mV (1.34%), slices 4.83 mV at u_slice0 strap (15.1800, 51.0550), top cells 9.35 mV at place36810 (7.1820, 135.2700), limit 10.5 mV
   spread_ir birzai_elm VSS: fed at 216 points, worst 7.53 mV (1.08%), slices 4.12 mV at u_slice4 strap (90.8160, 279.5200), top cells 7.53 mV at place36810 (7.1820, 135.5400), limit 10.5 mV

With the slice current spread along its straps, the worst node is a spine
cell at the west edge, 45 um from the first VDD column.

6 DRC, LVS and routing checks
=============================

The trial database was written as DEF and streamed to GDS with
``flow/stream.py`` as the flow does. Sign-off's DRC check ran on it
(``--only drc -j 2``, 57 minutes, on 296 of the die's 1,479 windows with
the default draw, as in ``birzai_elm_clean_1``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3431 s
           note: 255038 markers lie in 17 rules that stock blocks break too, and are not judged

The deck found no marker in any rule that stock blocks keep. Every stock
rule but one gave the same count as in ``birzai_elm_clean_1``. The one
that grew is V7.M8.AUX.2 (a V7 cut not as wide as the M8 strap above it),
from 74,848 to 167,888 markers, because the V7 arrays are more and
longer. Sign-off's LVS check (``--only lvs``) passed on the same files,
with 0 shorts and 0 of 49,864 nets open, and its grid and routing checks
(``--only grid,routing``) passed on the trial database, with every supply
shape joined, 0 router rule violations and 0 shorts.

7 Not checked
=============

The top has not been built past global route on the new grid. Detailed
routing, the ECO and a full sign-off with it have not been run, and DRC
and LVS were run only on the trial database, whose signal routing is
that of release 1.0. The final database in the build folder is still
that of release 1.0, with the release grid, and sign-off's IR check
cannot run on it with the new feed points until ``make signoff`` builds
the top again. The slice's drop was not analysed under the bump feed,
since its sign-off feeds it over its own pins. Current density on the V8
arrays under the pads is not judged. The drop was analysed for the
stated map and for that one shift only, and the drop of the chip grid up
to the bumps is outside the block.
