.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=============================
Birzai-ELM integration notes
=============================

Birzai-ELM is delivered as one hard block, ``birzai_elm``, of 503.766 x
287.820 um on ASAP7. It contains eight copies of the hardened slice
``elm_slice`` (113.940 x 95.310 um) in two rows, with the top logic in a
central spine. The ports, fields and ordering rules are given in the
interface specification, and the design, floorplan and budgets in the
specification. These notes give what a chip integrator needs beyond them.
Both levels pass the project's sign-off. One own check (clock layers)
still fails, and the items that stay open are given in the Birzai-ELM
release 1.0 notes.

1 Pins
======

1.1 Signal pins
---------------

Every signal pin of the top is one shape on the die edge, 0.024 um wide
and 0.084 um long on M4 and M5, and 0.032 um wide and 0.070 um long on
M6. The following table gives the pins as the floorplan places them in
run ``birzai_elm_pins_1``. Positions are pin centres, counted along the
edge from its south end on the west and east edges, and from its west
end on the south edge. No pin lies on the north edge.

===============================  =====================================  =====  ======  ========  ==================
Group                            Ports                                  Edge   Layers  Pins      Position (um)
===============================  =====================================  =====  ======  ========  ==================
request and response lanes       ``req_valid``, ``req_ready``,          west   M4, M6  300, 300  101.4 to 186.4
                                 ``req_data``, ``rsp_valid``,
                                 ``rsp_data``
completions                      ``cpl_valid``, ``cpl_data``            east   M4, M6  34, 34    101.4 to 186.4
update port and update response  ``upd_*``                              south  M5      164       226.1 to 241.7
resets and clocks                ``ring_rst_n``, ``ring_clk``,          south  M5      4         251.484, 251.676,
                                 ``core_clk``, ``core_rst_n``                                    251.868, 252.060
register ring                    ``ring_in_*``, ``ring_out_*``          south  M5      96        262.0 to 271.1
test                             ``scan_en``, ``test_mode``,            south  M5      18        292.2 to 312.3
                                 ``scan_in``, ``scan_out``
===============================  =====================================  =====  ======  ========  ==================

Each request lane has its own stretch of the west edge, with lane 0 at
the south end, and its pins alternate between M4 and M6 within it. Bit b
of ``req_data`` belongs to lane b / 48 and bit b of ``rsp_data`` to lane
b / 24. The following table gives the stretches.

====  ==============  ====  ==============
Lane  Position (um)   Lane  Position (um)
====  ==============  ====  ==============
0     101.4 to 111.9  4     144.1 to 154.6
1     111.9 to 122.5  5     154.6 to 165.1
2     122.7 to 133.3  6     165.3 to 175.9
3     133.2 to 143.8  7     175.9 to 186.4
====  ==============  ====  ==============

The completion ports lie on the east edge in the same way, bit b of
``cpl_data`` in port b / 16. The following table gives their stretches.

====  ==============
Port  Position (um)
====  ==============
0     101.4 to 122.0
1     122.0 to 142.7
2     145.1 to 165.8
3     165.8 to 186.4
====  ==============

The abstract of release 1.0 (run ``birzai_elm_clean_1``) was written
before this placement. It has all 600 lane pins on M4 from 118.9 to
176.5 um in no lane order, the 68 completion pins on M4 from 140.6 to
147.1 um, the clocks at 241.8 um and the resets at 251.8 um. The
placement above reaches the abstract with the next build of the top.

The slice, as its abstract shows it in the R0 orientation, has every
signal pin on its north edge on M5, facing the spine, except the ring. The
ring enters on the west edge and leaves on the east edge, both on M4, at
55.3 to 59.8 um. The north row of slices is placed R180, so every slice
faces the spine.

1.2 Supply pins and layers
--------------------------

The block has one supply, ``VDD`` with ``VSS``. Its supply pins are 63
``VDD`` and 64 ``VSS`` straps on M9, 2.0 um wide, running the full height
of the block. The straps of the two nets alternate 3.936 um apart, from a
``VSS`` strap at x = 5.898 um, so each net's straps repeat every 7.872 um.
Signals are routed on M1 to M7, and M8 and M9 carry the power mesh. The abstract obstructs every layer over the
whole block, M9 included, so no chip signal crosses the block.

The slice's supply pins are 12 pairs of ``VDD`` and ``VSS`` straps on M6,
running east to west. Its abstract obstructs M1 to M5 over the whole slice
and leaves one third of the M6 tracks open, in bands between the strap
pairs, for the top's routing.

2 Clocks
========

The block has two asynchronous clocks, both entering on the south edge.
The following table gives them.

============  ======  ====================================================
Clock         Period  Logic
============  ======  ====================================================
``core_clk``  943 ps  lanes, crossbars, slices, drain unit, update dispatch
``ring_clk``  4.0 ns  register ring nodes
============  ======  ====================================================

The clock reaches the registers through the block's own trees, and the
slice registers through the top's tree and the slice's. The following
table gives the arrival at the block's registers, RAM clock pins included,
after an edge at the clock pin, with the grade derates and 5% OCV of each
corner: the earliest early arrival, the latest late arrival and the mean
late arrival at the top's own registers. It comes from a flat timing
session on sign-off's netlists and parasitics of both levels
(``scripts/clock_arrivals.tcl``, run ``birzai_elm_clean_1`` of release 1.0).

============  ======  ============  ============  ==============================
Clock         Corner  Earliest      Latest        Mean at the top's registers
============  ======  ============  ============  ==============================
``core_clk``  SS      371.9 ps      525.3 ps      483.9 ps
``core_clk``  TT      278.1 ps      384.3 ps      345.0 ps
``core_clk``  FF      218.4 ps      318.6 ps      279.9 ps
``ring_clk``  SS      411.3 ps      537.3 ps      503.6 ps
``ring_clk``  TT      306.6 ps      389.4 ps      354.6 ps
``ring_clk``  FF      237.4 ps      320.1 ps      282.7 ps
============  ======  ============  ============  ==============================

The port budgets of section 4 count from the mean arrival at the top's own
registers, which the last column gives. A chip register that
exchanges data with the block should therefore be clocked about that much
after the edge at the block's clock pin. The top's timing models give
the earliest and latest arrival too, without the delay of a driving cell
at the clock pin (section 7.2).

The chip must bring each clock to its pin with a transition of at most
60 ps, the grade's limit on clock nets. In scan shift both clock ports
must be driven from one tester clock of 10 ns.

3 Resets
========

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each passes a two-flop synchronizer of its own clock at the top and
is then distributed as a synchronous reset, registered once more at every
slice. Both clocks must run while either reset is asserted. The following
table gives the minimum lengths from the interface specification (section
1.2) and the first accepted transfer after release.

================  ===============================  ====================================
Reset             Minimum low time                 Ready after release
================  ===============================  ====================================
``core_rst_n``    16 ``core_clk`` cycles and 3     ``req_ready`` and ``upd_ready`` high
                  ``ring_clk`` cycles, whichever   within 4 ``core_clk`` cycles
                  is longer
``ring_rst_n``    6 ``ring_clk`` cycles            new ring access after 2
                                                   ``ring_clk`` cycles
================  ===============================  ====================================

The two resets may be asserted and released in either order, alone or
together. A core reset alone empties every tree, the drain table and the
generation counters, and discards every lookup and update in flight
without a response. The requesters and the memory controller must be reset
with the core domain, or be idle, because the block cannot tell a
completion of a grant from before the reset from a later one. A ring reset
alone drops the flit in flight and leaves the core domain running. While
the core domain is in reset, every ring access to a core register is
answered with an error, so a ring access never hangs.

4 What the chip must give the block
===================================

Beyond the clocks and resets above, the chip must meet the port budgets,
respect the flow rules of the ports and feed the supply. The port delays
count from the mean clock arrival at the top's port registers (section 2).
The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and a
4 fF load on each output. The following table gives the delay outside the
block that each group allows.

===============================  =====  ======  ======
Group                            Edge   Clock   Delay
===============================  =====  ======  ======
request and response lanes       west   core    420 ps
completions                      east   core    380 ps
update port and update response  south  core    330 ps
register ring                    south  ring    2.0 ns
scan, in functional mode         south  core    100 ps
scan, in shift                   south  tester  3.0 ns
===============================  =====  ======  ======

The response lanes have no ready. A requester must reserve room for a
response before it sends the request. A memory controller must never
retire more grants of a generation than it has received, and one that
withholds completions stalls every lane once 65,408 grants of the current
generation are outstanding. In functional mode ``scan_en`` and
``test_mode`` must be held at 0.

5 Power
=======

5.1 IR drop
-----------

Static IR drop is at most 2% per rail from the bumps (section 5.2) to any
cell, shared out between the levels, because their drops add. The
following table gives the shares, which are the sign-off limits of each
level. The drop of the chip grid up to the bumps is outside this budget.

===========================  ===========
Part                         Drop limit
===========================  ===========
top grid, bumps to slices    1.5%
inside a slice               0.5%
===========================  ===========

The analysis counts 6 mW for each ``fakeram7_64x256`` and 4 mW for each
``fakeram_256x64``, 112 mW for the 24 RAMs.

5.2 Bump map
------------

The chip must feed the block from a flip-chip bump array in which each
rail's bumps stand on a 50 um square lattice and the VSS lattice is
shifted by 25 um in both axes from the VDD lattice. The bumps then lie in
rows 25 um apart, each row of one rail, and a bump is 35.4 um from its
nearest neighbours of the other rail. Each bump pad must join every M9
strap of its net that it covers. The following table gives the map that
the block's IR analysis assumes, with positions from the south-west corner
of the block's outline.

=====================  ================================================
Item                   Value
=====================  ================================================
bump pad               16 x 16 um
pitch of each rail     50 um in x and in y
rows                   11, 25 um apart, from y = 18.91 um
rails of the rows      VDD in the south row, then VSS and VDD in turn
first VDD bump         (51.9, 18.91) um, 9 a row in 6 rows
first VSS bump         (26.9, 43.91) um, 10 a row in 5 rows
bumps                  54 VDD, 50 VSS
=====================  ================================================

The rows are centred in the height of the block, and every pad lies
wholly inside the outline. The analysis draws each slice's current on the
slice's midline, so the columns are placed to put a VDD column 11.1 to
13.0 um from every midline on one side and a VSS column 12.0 to 13.9 um
from it on the other. Because a net's M9 straps repeat every 7.872 um, a
pad covers one or two of them wherever it lies. The same array moved
12.5 um west, which puts each slice midline on a column, read 1.31% (VDD)
and 1.36% (VSS) in run ``birzai_elm_ir_2``. A bump array that is sparser
than this one, or placed otherwise on the block, needs an analysis of its
own, for which ``scripts/supply_sources.tcl`` takes the first VDD bump in
``BUMP_ORIGIN``.

5.3 Feed points
---------------

The block's IR analysis holds the supply at the V8 arrays under each pad,
where an M9 strap of the bump's net crosses an M8 strap of the same net
and both lie wholly under the pad. ``scripts/supply_sources.tcl`` writes
these feed points from the power grid and the bump map, 224 for VDD and
216 for VSS, and fails when a pad covers no strap of its net. The
sign-off configuration holds the points that it wrote from the grid of
the flow.

The following table gives the static drop of the top grid by feeding.
The release 1.0 grid has M9 pairs every 20.992 um and M8 pairs every
10.8 um, and the current grid is the one of section 1.2. Each drop is the
worst over the top's cells and the slices' supply pins.

=======================  ===========  ========  ==============  ==============  ======================
Feeding                  Grid         Points    VDD             VSS             Run
=======================  ===========  ========  ==============  ==============  ======================
every M9 strap, 21.6 um  release 1.0  299, 336  8.14 mV, 1.16%  8.43 mV, 1.20%  ``birzai_elm_clean_1``
bump map                 release 1.0  48, 42    41.5 mV, 5.93%  29.2 mV, 4.17%  ``birzai_elm_ir_2``
bump map                 current      224, 216  8.82 mV, 1.26%  9.36 mV, 1.34%  ``birzai_elm_ir_2``
=======================  ===========  ========  ==============  ==============  ======================

On the release 1.0 grid, 18 VDD and 20 VSS pads of the map cover no
strap of their net. The figures of the current grid are for a copy of the
release 1.0 database with its supply grid rebuilt by the flow's power grid
script.

6 Scan
======

The block has full scan with eight chains, on ``scan_in[7:0]`` and
``scan_out[7:0]``. Chain i passes through the two chains of slice i and
then through the top's own flops of that chain. Shift runs at 100 MHz with
``scan_en`` and ``test_mode`` both 1. Clock gates take
``test_mode | scan_en`` as their test enable, and the chains cross between
the clock domains through lockup latches. RAM contents are neither scanned
nor reset.

7 Hand-off views
================

7.1 Views and corners
---------------------

``make views`` builds every view from the final databases of both levels
and the committed files, without running a flow stage. The views of a
level lie in ``build/<level>/views/``, and the folders of both levels
together are self-contained. The following table lists them.

=====================  =====================================  =====================
View                   File                                   Covers
=====================  =====================================  =====================
layout (GDS)           ``<level>.gds``                        the top holds the
                                                              slice's GDS
abstract (LEF)         ``<level>.lef``                        all corners
timing model           ``<level>_slow.lib``,                  SS 0.63 V 100 C,
(Liberty)              ``<level>_typical.lib``,               TT 0.70 V 25 C,
                       ``<level>_fast.lib``                   FF 0.77 V 0 C
netlist                ``<level>.v``                          all corners, with
                                                              scan chains
parasitics (SPEF)      ``<level>_slow.spef``,                 one extraction
                       ``<level>_typical.spef``,              under each corner's
                       ``<level>_fast.spef``                  name
constraints (SDC)      ``<level>_<mode>_<corner>.sdc``        one mode (``func``,
                                                              ``shift``) at one
                                                              corner
flat exceptions        ``birzai_elm_flat_<mode>.sdc``         the slices' own
(SDC, top only)                                               exceptions in a flat
                                                              run
grade set-up           ``grade.tcl``                          the corner given
                                                              when it is read
=====================  =====================================  =====================

The ASAP7 platform has one extraction rule set, of one corner, so the
SPEF of every corner is the final extraction of the level copied under
the corner's name, and wire RC does not change between corners.

7.2 Timing models
-----------------

Each timing model is written in a session of its own corner, from the
functional SDC without a driving cell on the clock ports, because the
model would add that cell's delay to every arc. The top's models are
written with the slice's model of the same corner.

The model writer leaves out the grade derates and OCV, so the session
times the level's boundary with and without them and moves each setup,
hold and output arc by the difference. The clock tree figures
(``min_clock_tree_path``, ``max_clock_tree_path``) are replaced by the
session's derated earliest and latest arrival over every register, which
at the top counts each slice's own tree from the slice's model. The
models therefore carry the derates of their corner and are timed without
further derates (section 7.4). Each output has two arcs from its clock
pin, one for the latest arrival and one, marked ``sdf_cond : "early"``,
for the earliest. OpenSTA takes the later arc for setup and the earlier
for hold. The output tables are indexed by the load alone, and the SDC's
4 fF is not counted in them. The derates are exact at 4 fF, and at SS a
late arc reads about 0.24 ps early for each fF above it.

The following table gives the rising ``core_clk`` insertion of the top's
models, earliest and latest (run ``views_3``). The latest arrival is at
a slice register. The figures leave out the driving cell of the clock
pin, which the flat figures of section 2 include.

======  ========  ========
Corner  Earliest  Latest
======  ========  ========
SS      357.1 ps  503.8 ps
TT      268.9 ps  371.8 ps
FF      211.6 ps  310.2 ps
======  ========  ========

7.3 Constraints
---------------

The SDCs are generated by ``flow/views_sdc.tcl`` from the project's SDC
of the level and mode. Each is read as the flow reads it, on the final
database and its parasitics at one corner, and written out with every
object named and every port delay resolved to a number. The files read
no other file. The derates and transition limits are left to
``grade.tcl`` of the same folder, which must be read after the SDC with
the corner set, as the header of each SDC states.

The project's port budgets count from the clock arrival at a reference
register, the level's own register nearest the mean arrival. OpenSTA takes
that register's late arrival for a ``-max`` delay and its early arrival
for a ``-min`` delay. In the generated SDC each input delay is its budget
plus that arrival and each output delay its budget less it, both against
the ideal clock edge. The arrivals differ by corner, so each corner has
its own file. The following table gives the reference arrivals of the
top's functional mode, as the header of each file lists them.

======  ============  ======================================  ==========  ==========
Corner  Clock         Reference register                      Late        Early
======  ============  ======================================  ==========  ==========
SS      ``core_clk``  ``rsp_data[50]_reg``                    483.374 ps  397.578 ps
SS      ``ring_clk``  ``u_ring_head.saved_node[0]_reg``       503.699 ps  418.678 ps
TT      ``core_clk``  ``rsp_data[42]_reg``                    344.656 ps  298.899 ps
TT      ``ring_clk``  ``ring_out_data[34]_reg``               354.753 ps  311.738 ps
FF      ``core_clk``  ``g_result[7].u_result_pipe.q[3]_reg``  279.782 ps  236.980 ps
FF      ``ring_clk``  ``u_ring_head.in_data[20]_reg``         282.803 ps  241.701 ps
======  ============  ======================================  ==========  ==========

A session for one level and mode reads the files in this order, shown
for the top at SS:

.. code-block:: tcl

   read_liberty ...                  ;# kit cells and RAMs of one corner
   read_liberty elm_slice/elm_slice_slow.lib
   read_verilog birzai_elm/birzai_elm.v
   link_design birzai_elm
   read_spef birzai_elm/birzai_elm_slow.spef
   read_sdc birzai_elm/birzai_elm_func_slow.sdc
   set ::env(FLOW_CORNER) slow       ;# slow, typical or fast
   source birzai_elm/grade.tcl

The header of each SDC also gives the worst setup and hold slack that
the flow's session read with it, which such a session must repeat.

7.4 Grade set-up script
-----------------------

``grade.tcl`` sets the long-life grade for one corner. It needs no file of
the project and runs in OpenSTA or OpenROAD on the kit's Liberty files in
``$FLOW_HOME/platforms/asap7/lib/NLDM``. It must be read after the Liberty
files and the clocks. The corner is taken from the first of
``SIGNOFF_ROLE``, ``SIGNOFF_CORNER``, the Tcl variable ``flow_corner`` and
``FLOW_CORNER`` that is set, and the script stops with an error when none
is. It applies these settings to every cell in the session:

* 5% early and late derates on cells and nets at every corner,
* a further 4% late on data cells and 6% late on clock cells at SS,
* a further 3% early on clock cells at FF,
* 10% early and late on the RAM cells, which have a typical view only,
  and the 4% data addition on top at SS,
* a derate of 1.0 on the cells of hardened blocks' timing models, found
  by their clock tree path arcs, because those models carry their
  corner's derates already (section 7.2),
* a maximum transition of 90 ps, and 60 ps on clock paths.

Clock uncertainty is set by the SDCs, 28 ps for setup and 8 ps for hold.
A session that loads several corners gets the derates of the one corner
named at all of them, because OpenSTA holds derates per mode, not per
corner. Each corner must therefore be timed in a session of its own, as
sign-off times it.

A chip session that reads the block's model and then ``grade.tcl``
therefore times the block's arcs as the block's own timing gives them. The
top's own flow and its sign-off read the slice's models in the same way.
A sign-off check that holds every cell to a 5% derate sees the model's
cell at 1.0 and needs the reason written down, as the top's sign-off
configuration gives it for the slice (``timing.depth_derates``). Before
this set-up, the top derated the slice's clock-to-output arcs a second
time, by 9% late and 5% early at SS and 5% each way at TT and FF (run
``views_3``).

7.5 Flat timing
---------------

A flat run of the top reads both levels' netlists, the top's SPEF and the
slice's SPEF under each slice copy, then the top's SDC of the mode and
corner, then ``birzai_elm_flat_<mode>.sdc`` and last ``grade.tcl``. The
flat SDC holds the slice's own exceptions for each of the eight copies,
named from the top, as the project's flat check applies them
(``scripts/flat_timing.tcl``). The slice's scan shift constraints hold no
exception, so the shift file sets none. The port delays of such a run are
those of the top's SDC, counted from the top's own registers, whereas the
project's flat check measures its reference on the flat design.

.. code-block:: tcl

   read_liberty ...                  ;# kit cells and RAMs of one corner
   read_verilog elm_slice/elm_slice.v
   read_verilog birzai_elm/birzai_elm.v
   link_design birzai_elm
   read_spef birzai_elm/birzai_elm_slow.spef
   foreach slice [get_cells -filter "ref_name == elm_slice"] {
       read_spef -path [get_full_name $slice] elm_slice/elm_slice_slow.spef
   }
   read_sdc birzai_elm/birzai_elm_func_slow.sdc
   read_sdc birzai_elm/birzai_elm_flat_func.sdc
   set ::env(FLOW_CORNER) slow
   source birzai_elm/grade.tcl

7.6 View checks
---------------

``make check-views`` copies both views folders into a temporary folder
and reads every view back from there once, with the tool that uses it and
only the kit's files beside it. The GDS is read in KLayout against the
abstract's outline, the abstract in OpenROAD against the netlist's ports
and the models' pins, and the netlist, parasitics, each SDC and
``grade.tcl`` in OpenROAD's OpenSTA at each corner, where the worst setup
and hold slack must repeat the figures of the SDC's header within 0.15 ps.
The flat runs of section 7.5 are read at SS and FF in functional mode and
at SS in shift mode. A name in any SDC that matches nothing fails the
check.

The check also compares each level's timing model with the level's own
timing. It times the model under a one-instance wrapper and the level's
final database with its SPEF, both with every port at 0 against its clock,
and fails where a figure differs by more than 5 ps. At the top, the
level's own timing reads the slices from their models. The following
table gives the largest difference, model less layout, in each group of
boundary figures (run ``views_3``). Input figures are the setup and hold
margins against the clock pin, output figures the arrival after the clock
edge at the 4 fF load, and insertion the earliest and latest clock
arrival at the level's registers.

=========================  =======  =======  =======  =======  =======  =======
Group                      Slice    Slice    Slice    Top      Top      Top
                           SS       TT       FF       SS       TT       FF
=========================  =======  =======  =======  =======  =======  =======
input setup                0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps
input hold                 0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps
output, late               -0.9 ps  -0.8 ps  -0.8 ps  -1.0 ps  -1.0 ps  -0.9 ps
output, early              -0.9 ps  -0.8 ps  -0.8 ps  -1.0 ps  -1.0 ps  -0.9 ps
core_clk insertion, early  0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps
core_clk insertion, late   0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps
ring_clk insertion, early  0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps
ring_clk insertion, late   0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps   0.0 ps
=========================  =======  =======  =======  =======  =======  =======

Every figure is within the margin at every corner.

8 Estimates and open items
==========================

The following figures and views rest on estimates or are open.

* The RAMs have a typical view only, taken with a 10% derate at every
  corner. Every figure that crosses a RAM, the critical lookup path and
  the latest ``core_clk`` insertion included, is an estimate.
* The RAM cells have no layout in the kit, so they are empty cells in both
  GDS files.
* Wire RC is the same at every corner (section 7.1).
* The top's layout of release 1.0 was built while its flow derated the
  slice model's clock-to-output arcs a second time (section 7.4). Its
  views are written and timed without that derate, but its flow stages
  have not been run again since.
* An update closes its slice to lookups for 16 to 1,231 ``core_clk``
  cycles by kind and position (interface specification, section 3.5), so
  lookups of the hosts of that slice wait meanwhile.
* Eight lookups a cycle are reached only when the eight lane heads target
  different slices. The slice of a host is fixed by its SPID.
* A completion of a generation that is not live, or with a count above
  its counter, is dropped and flagged in the top error register.
