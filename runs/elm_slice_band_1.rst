.. ============================================================================
.. elm_slice_band_1.rst : slice route with the leaf split and no band rule
.. ============================================================================

=====================================================================
elm_slice band 1: the slice's route without the band rule
=====================================================================

1 Result
========

The slice's detailed route in the clean 1.1 build took 2 h 42 min
(record ``signoff_5``), with two changes of the tree stage that 1.0 did
not have: the band rule, which keeps tree buffers and clock gates out of
the M6 band rows, and the leaf split at 40 um. This trial kept the leaf
split and left out the band rule (a scratch patch that empties the list
of band rows), and built the slice by ``make`` from the clean build's
placed database, with the detailed route at its 14 threads.

The route ended clean in 1 h 2 min and 9 passes, against 2 h 42 min and
19 passes in the clean build. But the routed slice leaves 70 clock nets
and 624.4 um of wire off M5-M6, 613.7 um of it on M4, against 61 nets
and 263.4 um with the band rule. The band rule thus costs the route
about 1 h 40 min and saves about 361 um of stray trunk wire. It stays
in the flow, and the route's time stays open.

2 Figures
=========

================================  ======================  ======================
Stage (SS setup / FF hold)        ``elm_slice_clean_3``   no band rule
================================  ======================  ======================
tree stage                        +27.4 / +5.0 ps         +8.4 / +3.5 ps
global route                      +13.6 / +3.4 ps         +3.4 / +5.3 ps
func repair, final routes         +25.0 / +12.0 ps        +2.4 / +12.1 ps
================================  ======================  ======================

The detailed route's markers after each pass, and the time to that pass:

========================  ======  =====  =====  ====  ====  ====  ====  ====  =======
Run                       0       1      2      3     4     5     6     7     time
========================  ======  =====  =====  ====  ====  ====  ====  ====  =======
clean build               17,320  4,575  3,989  360   114   75    71    50    82 min
no band rule              17,414  4,190  3,384  245   44    26    20    20    54 min
merged, neither (1)       17,548  4,123  3,279  173   16    6     6     0     47 min
release 1.0, neither (2)  17,598  4,123  3,586  363   108   42    29    29    76 min
========================  ======  =====  =====  ====  ====  ====  ====  ====  =======

(1) ``elm_slice_merge_1`` of record ``merge_1``: constraints first, no
band rule and no leaf split. (2) ``elm_slice_clean_2``, whose first
global route ran before the constraints were read.

All four routes ran at 14 threads. This trial shared the machine with
nothing else. Its eighth pass ended at 0 markers, 1 h 2 min in all.
The project's clock layer check, run on its routed database:

.. code-block:: text

   clock_layers elm_slice: FAIL, 70 nets above the leaves leave M5-M6, 0 not routed

=============================  ======  =======  =======  =======  ========
Routed slice                   Nets    M2 (um)  M3 (um)  M4 (um)  Sum (um)
=============================  ======  =======  =======  =======  ========
release 1.0                    74                                 556.2
clean 1.1 build, band rule     61      6.0      12.6     244.7    263.4
no band rule, leaf split       70      1.7      9.1      613.7    624.4
=============================  ======  =======  =======  =======  ========

3 Reading
=========

Without the band rule the route left 44 markers after pass 4 and 20
after pass 7, against 114 and 50 in the clean build and 16 and 0 in the
merged slice without either change. Both changes slow the route, the
band rule more than the leaf split. The band
rule serves the clock layer requirement (record ``elm_slice_clock_5``),
so dropping it is no fix: the next attempt is a band rule that keeps
the displaced tree cells from packing at the band edges, for instance by
letting them stand in the band rows where no trunk turns.
