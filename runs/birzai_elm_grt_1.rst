.. ============================================================================
.. birzai_elm_grt_1.rst : top tree and global route on early slice views
.. ============================================================================

==================================================
birzai_elm global route 1: tree levels and repair
==================================================

1 Result
========

The top went from synthesis through its clock tree and global route on
slice views written from the slice's global route, before the routed
slice existed. The run tried the flow's changes for the top before the
final views arrived. After repair at global route it missed setup at SS
by 26.7 ps and met hold at FF by 3.6 ps, with no overflow. All figures
rest on those early views, so they are estimates.

2 Cause and fix
===============

**Merged response registers.** Synthesis had merged the eight lanes'
copies of each generation bit into one register, which then drove eight
response ports spread over 104 um of the west edge. At global route,
before repair, the worst path ran from one of them:

.. code-block:: text

   Startpoint: rsp_data[5]_reg
   Endpoint: rsp_data[101] (output port clocked by core_clk)
       -116.9   slack (VIOLATED)

The top's synthesis now marks every register that drives an output port
as kept, which leaves 224 response registers where there were 161.

**Router stop in repair.** With the incremental router kept up to date
through repair, repair_timing stopped:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (418, 236) usage=65535 limit=3300

The top now repairs on the first route and routes again afterwards. The
slice keeps the incremental router, which never stopped there.

**Skew behind the clock gates.** The first tree put the registers behind
the drain unit's 16 entry gates later than the ungated ones. With the
tree's levels balanced, the spread of the top's core_clk registers fell
from about 450 to 595 ps to 422 to 541 ps. The slice clock pins still came 20 to
120 ps after their target, because the taps were chosen with 0.1 ps/um of
wire where the repeated tap wires took about 0.4. The top now counts 0.4.

3 Figures
=========

The following table gives the top's core_clk register arrivals at SS on
estimated wires after the tree, without the slices' own pins.

==========================  ==============  ==============
Figure                      First tree      Balanced levels
==========================  ==============  ==============
Earliest register           about 450 ps    422.0 ps
Latest register             594.6 ps        541.4 ps
Mean                        about 538 ps    489.8 ps
Slice core_clk pins         366 to 434 ps   313 to 413 ps
==========================  ==============  ==============

The first tree's earliest register is read from a histogram in 25 ps
bins, as its arrival list was not kept. The next table gives timing by
stage of the balanced run.

=============================  ===========  ==========  =========
Stage                          Setup WNS    Setup TNS   Hold WNS
=============================  ===========  ==========  =========
placement, ideal clocks        -39.4 ps     -46.3 ps    not run
tree, before repair            -163.2 ps    -2,869 ps   -98.7 ps
tree, after repair             -20.1 ps     -193.9 ps   +9.9 ps
global route, before repair    -107.6 ps    -1,539 ps   -1.7 ps
global route, after repair     -26.7 ps     -65.0 ps    +3.6 ps
=============================  ===========  ==========  =========

The worst paths after repair run from the drain unit's read pointer to
the update response register (-26.7 ps) and from scan_in[5] to a response
register's scan input (-15.7 ps), whose chain starts far from its pin.
The tap delay of 0.4 ps/um is not yet tried.
