.. ============================================================================
.. birzai_elm_pins_1.rst : top lane and completion pins as planned
.. ============================================================================

==========================================================
birzai_elm pins 1: lane and completion pins on M4 and M6
==========================================================

1 Result
========

The top's floorplan now places the 600 lane pins and the 68 completion
pins itself, half on M4 and half on M6, spread over the spine and in lane
order from the south end, and puts ``core_clk`` at the middle of the south
edge. The top was built by ``make`` from synthesis to global route on the
slice and views of the release build (``elm_slice_clean_2``), with the
flow's 4 threads. Synthesis gave the same netlist as
``birzai_elm_clean_1``. The slice's stages were not run, since none of
their inputs changed.

Placed setup at SS went from +3.0 to +18.7 ps, in both builds on a path
from the drain into an update response register. After the global route
stage's repair, setup at SS went from -3.7 to +7.0 ps and hold at FF from
+3.2 to +7.0 ps. Neither global route overflowed. The floorplan check now
holds every group to its layers, spread and lane order, and it fails on
the release placement and on the case ``tests/cases/top_lane_pins_moved.tcl``.

2 Cause and fix
===============

The release flow gave the lanes and completions to the pin placer as
region constraints on the west and east edges, with M4 as its only
horizontal layer. The placer packs pins at its minimum distance of two
tracks near the spot it likes best, so the regions of 103.6 and 57.6 um
were filled only over 57.5 and 6.4 um, and it takes no notice of lanes.
In ``birzai_elm_clean_1`` ``req_valid[0]`` sits at 119.6 um and
``req_data[0]`` at 157.2 um, and the check reads the order as broken at
the south end:

.. code-block:: text

   MISS: pin req_valid[6] of lane 6 on M4 at 119.05 um follows lane 7
   MISS: pin cpl_data[5] of lane 0 on M4 at 140.94 um follows lane 3

The clocks and resets shared one region of 20.2 um around the middle of
the south edge, and the placer put the clocks at its west end (241.8 um),
10 um short of the centre channel that the tree rises through.

The floorplan script now finds each group's ports by name pattern, gives
every bus bit its lane from the group's narrowest bus (the valid bits),
alternates the pins of each lane between M4 and M6, and sets each layer's
pins in lane order onto tracks picked evenly from that layer's free tracks
between the slice rows. Edges, tracks, pin sizes and spacings come from
the block and its layer rules. On M6 the tracks beside the top's strap
pairs are left out, because the straps begin 1.32 um in from the die
edge, and a pin wire on such a track would meet its strap there. That
leaves 1,224 of the 1,330 M6 tracks. In this run's power grid the nearest
M6 pin stands 0.119 um from a strap, against the layer's wide-metal
spacing of 0.072 um.
The strap pitch, offset, width and spacing moved to the top's settings,
from which the power grid script also reads them, so the two cannot part.

The reset pins were first left to the placer, which put ``core_rst_n``
between the two clock pins at one track from each. The script now places
``ring_rst_n``, ``ring_clk``, ``core_clk`` and ``core_rst_n`` from west to
east, four tracks apart, with ``core_clk`` on the M5 track nearest the
middle of the edge.

The floorplan stage printed the placement:

.. code-block:: text

   pins: 300 of req_* rsp_* on M4 from 101.39 to 186.44 um, 8 lanes
   pins: 300 of req_* rsp_* on M6 from 101.39 to 186.45 um, 8 lanes
   pins: 34 of cpl_* on M4 from 101.39 to 186.44 um, 4 lanes
   pins: 34 of cpl_* on M6 from 101.39 to 186.45 um, 4 lanes
   pins: ring_rst_n on M5 at 251.484 um
   pins: ring_clk on M5 at 251.676 um
   pins: core_clk on M5 at 251.868 um
   pins: core_rst_n on M5 at 252.060 um

No part of the plan had to change. The slices' M6 reservation lies over
the slices, which stand 6 um in from the edges, and the pins lie between
the rows. The specification now gives the span, the lane rule, the strap
clearance and the position of ``core_clk`` as figures that the check reads.

3 Floorplan check
=================

``scripts/check_floorplan.tcl`` holds each lane group to its count on
each layer, to the spine, to a span of at least 84 um on each layer and to
lane order, and ``core_clk`` to one M5 track of the middle of the south
edge. On this run's placed top it passed:

.. code-block:: text

   lane pins req_* rsp_* on M4: 300 pins, 101.39 to 186.44 um, 8 lanes in order
   lane pins req_* rsp_* on M6: 300 pins, 101.39 to 186.45 um, 8 lanes in order
   lane pins cpl_* on M4: 34 pins, 101.39 to 186.44 um, 4 lanes in order
   lane pins cpl_* on M6: 34 pins, 101.39 to 186.45 um, 4 lanes in order
   middle pin core_clk: 251.87 um on M5
   check_floorplan: all targets held

On the placed top of ``birzai_elm_clean_1`` it failed with 9 misses, two
of them quoted in section 2. The case ``tests/cases/top_lane_pins_moved.tcl``
turns the west M6 pins end for end, squeezes the west M4 pins into half
their span and moves the east M6 pins to M4. It was run on this run's
placed database, and the check failed on each of the three:

.. code-block:: text

   MISS: pins of req_* rsp_* on M4 span 42.53 um, planned at least 84.00 um
   MISS: pin rsp_data[167] of lane 6 on M6 at 112.21 um follows lane 7
   MISS: 68 pins of cpl_* on M4, planned 34
   MISS: pin cpl_valid[0] of lane 0 on M4 at 122.03 um follows lane 1
   MISS: 0 pins of cpl_* on M6, planned 34
   check_floorplan: 5 misses

``signoff run --early`` on this run's placed top passed its five groups
(SIGNOFF PARTIAL). The case and check commands were the make target's,
with the database named:

.. code-block:: text

   CASE_SOURCE=build/birzai_elm/3_1_gpl.odb CASE_OUT=CASE.odb openroad -no_init -exit tests/cases/top_lane_pins_moved.tcl
   DESIGN=birzai_elm CHECK_DB=CASE.odb openroad -no_init -exit scripts/check_floorplan.tcl

4 Figures
=========

The following table compares the pins of the release build with this
run. Spans are between the first and last pin centre on each layer.

=======================  ===========================  ===========================
Pins                     ``birzai_elm_clean_1``       ``birzai_elm_pins_1``
=======================  ===========================  ===========================
lanes, M4                600, 118.96 to 176.46 um     300, 101.39 to 186.44 um
lanes, M6                none                         300, 101.39 to 186.45 um
lane order               broken                       held on both layers
completions, M4          68, 140.65 to 147.08 um      34, 101.39 to 186.44 um
completions, M6          none                         34, 101.39 to 186.45 um
``core_clk``             241.836 um                   251.868 um
``ring_clk``             241.932 um                   251.676 um
resets                   251.820 and 251.916 um       251.484 and 252.060 um
=======================  ===========================  ===========================

The following table gives the stage figures from the flow's own logs.
Placed timing is at SS on estimated wires with ideal clocks. From the tree
on, the clocks are propagated, and at global route the figures are those
of the stage's report before and after its repair.

====================================  ======================  ======================
Figure                                ``birzai_elm_clean_1``  ``birzai_elm_pins_1``
====================================  ======================  ======================
placed setup at SS, TNS               +3.0 ps, 0.0            +18.7 ps, 0.0
placed cells, repair buffers          35,511, 2,793           35,885, 3,013
placed HPWL                           538,982 um              545,324 um
tree setup at SS                      -28.3 ps                -13.9 ps
tree hold at FF                       +10.5 ps                -10.1 ps
core_clk mean arrival at the tree     504.2 ps                517.4 ps
route setup at SS before repair, TNS  -32.1 ps, -866.9        -104.9 ps, -1,490.4
route hold at FF before repair        +1.2 ps                 -12.2 ps
route setup at SS after repair, TNS   -3.7 ps, -7.2           +7.0 ps, 0.0
route hold at SS, FF after repair     +23.3 ps, +3.2 ps       +28.4 ps, +7.0 ps
overflow, first route and repaired    0, 0                    0, 0
usage of M4, M6 after repair          11.94%, 2.71%           11.74%, 2.52%
cells after repair                    44,749                  44,256
design area                           92,948 um2              92,911 um2
====================================  ======================  ======================

The ordered pins bring each lane's logic together. The 117 cells of each
``elm_lane_in`` now stand at mean heights from 118.4 um (lane 0) to
164.6 um (lane 7), in lane order but for lanes 1 and 2 (129.4 and
128.5 um), where the release had them between 125.1 and 145.8 um in no
order. The port nets of the lanes, from pin to cells, came to 1,160.5 um
against 1,459.2 um. Those of the completions grew from 866.3 to
1,295.0 um. Their pins now spread over 85 um, and the drain's 68 input
registers (``u_drain.east_q``) moved from x 395 to 438 um to x 383 to
407 um, about 100 um from the east edge in both builds, although the
specification has port registers next to their pins. Completion setup
keeps more than 180 ps in both.

The worst path at the tree stage stays a request input
(``req_data[233]`` to ``g_lane[4].u_lane.head_target[1]_reg``), 14.4 ps
better than the release's. The hold miss at FF after the tree lies
between registers of the update dispatcher (its result words into
``credit_return[0]_reg``), on a path that no pin touches. The route
stage's repair closed both.

The setup miss before repair is a path from the drain to an update
response register, which the release met. The tree stage's repair had
left a repeater in the spine at (185.9, 103.7) um driving one at the south
margin at (189.0, 3.5) um, across ``u_slice1``:

.. code-block:: text

     1   38.3   20.8   25.8 1138.6 v wire46258/Y (BUFx6f_ASAP7_75t_L)
     1    1.7   25.6  221.0 1359.6 v wire46257/Y (BUFx6f_ASAP7_75t_L)
                            -104.9   slack (VIOLATED)

The router takes such a net round through the centre channel (record
``birzai_elm_probe_1``), which the placement estimate does not see. The
update pins did not move, and the repeaters came to this spot because the
placement around them changed. After the repair the worst path into that
register was at +7.0 ps, the worst of the design.

The port groups were also read in a separate session on each stage's
database, with the SDC read again and parasitics from the stored global
routes. The following table gives the worst slack of each group.

=====================================  ===========================  ===========================
Port paths                             ``birzai_elm_clean_1``       ``birzai_elm_pins_1``
=====================================  ===========================  ===========================
request inputs, placed setup           +132.0 ps                    +137.6 ps
``req_ready``, placed setup            +292.4 ps                    +280.5 ps
responses, placed setup                +55.9 ps                     +50.6 ps
completions, placed setup              +373.9 ps                    +309.7 ps
request inputs, route setup, hold      -3.0 ps, +3.2 ps             +26.0 ps, -0.1 ps
``req_ready``, route setup, hold       +229.1 ps, +94.9 ps          +287.9 ps, +62.9 ps
responses, route setup, hold           +9.6 ps, +52.4 ps            +4.0 ps, +43.1 ps
completions, route setup, hold         +184.2 ps, +11.2 ps          +182.2 ps, +12.1 ps
=====================================  ===========================  ===========================

The session read the release's whole design as the flow did (setup -3.0
against -3.7 ps, hold at FF +3.2 ps). For this run it read setup +4.0 ps
and hold at FF -0.1 ps, on ``req_data[335]`` into
``g_lane[6].u_lane.g_slot[1].word[47]_reg``, where the flow read +7.0 ps
for both. The port budgets count from a reference register that the SDC
picks at the mean clock arrival when it is read, so a session that reads
it on another database can pick another register. Which of the two
readings sign-off will match is not known until the top is routed.

5 Not run or not checked
========================

* The shift stage, detailed route, ECO, final stage, views, sign-off and
  the own checks were not run, so no routed figure exists. The request
  input hold at FF stands at -0.1 ps in the separate reading of section 4.
* The release's abstract and integration views still carry the old
  placement. The pin table of the integration notes gives this run's
  placement.
* Pin access of the M6 pins was not checked by the detailed router, and
  the strap clearance was measured on the power grid only.
* CI builds the top only to synthesis, so the top's floorplan check runs
  only by ``make check-floorplan-birzai_elm``.
* The comments of the floorplan script were edited after the run. The
  floorplan stage was run again and wrote a database equal to the run's,
  byte for byte, so the later stages stand.
