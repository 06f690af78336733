.. ============================================================================
.. birzai_elm_place_1.rst : first top placements on the slice views
.. ============================================================================

==========================================
birzai_elm placement 1: scan tails and ring
==========================================

1 Result
========

The top was placed four times on the slice's abstract and timing views
from slice placement. The first three runs found faults in the scan
stitching and the slice's ring pins. The fourth met placed timing at SS
with 11.0 ps to spare and no negative slack. All top figures rest on slice
views with ideal clocks and estimated wires, so they are estimates.

2 Cause and fix
===============

**Scan tails in the middle of the spine.** Each top chain runs through the
top's own flops and then into its slice's two chains. The first stitching
ended every top segment near the middle of the die, as in a slice, so the
wire to the slice's ``scan_in[0]`` crossed half the spine:

.. code-block:: text

   u_slice4/scan_in[0]                    90.00  866.33 -776.33 (VIOLATED)
   u_slice0/scan_in[0]                    90.00  680.69 -590.69 (VIOLATED)

The segment now runs out through the flops farther from the slice pin
and back through the nearer ones, and ends beside the pin.

**Buffers left on the scan input nets.** Timing-driven global placement
buffers the net from each ``scan_in`` port to its slice before stitching.
The stitching moved the slice pin's load, which was that buffer beside
the south edge, so the tail went down to the pin row and back up:

.. code-block:: text

   wire43980 276.102 3.51
   wire13294 311.202 1.35
   wire43968 310.122 121.5
                             -42.7   slack (VIOLATED)

The stitching now follows the port net through its buffers to the real
loads and removes the buffers.

**Ring nets across the slice row.** The slice's ring pins were spread over
its whole short edges. Ring nets between the head and the south slices
were estimated straight across a slice, where no buffer can stand, and
38 repair buffers were left with inputs up to 119 ps:

.. code-block:: text

   wire43820/A                            90.00  119.01  -29.01 (VIOLATED)
   wire43820 at 129.114 51.57 net net43811 from wire43821 at 248.184 51.3

The ring pins now lie between the RAM row and the spine, as the plan
gives, so the ring runs through the spine and the channel ends.

3 Figures
=========

The following table gives the four runs at SS.

===  ======================  ===========  ========  =================  ======
Run  Fault fixed before it   Worst slack  TNS       Transition misses  Cells
===  ======================  ===========  ========  =================  ======
1                            -11.8 ps     -23.2 ps  94, worst 866 ps   32,705
2    scan tails              -42.7 ps     -52.7 ps  45, worst 158 ps   32,859
3    buffers on scan inputs  -1.4 ps      -1.4 ps   38, worst 119 ps   32,785
4    slice ring pins         +11.0 ps     0.0 ps    51, worst 132 ps   32,805
===  ======================  ===========  ========  =================  ======

Every run had 8 scan chains of 527 or 528 top flops, each ahead of its
slice's two chains, a design area of about 91,800 um2 with the slices
(64% of the core), 0.3 to 0.4% SLVT cells, and a placer estimate of 19 to
20% overflowed routing tiles. The worst path of run 4 leaves slice 4 on
``scan_out[1]`` for the ``scan_out[4]`` pin.

4 Open
======

The ring fix did not clear the transition misses. They are the nets from
the ring head to ``u_slice0/ring_in_data``, which the placer put in the
centre channel at mid height of the south row, between the ring pins on
the south edge and the spine. Each net is estimated straight across
slices 1 and 0, where no repair buffer can stand:

.. code-block:: text

   _17042_ INVx8_ASAP7_75t_R (249.264,49.95)
     load u_slice0/ring_in_data[4] (6.0,6.0)
   wire43671/A                            90.00  131.84  -41.84 (VIOLATED)

The nets are on the 4 ns ring clock and meet timing. The likely fix is a
placement region for the ring head at the west end of the spine, beside
the ring pins of slices 0 and 4, with the ring ports at the south-west
corner. It was not tried.

The placer's overflow estimate counts the slices' blocked layers, and no
global route was run, so the top's real congestion is not known. Hold was
not checked. The shift mode was not timed in the flow.
