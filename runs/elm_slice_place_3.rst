.. ============================================================================
.. elm_slice_place_3.rst : slice placement on the planned RAM row
.. ============================================================================

======================================
elm_slice placement 3: planned RAM row
======================================

1 Result
========

The slice was placed with its RAMs where the plan puts them: one halo in
from the core edge, a 20 um compare channel west of the node RAM and the
record RAMs facing inward. Placed timing at SS with scan flops, clock
gates, the grade derates, OCV and setup uncertainty missed the period by
2.3 ps, inside the target of -47 ps. Run 2 had the node RAM in the middle
of the row and met timing by 3.7 ps.

2 Figures
=========

The following table compares runs 2 and 3. Both are at SS with ideal
clocks, from the same netlist of 16,905 cells.

=================================  =================  =================
Figure                             Centred node RAM   Planned row
=================================  =================  =================
die                                113.94 x 95.31 um  113.94 x 95.31 um
worst setup slack                  +3.7 ps            -2.3 ps
TNS                                0.0 ps             -37.9 ps
node RAM to record RAM slack       +7.6 ps            +12.7 ps
cells after repair                 20,515             20,532
SLVT cells                         26 (0.1%)          39 (0.2%)
design area, RAMs included         6,095 um2 (59%)    6,096 um2 (59%)
overflowed tiles, placer estimate  2.05%              1.64%
scan chains                        2 x 1,716          2 x 1,716
=================================  =================  =================

3 Worst paths
=============

The node RAM to record RAM path, the planned critical path, now has
12.7 ps to spare. The RAM clock to output reads as planned with the 10%
RAM derate and the grade's 4%:

.. code-block:: text

   0.0    0.0    0.0 ^ u_sram_node.u_ram/clk (fakeram7_64x256)
   5.5    9.2  248.5  248.5 v u_sram_node.u_ram/rd_out[204] (fakeram7_64x256)
   u_sram_rec_high.u_ram/addr_in[2] (fakeram_256x64)  865.0  852.3   12.7 (MET)

The five worst endpoints all start at ``su_valid``. Its input budget is
600 ps, and inside the slice it becomes the load enable of the whole
update word, a net of about 50 loads behind three buffer stages:

.. code-block:: text

   600.0  600.0 v input external delay
     1    1.2   16.3    2.6  602.6 v su_valid (in)
    11    9.1   45.2   43.9  646.5 v input10440/Y (BUFx2_ASAP7_75t_L)
    20   15.0   35.8   37.1  860.0 ^ place8059/Y (BUFx6f_ASAP7_75t_L)
                14.7    0.0  888.9 ^ u_update_engine.base_key[15]_reg/D (SDFHx1_ASAP7_75t_L)
                              -2.3   slack (VIOLATED)

The RTL fix is to take ``su_data`` into the engine's update register
whenever the engine is idle, without ``su_valid`` in the enable, and to
use the registered valid one cycle later. The word is then loaded from a
flop-driven enable and the port path ends at a single flop.

4 Open
======

The placer could not reach its routability target (final weighted
congestion 1.11), and no global route was run, so the real overflow is
not known. Hold was not checked, because the clocks are ideal. No pin is
over its transition or capacitance limit.

Run 4 moved the ring pins between the RAM row and the spine, for the
top's ring nets (see ``birzai_elm_place_1.rst``). Its worst path is the
node RAM to record RAM path itself, at +22.4 ps, and the ``su_valid``
paths no longer appear among the worst five.
