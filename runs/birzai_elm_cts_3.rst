.. ============================================================================
.. birzai_elm_cts_3.rst : top leaves evened out to the slices, trial
.. ============================================================================

==========================================================
birzai_elm clock tree 3: top leaves evened to the slices
==========================================================

1 Result
========

Flat func SS setup misses by 21.8 ps at ``req_data[233]`` on the routed
top of ``birzai_elm_route_5``, which the top alone meets by +3.0 ps. Two
trials of the tree stage on that run's placed top tried to close it by
evening the top's own leaves out to the slices. Neither was taken into
the flow. On the figures below, either would have traded the port miss
for a setup miss from the top into the slices. The top's flow cannot
see that miss, because the slice's timing model is optimistic at its
inputs. The trials stopped at the tree stage, so every figure for the
routed top in section 3 is a prediction from the offsets measured in
section 2.

2 Cause
=======

The flat run counts the port budgets from the mean clock arrival of every
register in both netlists. In the chip, the slices' 26,704 ``core_clk``
registers outnumber the top's own 4,271 by about six to one. A flat
session on the final files of ``birzai_elm_route_5`` gave the following
mean arrivals of the register clock pins at SS.

=============  =========  ==============  ==============================
Registers      Mean       Spread          Tree stage estimate of mean
=============  =========  ==============  ==============================
top            460.6 ps   278.7-486.3     476.2 ps
``u_slice1``   467.0 ps   354.4-490.4     466.5 ps
``u_slice0``   477.6 ps   365.2-496.2     477.6 ps
``u_slice5``   477.2 ps   364.3-512.2     492.8 ps
``u_slice6``   483.6 ps   370.9-512.8     491.2 ps
``u_slice2``   485.5 ps   372.7-514.6     485.7 ps
``u_slice3``   493.3 ps   381.4-512.4     473.7 ps
``u_slice4``   507.2 ps   395.1-526.1     506.3 ps
``u_slice7``   511.5 ps   399.7-530.7     508.2 ps
=============  =========  ==============  ==============================

The last column is the tree stage's estimate, with the slice pin's
arrival plus the model's insertion of 197.0 ps. The slices' means came
out as estimated, 4.3 ps earlier on average. The top's own registers came
15.6 ps earlier. The tree evened the top's leaves to 480.6 ps, the 95th
percentile of all leaves, and left the slices from 466.5 to 508.2 ps,
since a late slice pin cannot be made earlier by the leaves. The flat
reference is 486.3 ps against the top's 461.6 ps, and the port path to
``g_lane[4].u_lane.head_target[1]_reg`` loses the 24.7 ps between them.

3 Trials
========

The tree stage was changed to even every leaf out to the latest slice's
leaf, its insertion included, and to aim the top's own leaves a fixed
offset later. Two offsets were run on the placed top, at 4 threads. The
following table compares them with the stage as built.

==============================  ============  ============  ============
Figure at the tree stage         As built      Offset 25     Offset 13
==============================  ============  ============  ============
Target                           480.6 ps      497.8 ps      497.8 ps
Leaf delay buffers, core/ring    313 / 149     750 / 169     640 / 161
Top mean, core_clk               479.3 ps      520.1 ps      511.2 ps
Slices' mean with insertion      487.8 ps      496.2 ps      496.2 ps
Setup before repair, SS          -124.0 ps     -152.5 ps     -151.3 ps
Setup after repair, SS           -27.4 ps      -20.7 ps      -25.1 ps
Hold after repair, FF            +9.4 ps       +10.0 ps      -11.1 ps
==============================  ============  ============  ============

With the offsets of section 2, offset 13 puts the routed top's
registers 3.7 ps after the slices' mean. The flat port budget would
then count from about the top's own mean, and the port miss would close.

A flat session on the same final files read the worst setup from the
top's registers into the slices:

.. code-block:: text

   u_slice4/u_update_engine.new_record[23]_reg/D   1329.89  1296.37   33.51 (MET)
   u_slice3/u_update_engine.is_release_reg/D       1318.97  1285.06   33.91 (MET)
   u_slice7/u_update_engine.base_key[5]_reg/D      1329.31  1290.92   38.38 (MET)

These paths start at the spine's update registers (``su_data``).
``u_slice4`` met them because it was 18.5 ps later than the other slices.
With offset 13 the top's mean moves 35.0 ps later on estimates and
``u_slice4`` moves 8.5 ps earlier, so the path to ``new_record[23]``
would come to about -10 ps. The top's flow times these paths on the
slice's Liberty model. That model asks 33.6 ps less input setup than the
slice's own timing at SS (record ``views_1``), so the flow would see
about +24 ps and repair nothing.

4 Decision
==========

The flow keeps its target. The slice's models now carry the grade
derates (record ``views_2``), so the top's flow times the paths into the
slices as the slice does and repairs them. Their insertion is the latest
register arrival at SS, 216.9 ps for ``core_clk`` against 197.0 ps
before, while the slices' registers sit about 202 ps behind the pin on
average in the flat run of section 2. The tree therefore places each
slice's mean about 15 ps ahead of its target, about as far as the top's
own registers come ahead of their estimates after routing. The top is
built again on these models with the two tree changes that came out of
the same trials: tap paths through the channels between the slices, and
repeaters on long tree nets (record ``birzai_elm_route_6``).

Not run: global route and the later stages for either offset, and flat
timing of a trial.
