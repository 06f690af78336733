.. ============================================================================
.. elm_slice_pad_1.rst : clock gates padded in the band legalization
.. ============================================================================

=====================================================================
elm_slice pad 1: clock gates padded where the band rule moves them
=====================================================================

1 Result
========

The slice's detailed route in the clean 1.1 build took 2 h 42 min, and
its later passes ran on one thread round a few markers beside six row
clock gates that stand just below an M6 band, which the band rule had
kept them out of (record ``signoff_5``). This trial asked whether the
band rule's packing of the clock gates at the band edges is what slows
the route. It gave every clock gate 4 sites of padding on each side in
the tree stage's second legalization, the one with the band rows
blocked, and built the slice by ``make`` from the clean build's placed
database with the detailed route at 10 threads.

The route converged more slowly, not faster, and the trial was stopped
after 8 passes with 165 markers, where the clean build had 42. Padding
the clock gates is not taken into the flow, and the cause of the slow
passes is not yet shown.

2 Change
========

In ``legalize_tree`` of ``flow/clock_tree.tcl`` (a scratch patch, not in
the repository), ``set_placement_padding -masters`` on the clock gate
masters with ``-left 4 -right 4`` before the blocked detailed placement,
and 0 after it. The tree stage again kept all 272 tree cells that fell in
the band rows out of them.

3 Figures
=========

================================  ======================  ======================
Stage (SS setup / FF hold)        ``elm_slice_clean_3``   padded gates
================================  ======================  ======================
tree stage                        +27.4 / +5.0 ps         +10.6 / +4.1 ps
global route                      +13.6 / +3.4 ps         +15.3 / +5.6 ps
func repair, final routes         +25.0 / +12.0 ps        +25.8 / +12.0 ps
================================  ======================  ======================

The detailed route's markers after each pass:

================  ======  =====  =====  ====  ====  ====  ====  ====  ====
Run               0       1      2      3     4     5     6     7     8
================  ======  =====  =====  ====  ====  ====  ====  ====  ====
clean build (14)  17,320  4,575  3,989  360   114   75    71    50    42
padded (10)       18,140  4,732  4,215  853   336   204   178   165   stopped
================  ======  =====  =====  ====  ====  ====  ====  ====  ====

Both runs' first passes used all their threads. The padded run shared the
machine with the CI run and the clean build's ECO, so its times (8 to 18
minutes a pass) are not compared. Its markers after pass 7 were on M2 to
M6, 21 of them shorts on M2:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      6      0      5      0      3      0
   EOL                  4      0      4      0      4      0      3      0      0
   Metal Spacing        1      0     15      0     12      0      6      0      5
   Recheck              5      0      2      0      0      0      0      0      0
   Short               21      1      5      0      6      0      1      0      1
   eolKeepOut          12      0     13      0     18      0      9      0      3

4 Reading
=========

A likely reading, not measured here, is that the padding moved the
clock gates further from their row registers and pushed their
neighbours aside, which left more to route, not less. The route's slow
passes may instead come from the leaf split, which adds 31 row gate leaf
copies beside their originals, or from the band rows themselves. The
slice of record ``merge_1`` built with the constraints first but without
the band rule and the leaf split routed in 48 min, and release 1.0, with
neither, in 1 h 33 min. Neither cause was tried alone here. A slice built with the band rule and
without the leaf split, or the reverse, would part the two.
