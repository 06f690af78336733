.. ===========================================================================
.. plan.rst : specification, floorplan and clocking
.. ===========================================================================

==========================
Birzai-ELM specification
==========================

Birzai-ELM is the extent list manager of a CXL 3 fabric-attached memory
device. It checks each host read and write against the dynamic-capacity
extents that the fabric manager has given to the host's source port ID
(SPID), and it applies the adds and releases of those extents that device
firmware relays. The design has two levels. The slice ``elm_slice`` holds
the extents of the hosts whose SPID maps to it, is hardened once and is
placed eight times. The top ``birzai_elm`` holds the lanes, the crossbars,
the update dispatch, the drain unit and the register ring head in a
central spine. The core clock is 943 ps (1.06 GHz) and the ring clock is
4 ns. The block is closed on ASAP7 at long-life grade.

Ports, fields, encodings and ordering rules are given in the interface
specification, which wins wherever this document differs from it. This
document gives the design behind them, its floorplan, clocking and power,
and the derivation of its sizes and budgets.

1 Units
=======

The following table lists the units of the top level.

==================  =======================================================
Unit                Function
==================  =======================================================
``elm_lane_in``     two-entry lane buffer at the west edge, slice decode
``elm_req_alloc``   one round-robin arbiter and one 8:1 lane mux per slice
``elm_spine_pipe``  transport registers between the west end and each slice
``elm_rsp_merge``   lane select, generation stamp, grant count, lane output
``elm_drain``       generation, outstanding-grant counters, drain table
update dispatch     holding register, checks, dispatch, result registers
ring head           ring node 0, top registers, hop count and node restore
==================  =======================================================

The following table lists the units of the slice.

=====================  =======================================================
Unit                   Function
=====================  =======================================================
``elm_lookup_pipe``    stage registers, lane and tag carried with the lookup
``elm_node_compare``   seven 34-bit compares and child select, ten instances
``elm_tree_regs``      first key, root and second level in clock-gated flops
``elm_sram_node``      wrapper of one ``fakeram7_64x256``
``elm_sram_rec``       wrapper of one ``fakeram_256x64``, two instances
``elm_record_check``   SPID match, range and permission checks, status
``elm_update_engine``  one update at a time, stall, search, shift, marker
``elm_slice_ring``     ring node, slice registers, core and ring handshake
=====================  =======================================================

2 Lookup pipeline
=================

2.1 Stages
----------

A request is sampled into its lane buffer at edge 0. The following table
gives the edge at which each stage register is loaded, with the logic in
front of it, for a lookup that meets no contention. A RAM that latches its
address at an edge counts as the stage register of that edge.

=====  ============  ====================  ==========================================
Edge   Stage         Unit                  Logic before the edge
=====  ============  ====================  ==========================================
0      lane in       ``elm_lane_in``       request handshake
1      allocate      ``elm_req_alloc``     SPID fold, arbiter and 8:1 mux per slice
2      spine         ``elm_spine_pipe``    transport, register halfway to the slice
3      slice in      ``elm_lookup_pipe``   slice input register (``lk_*`` sampled)
4      root          ``elm_node_compare``  compares against the root keys, child c0,
                                           compares against all eight second-level
                                           nodes
5      second level  ``elm_lookup_pipe``   result of node c0 selected, child c1,
                                           node RAM latches row {c0, c1}
6      leaf parent   ``elm_node_compare``  node RAM data, compares, child c2,
                                           record RAM latches address {c0, c1, c2}
7      record        ``elm_record_check``  record RAM data, checks, result register
8      spine         ``elm_spine_pipe``    transport (``res_*`` sampled)
9      merge         ``elm_rsp_merge``     lane select, generation stamp, grant count
10     port                                ``rsp_valid`` sampled by the requester
=====  ============  ====================  ==========================================

The response is therefore sampled 10 cycles after the request, against
the specification's limit of 13 cycles. The three spare cycles are held
back for spine transport that placement may show to be needed. Using one
changes the latency fixed in the interface specification (section 3.1),
so it is a change of the interface.

A lookup takes the same number of cycles whichever slice it visits, so
that responses from different slices cannot meet on one lane. Every slice
has one transport register in each direction, placed halfway along its
route, so near slices need no padding register. The farthest slice pin is about 441 um from the west
end (section 8.3), and the transport registers split that route into
segments of about 220 um.

2.2 Compare and floor
---------------------

Each compare stage counts the valid keys of its node that are not above
the 34-bit lookup key ``{SPID, block}``, and that count is the child
index. A slot takes part only when it is valid, because the maximum key
``{12'hFFF, 22'h3FFFFF}`` is a legal lookup key and would otherwise match
a stale or empty slot.

The second level is compared in the root stage for all eight nodes at
once (63 compares), so the second stage only selects the count of node
c0. This keeps the wide 8:1 key select out of the path into the node RAM
address.

A record holds no SPID, so each stage also carries the floor key, which is
the key of the position reached so far. A stage whose child is 0 passes on
the floor from the stage above it, and the first-key register gives the
floor when the root child is 0. The record stage grants only when the
floor equals ``{SPID, base}`` of the record read, the block is not above
its end, and the permission allows the opcode. The leaf-parent stage
selects its floor beside the record address and ends it in flops, so the
floor select does not lengthen the node RAM to record RAM path.

2.3 Stalls
----------

A lane stalls only for the reasons in the interface specification
(section 3.1). With the eight lane heads on eight different slices, all
eight arbiters grant in each cycle, which gives eight lookups a cycle
between updates.

3 Tree and memories
===================

3.1 Memories
------------

Each slice contains three RAMs. The following table gives their use.

===================  =====  ========  ========================================
Macro                Count  Rows      Row contents
===================  =====  ========  ========================================
``fakeram7_64x256``  1      64 x 256  seven 34-bit keys (238 bits) and
                                      18 spare bits, 7 of them slot valid bits
``fakeram_256x64``   2      256 x 64  one extent record
===================  =====  ========  ========================================

The following table gives the 64-bit extent record.

=======  =================  ================================
Bits     Field              Meaning
=======  =================  ================================
[11:0]   tag handle         extent tag handle
[17:12]  record generation  add sequence number of the slice
[19:18]  permission         bit 0 read, bit 1 write
[41:20]  end                last 2 MB block, inclusive
[63:42]  base               first 2 MB block
=======  =================  ================================

3.2 Dense layout
----------------

The tree has fanout 8 and three levels, so it holds 8^3 = 512 extents.
Its shape is implicit. The extents of a slice are kept sorted by key at
positions 0 to count - 1, where count is a 10-bit register. The record of
position p is at record address p, which is ``{c0, c1, c2}`` of a lookup
that reaches it (record RAM ``p[8]``, row ``p[7:0]``). The following table
gives where the key of position p is held.

=========================  =============================================
Position                   Key held in
=========================  =============================================
p = 0                      first-key register
p mod 64 = 0, p > 0        root, slot p / 64
p mod 8 = 0, p mod 64 > 0  second-level node p / 64, slot (p mod 64) / 8
p mod 8 > 0                node RAM row p / 8, slot p mod 8
=========================  =============================================

The root and the second level hold 7 + 8 x 7 = 63 keys, or 2,142 flops,
and the first-key register 34 more. An add at position p moves positions
p to count - 1 up by one, and a release of position p moves positions
p + 1 to count - 1 down by one. Keys cross between the RAM rows and the
flop levels as they move.

3.3 Validity
------------

Position p is valid when p < count. Validity is held in flops that reset
clears, never in RAM contents alone, because RAM contents are random after
power-up, reset or scan. There are 64 row valid flops, and flop r is set
when 8r < count. It qualifies the flop key of position 8r and node RAM
row r together. The 7 slot valid bits stored in a row are used only while
its row valid flop is set. The row valid flops are written from the new
count when an update finishes, after the rows have been written in full.
The key flops have no reset, because a row valid flop qualifies each use.
A lookup that reaches an invalid row or slot is denied.

3.4 Fanout
----------

The fanout is a parameter of the slice RTL. At fanout F (6 to 8) the tree
holds F^3 extents (216, 343 or 512), and the RAMs keep their sizes. The
fanout is set at the first synthesis to the value whose slice comes
nearest to 21,000 cells, and the planned value is 8.

4 Update engine
===============

Each slice has one update engine, and updates of one slice are performed
one at a time. The following table gives the steps of one update and the
cycles that each takes.

======  ====================================================  ===============
Step    Action                                                Cycles
======  ====================================================  ===============
stall   ``stall`` rises, and the top stops allocating to the  0
        slice
wait    lookups sampled up to 3 edges after ``stall`` rose    7
        leave the pipeline
search  the base key and the end key pass the lookup          8
        pipeline as probes, which give the position and
        show existence (release) or overlap and room (add),
        and the engine decides
shift   records above the position move up (add) or down      2 a record,
        (release), and an add writes its new record           1 a new record
rows    the node rows from the position on are rebuilt in     3 a row
        the new order, with the flop keys of their positions
finish  count and the row valid flops are updated, the        1
        result goes out as ``sd_valid`` or, for a successful
        release, as ``res_marker``, and ``stall`` falls
======  ====================================================  ===============

An update that ends in error skips the shift and the rows. The closed time
of each kind of update follows from this table and is given in the
interface specification (section 3.5).

Because the tree is quiet while it changes, each lookup sees it wholly
before or wholly after an update, and no bypass path exists. The marker
leaves after the result of the last lookup that saw the old tree.

The longest update is an add at position 0 of a slice that holds 511
extents, or the release of position 0 of a full slice. It moves 511
records and rebuilds all 64 node rows. The RAMs are single port, so a
record takes two cycles (read, then write) and a row three (read, build,
write). The records then take 2 x 511 = 1,022 cycles and the rows
3 x 64 = 192 cycles. The wait and the search take 15 cycles, the add's
new record one and the finish one, so the add closes the slice for 1,231
cycles and the release for 1,230, against the limit of 2,048 cycles in the
interface specification (section 3.3).

5 Generation and drain
======================

The drain unit sits at the west end of the spine beside the response
merge, because a grant is counted in the cycle in which it is stamped. It
holds the 9-bit generation, 32 outstanding-grant counters of 16 bits
indexed by ``generation[4:0]``, and the 16-entry drain table. At most 17
generations are live, so no two live generations share a counter.
Completions enter on the east edge and are carried west along the spine
to the drain unit. The rules for stamping, draining, credits and the
handling of several markers in one cycle are given in the interface
specification (sections 2.4, 3.2 and 3.4).

A counter is read two cycles before its update is applied, from the
completion group's generation and from the grant generation, and the read
is patched with the results stored since and with those of the same edge.
The 32-way read therefore ends in a register, and the update loop and the
apply register's input see only the forwarding selects. With the read in
the apply cycle, the top missed setup by 13.1 ps there (run
``birzai_elm_route_3``).

Allocation stops while the counter of the current generation is 16'hFF80
or more. A grant is counted three edges after its response is registered,
the limit is registered from the counter, and registered again before the
arbiters, so allocation stops at the fifth edge after the response that
reaches the limit is sampled. Each slice then answers at most 13 more
lookups, 104 in all, and the counter, which the grants of the cycle that
reaches the limit can take to 16'hFF87, stays at or below 16'hFFEF within
the 127 counts above 16'hFF80. With the three spare spine stages of section
2.1 a slice would add 16 and the block 128, beyond that margin, so using
them needs a lower limit.

6 Register ring
===============

The ring carries 47-bit flits on ``ring_clk`` from the top head through the
south slices 0 to 3 (west to east) and the north slices 7 to 4 (east to
west) back to the head. Each node registers the flit once, so an access
spends about 10 ``ring_clk`` cycles on the ring. At most one access is
outstanding. A node performs an access through a request and acknowledge
handshake into the core domain with two-flop synchronizers on both
signals. Flits, hop counts and registers are given in the interface
specification (section 5).

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

``core_clk`` (943 ps) clocks the lanes, crossbars, slices, drain unit and
update dispatch. ``ring_clk`` (4 ns) clocks the ring nodes. The two are
asynchronous, and each crossing between them passes a two-flop
synchronizer. Clock gates are ICG cells behind a wrapper. They gate the
root and second-level key flops, which are written only by the update
engine.

7.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each passes
a two-flop synchronizer of its own clock at the top, is registered once
for distribution and once more at each slice boundary, and reaches the
flops as a synchronous reset. Flops have a synchronous reset or none.
No port accepts a transfer while the logic behind it is in reset. The
minimum reset lengths, and what each reset does alone, are given in the
interface specification (section 1.2).

7.3 Modes
---------

The following table gives the modes.

=====  =======  =========  ======================================
Mode   scan_en  test_mode  Clocks
=====  =======  =========  ======================================
func   0        0          ``core_clk`` 943 ps, ``ring_clk`` 4 ns
shift  1        1          both from one tester clock of 10 ns
=====  =======  =========  ======================================

All flops are on scan chains. The top has eight chains, and each slice
contributes two. Chain i of the top passes through the top's own flops of
that chain and then through both chains of slice i. A chain that crosses
between the core and ring domains does so through a lockup latch, because
the two clock trees have different insertion delays even when one tester
clock drives both. Clock gates take ``test_mode | scan_en`` as their test
enable, so gated flops shift too.

8 Physical plan
===============

8.1 Slice outline
-----------------

The slice outline follows from its cell area, its RAM area and a starting
utilization of 52%, counted as cell and RAM area over core area.

* Cells: 21,000 cells at about 0.13 um2 each give about 2,700 um2.
* RAMs: 33.25 x 46.8 = 1,556 um2 for the node RAM and
  2 x 16.72 x 42.0 = 1,404 um2 for the record RAMs, 2,960 um2 in all.
* Core area: (2,700 + 2,960) / 0.52 = 10,885 um2.
* At 1.2:1 the long edge is sqrt(1.2 x 10,885) = 114.3 um and the short
  edge 114.3 / 1.2 = 95.2 um.

The slice is therefore 114 x 95 um (10,830 um2). Its lookup, result and
update ports lie on the long edge that faces the spine, and its ring pins
on the short edges.

8.2 RAM row
-----------

All RAMs are placed upright, in orientation R0, R180, MX or MY, and none
is turned by 90 degrees. ASAP7 is a FinFET process with one fin and gate
direction, so a turned macro could not be manufactured, even though
placement, routing, DRC and LVS of its abstract would pass. The RAM pins
are all on the macro's west edge on M4, and the RAM blocks M1 to M4 only.

The three RAMs stand in a row along the long edge away from the spine.
The following table gives the row from west to east in a slice placed R0.

=====================  ==========  ===========  ========
Item                   Width (um)  Orientation  Pin edge
=====================  ==========  ===========  ========
core margin            1.08
record RAM 0           16.72       MY           east
compare channel        20.00
node RAM               33.25       R0           west
record channel         12.19
record RAM 1           16.72       R0           west
core margin            1.08
halos, 2.16 um a side  12.96
total                  114.00
=====================  ==========  ===========  ========

The RAMs take 16.72 + 33.25 + 16.72 = 66.69 um, their halos 6 x 2.16 =
12.96 um and the core margins 2.16 um, which leaves 32.19 um of the 114 um
edge for the two channels. The leaf-parent compare and the record check
sit in the compare channel beside the node RAM's pin edge, which also
faces the pins of record RAM 0. The address and data of record RAM 1
cross the node RAM on M5 and M6, about 40 um. The row is
46.8 + 2 x 2.16 = 51.1 um high, which leaves about 43 um of the 95 um
short edge between the row and the spine for the lookup pipe, the tree
flops and the engine.

8.3 Top outline
---------------

The top has two rows of four slices beside a central spine. The south
row is placed R0 and the north row R180, so that all slices face the
spine and the ring enters each slice on the same pin. The outline
follows from the slice size, three channels of at most 12 um, 6 um
margins and an aspect ratio of 1.75:1.

* Width: 4 x 114 + 3 x 12 + 2 x 6 = 504 um.
* Height: 504 / 1.75 = 288 um.
* Spine: 288 - 2 x 95 - 2 x 6 = 86 um.

The top is therefore 504 x 288 um (145,152 um2). The spine is set by the
aspect ratio and not by the top's own 16,000 cells (about 2,100 um2),
which fill about 5% of its 43,344 um2. The spine carries the crossbar
buses on M2, M4 and M6, about 86 / 0.036 + 86 / 0.048 + 86 / 0.064 = 5,520
horizontal tracks. Each slice needs 182 signal wires, so even with a
separate bus for every slice along the whole spine, the 8 x 182 = 1,456
wires would take about a quarter of them. The buses drop into the slice
pins on M5 and do not cross a slice.

The farthest slice pin lies about 6 + 3 x (114 + 12) + 57 = 441 um from the
west end, which sets the spine transport of section 2.1. The outline is
confirmed from the synthesized area of the first full pass.

8.4 Pins
--------

The following table gives the pin sides and layers.

=====  ====================================  =====  ======  ======
Level  Ports                                 Edge   Pins    Layers
=====  ====================================  =====  ======  ======
top    request and response lanes            west   600     M4, M6
top    completions                           east   68      M4, M6
top    update port and update response       south  164     M5
top    register ring                         south  96      M5
top    clocks, resets, scan                  south  22      M5
slice  lookup, result, update, clocks, scan  spine  192     M5
slice  ring in, ring out                     short  48, 48  M4
=====  ====================================  =====  ======  ======

The lane pins and the completion pins lie between the two slice rows,
from 101.31 to 186.52 um along the west and east edges. Each group has
half of its pins on M4 and half on M6 (300 of each on the west, 34 on
the east), and on each layer they span at least 84 um. The lanes follow
each other from the south end, lane 0 first, on both layers, and the four
completion ports do the same on the east edge. Within a lane the pins
alternate between the layers, so the logic of one lane meets all its pins
in about 10.6 um of the west edge. Bit b of ``req_data`` belongs to lane
b / 48, bit b of ``rsp_data`` to lane b / 24, bit b of ``cpl_data`` to
port b / 16, and bit i of a valid or ready port to lane or port i.

On M4 the west edge then has one pin every six tracks. The top's M6
strap pairs cross the spine every 10.8 um and begin 1.32 um in from the
die edge, where a pin wire on a track beside a pair would run into the
strap. M6 tracks whose wire would come closer to a pair than its
wide-metal spacing (0.072 um) are therefore not used, which leaves 1,224
of the spine's 1,330 M6 tracks, one pin every four. The slices' M6
reservation plays no part here, because the pins lie between the slice
rows and the slices stand 6 um in from the edges. The pin wires run only
to the port registers at the ends of the spine, so the M6 tracks that the
crossbar buses take along the spine (section 8.3) stay free.

``core_clk`` is placed on the M5 track nearest the middle of the south
edge (251.885 um), under the centre channel, and is at most one track
(0.048 um) from it. ``ring_clk`` and ``ring_rst_n`` follow to its west
and ``core_rst_n`` to its east, four tracks apart. The ring pins of a
slice lie on the part of its short edges between the RAM row and the
spine.

8.5 Routing layers
------------------

Slices route signals on M1 to M6 and leave one third of the M6 tracks to
the top, as bands of routing blockage that the slice abstract keeps open.
The top routes signals up to M7. M8 and M9 carry power only.

8.6 Clock structure
-------------------

``core_clk`` enters at the middle of the south edge, rises through the
centre channel and is driven from the middle of the spine. Each slice has
its own tree from its clock pin, and the top tree delays its own registers
by the slices' internal insertion so that top and slice registers meet.
The top delivers each slice's ``ring_clk`` pin from 0 to 33 ps after its
``core_clk`` pin at SS, never before it, because shift mode drives both
ports from one tester clock and times the slice's paths between its two
trees from a single port arrival. The two trees at the top share nothing
ahead of the pins, so the grade derates (clock cells 0.95 early and 1.11
late at SS) part the early and late arrivals of a pair by more than the
slice sees alone. The slice's shift-mode hold repair therefore adds 110 ps
of margin on paths into its ring registers from its core registers and
50 ps in the other direction. These are the losses that flat timing of run
``birzai_elm_route_3`` showed (95 ps and 38 ps) with the repair's 12 ps on
top, and they differ because the ring pin comes after the core pin.
The top feeds each slice pin through a chain of large buffers about
60 um apart. A chain runs along the spine and up the channels between the
slice columns, since a buffer placed over a slice is legalized far from
its path and leaves a 100 um gap. Any tree buffer that is still more than
about 100 um from a tree load after legalization gets repeaters on the way
to it. The split copies of a tree buffer stand beside it, so a buffer one
level up can drive a dozen tree buffer inputs in one spot. Such a buffer
is moved to within 5 um of its loads, because twelve
BUFx12f inputs at the end of 37 um of wire reached 63.7 ps. The slice's insertion that the top allows for is the latest
register arrival that the slice's timing model gives at SS (216.9 ps on
``core_clk``). RAM clock pins are leaves of the
register tree. Clock nets above the leaves use M5 and M6 in a slice and M6
and M7 at the top. In the slice, every tree buffer and clock gate is
placed outside the rows under the M6 bands, so that a trunk crosses a band
on M5 and turns onto M6 beside it, while registers and RAMs keep their
places. A slice leaf whose registers spread over more than 40 um is split,
and the copy of its driver is placed beside the original. The following
table gives the clock targets, which hold for both clocks.

===============  ======  ========================
Figure           Slice   Top
===============  ======  ========================
insertion delay  350 ps  600 ps from the top root
skew             80 ps   100 ps across levels
clock slew       60 ps   60 ps
===============  ======  ========================

The top tree therefore has 600 - 350 = 250 ps from its root to the slice
clock pins, where the farthest pin is about 190 um from the middle of the
spine.

8.7 Power grid
--------------

Each slice has M1 and M2 rails under its rows and M5 and M6 straps, with
its supply pins on M6. The RAM supply stripes run on M4 parallel to the
rows, across the M5 straps, and are joined to them by vias. The spine and
channels carry the same rails and straps. The top adds a mesh on M8 and
M9 and joins it to the M6 straps of the slices and the spine through M7.

The top's M7 and M9 straps repeat with the slices, which stand 125.952 um
apart. M7 pairs (0.544 um wide and apart) repeat every 10.496 um, a
twelfth of that, and M9 pairs every 7.872 um, a sixteenth. So every slice
sees the same straps, and a VSS and VDD pair of each layer straddles its
midline. M8 pairs repeat every 6.0 um. Each M6 pin strap of a slice is
then crossed by 11 M7 straps of its net, each joined to it by a via array
of 28 cuts. The top's M5 and M6 straps stop 1.08 um from each slice, two
rail pitches inside the halo that cuts the rows, so that the last rail
beside a slice keeps its M5 via.

The block is fed from flip-chip bumps, each rail's on a 50 um lattice,
with 16 um pads (integration notes, section 5.2). M9 spreads each bump's
current at 0.4 Ohm a square, so the M8 and M9 straps are 2.0 um wide, the
largest width that the deck allows, and the straps of the two nets are
spaced evenly. M9 is then half covered and M8 two thirds. A pad covers a
strap wholly when the strap's centre lies within 7 um of the pad's
centre, so a net's M9 straps must repeat at 14 um or less for every pad
to reach one. At 7.872 um every pad reaches one or two M9 straps of its
net, and at 6.0 um two or three M8 straps.

Static IR drop is limited to 2% per rail in all. Because the drop inside a
slice adds to the drop of the top grid that feeds it, the 2% is split as
0.5% inside a slice and 1.5% at the top, or 3.5 mV and 10.5 mV of the
typical 0.70 V supply at which the drop is analysed. The top's analysis
holds the supply at the V8 arrays under the bump pads. The following
table gives the RAM powers counted in the analysis.

===================  =====  =========  =====
Macro                Power  Per slice  Block
===================  =====  =========  =====
``fakeram7_64x256``  6 mW   6 mW       48 mW
``fakeram_256x64``   4 mW   8 mW       64 mW
===================  =====  =========  =====

8.8 Spine M6 and M7 capacity
----------------------------

The crossbar buses and the top's clock trunks share the M6 of the spine,
and the trunks take M7 wherever they cross it. Between the slice rows the
spine is 85.2 um high and, inside the core, 501.6 um long. M6 runs along
it and M7 across it, both on a 64 nm pitch. The following table gives
the tracks of each layer and what takes them. Measured figures are the
most wires found on one of nine vertical cuts through the spine (M6) or
on its midline (M7) in the routed top of run ``birzai_elm_clean_1``.
The signal row counts every signal net, the crossbar buses included.

============================  ======  ======
Tracks                        M6      M7
============================  ======  ======
across the spine              1,332   7,838
under the top's straps        106     1,080
free                          1,226   6,758
crossbar buses, planned       485     0
signal nets, measured         150     9
clock trunks, measured        31      49
left at the measured peaks    1,045   6,700
============================  ======  ======

The figures are derived as follows.

* An M6 strap pair is 0.288 + 0.096 + 0.288 = 0.672 um wide. With the
  72 nm spacing of wide metal and half a 32 nm track on each side it
  closes 0.848 um, or 13.25 tracks, and eight pairs at the 10.8 um pitch
  lie in the spine, which gives 106 tracks.
* An M7 strap of 0.544 um closes 0.72 um, or 11.25 tracks, so a pair
  closes 22.5. The spine is crossed by 48 pairs at the 10.496 um pitch,
  which gives 1,080 tracks.
* The crossbars carry 8 x 182 = 1,456 wires on M2, M4 and M6 (section
  8.3). A third of them on M6 would take 485 tracks, 40% of the free M6.
  They drop into the slice pins on M5 and use no M7 by plan.
* The slices' reservation does not reach into the spine. Over a slice row
  the slice abstract blocks M6 except six bands of 5.295 um, so the top
  has 496 of the row's 1,489 M6 tracks there, beside its straps.

The spine therefore has M6 and M7 to spare, and the crossbars took less
than a third of the M6 planned for them. The trunks are kept off their
layers by the straps next to the tree cells instead. The global router
counts tracks in gcells of 0.57 um, about nine tracks of M6 or M7 each.
An M6 strap pair leaves one or two gcell rows in every 19 short of
tracks, and an M7 pair three or four gcell columns in every 18. A trunk
with a pin in such a gcell is laid on M4 and M5 (run
``birzai_elm_clock_1``). Every pin of a cell on a trunk, which is a tree
net that reaches no register or slice, must therefore lie in gcells that
keep at least 7 free tracks on M6 and on M7. The tree stage moves the
cells that break this rule and then holds every trunk cell in place. In
run ``birzai_elm_clock_1`` it moved 444 of the 1,299 trunk cells, by
0.83 um on average.

A leaf's delay chain is laid out whole, its buffers abutted in chain
order in one row or one column, at the nearest span to its first buffer
where the pins of its nets to other cells keep those tracks. The nets
between its buffers then stay within their pins' reach and need no clock
layer, where buffers moved one by one had stood on both sides of a strap
and been joined on M3 (run ``birzai_elm_chain_1``).

The centre channel between the south slices, 12 um wide with one M7
strap pair, carries the taps of both clocks from the south pins to the
spine. Their buffers stand in a few columns of it, and four
double-spaced clock nets filled one M7 gcell column there while the next
columns were nearly empty, so three trunks were laid on M5 (run
``birzai_elm_chain_1``). A plan of the channel's M7 columns per trunk is
still to be made.

9 Timing set-up
===============

9.1 Corners and derates
-----------------------

Setup and hold are checked at SS (0.63 V, 100 C) with maximum RC and at
FF (0.77 V, 25 C) with minimum RC. On-chip variation is 5%
early and late on cells and nets. The RAMs have a typical view only and
get 10% in place of 5%, and figures that rest on a RAM arc are
estimates. The long-life grade adds its derates at the corners below. All
of this is set by one script, ``constraints/grade.tcl``, which the SDC of
each mode reads at each corner. The following table gives the resulting
derate factors.

======  ===========  =====  =====
Corner  Object       Early  Late
======  ===========  =====  =====
SS      data cells   0.95   1.09
SS      clock cells  0.95   1.11
SS      RAMs         0.90   1.14
SS      nets         0.95   1.05
FF      data cells   0.95   1.05
FF      clock cells  0.92   1.05
FF      RAMs         0.90   1.10
FF      nets         0.95   1.05
======  ===========  =====  =====

The following table gives the other limits.

==============================  ===========
Limit                           Value
==============================  ===========
maximum transition, data nets   90 ps
maximum transition, clock nets  60 ps
clock uncertainty, setup        28 ps
clock uncertainty, hold         8 ps
SLVT cells                      at most 35%
==============================  ===========

9.2 Port budgets
----------------

Port delays count from the mean clock arrival at the port registers, so
the clock insertion delay is not part of them. The following table gives
the external delay of each group and the time left inside the block,
which is the period less the delay and the setup uncertainty.

============================  ======  ========  ========
Group                         Clock   External  Inside
============================  ======  ========  ========
request and response lanes    core    420 ps    495 ps
completions                   core    380 ps    535 ps
update port, update response  core    330 ps    585 ps
register ring                 ring    2.0 ns    1,972 ps
scan ports (shift)            tester  30%       6,972 ps
============================  ======  ========  ========

Top ports are registered next to their pins, so each budget covers the
pin wire, one buffer and the register setup or clock to output.

9.3 Critical path
-----------------

The node RAM to record RAM path of the leaf-parent stage (edges 5 to 6) is
the known critical path and the first target of placed timing. The
following table gives its budget at SS. The RAM figures rest on typical
views and are estimates.

====================================================  ======
Segment                                               Budget
====================================================  ======
node RAM clock to output, 218 ps x (1 + 0.10 + 0.04)  249 ps
seven 34-bit compares with slot valid                 280 ps
3-bit child select                                    90 ps
2:1 select between lookup and engine address          40 ps
address wire and buffers to both record RAMs          100 ps
record RAM address setup                              50 ps
setup uncertainty                                     28 ps
margin, including local clock skew                    106 ps
period                                                943 ps
====================================================  ======

The record RAM needs 50 ps of hold at all corners. The lookup branch
meets it without help, because its path starts with the node RAM clock to
output (at least 218 x 0.90 = 196 ps). The engine branch starts at a flop
and gets its hold delay ahead of the 2:1 select. Hold buffers are not
placed on the lookup branch or at the RAM pins, where they would add
about 150 ps at SS to the critical path.

10 Size
=======

The outlines were sized from the planned cell counts and fixed at RTL
freeze. The slice is 113.94 x 95.31 um (10,860 um2) and the top 503.77 x
287.82 um (144,995 um2), and the floorplan scripts hold both as fixed
sizes. The following table gives the planned size beside the size of the
RTL at synthesis, in runs ``elm_slice_route_5`` and ``birzai_elm_route_5``,
and the size as placed and in the final layout of the release build, in
runs ``elm_slice_clean_2`` and ``birzai_elm_clean_1``. All counts are
standard cells without tap, tie and fill cells. The top's count includes
the drain unit's retimed counter read, the one RTL change after freeze that
adds cells, and moves by about 0.5% with the slice's timing views, which
its synthesis reads.

==================  =======  ===========  =======  =======  ================  ==================================
Level               Planned  Synthesized  Placed   Final    RAMs              Contents
==================  =======  ===========  =======  =======  ================  ==================================
``elm_slice``       21,000   16,899       21,651   27,543   1 node, 2 record  2,142 key flops at fanout 8
``birzai_elm`` own  16,000   19,774       35,511   48,551   none              lanes, allocator, spine, merge,
                                                                              drain, update dispatch, ring head
all levels          184,000  154,966      208,719  268,895  24                8 x slice + top
==================  =======  ===========  =======  =======  ================  ==================================

The requirement's figure of about 184,000 cells counts cells as placed,
and the placed design is 13% above it. Nearly all of the growth from
synthesis to placement is buffers, which the placement stage inserts to
repair slew, capacitance and fanout. The synthesized netlists of the
release build hold 3 buffers in the slice and 8 at the top, and the placed
databases 4,757 and 15,751. The clock tree, hold repair and routing stages
then add 5,892 cells to the slice and 13,040 to the top.

The counts above are read from the instances of each level's
``3_place.odb`` and ``6_final.odb``. The following table gives every
instance of those databases. The floorplan stage inserts the tap cells,
and the final stage fills the gaps between cells with ``FILLER`` and
``DECAP`` cells. The slice holds 11 tie cells and the top none. The top's
rows count each slice instance once as a block, and the rows of all levels
count the contents of the eight slices in its place.

====================  =======  =========  ======  =========  =====  ======  ========
Level and stage       Cells    Tap cells  Tie     Fill       RAMs   Slices  Total
====================  =======  =========  ======  =========  =====  ======  ========
``elm_slice`` placed  21,651   1,402      11      0          3      0       23,067
``elm_slice`` final   27,543   1,402      11      26,582     3      0       55,541
top placed            35,511   11,276     0       0          0      8       46,795
top final             48,551   11,276     0       185,891    0      8       245,726
all levels placed     208,719  22,492     88      0          24     0       231,323
all levels final      268,895  22,492     88      398,547    24     0       690,046
====================  =======  =========  ======  =========  =====  ======  ========

The top's own count is over the plan because of its registers. The
following table splits its 4,470 registers by unit, from their names in the
synthesized netlist. The other 15,304 cells are logic and buffers. The
retimed counter read added 148 registers to the drain unit.

=================================  =========
Unit                               Registers
=================================  =========
drain, credits and generation      1,635
request lanes                      936
spine pipelines (lookup, result)   576
allocator                          488
update dispatch                    380
response merge and grant limit     226
ring head                          223
reset synchronizers                6
=================================  =========

11 Verification
===============

11.1 Testbench
--------------

The self-checking testbench ``birzai_elm_tb`` drives only the ports of
``birzai_elm`` and judges every lookup response, update response and
register read against the reference model ``tb/elm_ref_model.sv``, which is
written from the interface specification. The runs of the bench list in
``design.json`` are those that ``signoff`` runs at both levels.
``make bench`` runs them and ``drain_eight``, which reads the drain unit's
marker inputs through a tap and is therefore kept out of that list. The
following table gives the runs.

====================  =======================================================
Run                   Content
====================  =======================================================
``workload``          eight lanes on eight slices in bursts, updates between
                      them, lookups per cycle
``contention``        several lanes on one slice, refused updates, release of
                      the highest key
``fill``              every slice to 512 extents, every key and separator,
                      releases and refill, extreme keys, malformed updates
``drain``             completions held, 16 releases and a 17th that waits,
                      faulty completions
``limit``             the outstanding-grant limit reached and left
``update_stall``      update responses held, reads racing a release
``reset_core``        core reset in traffic, ring accesses in and across it
``reset_ring``        ring reset in traffic and in each cycle of an access
``reset_both``        both resets at nine offsets, from random inputs
``reset_ring_phase``  ring reset of minimum length in each ring cycle of a slice
                      and of a top register access
``ring``              every register, clear, error flags, refused accesses
``eight_markers``     release markers of all eight slices in one cycle
``drain_eight``       the same releases, markers also read at the drain unit
====================  =======================================================

11.2 Eight markers in one cycle
-------------------------------

The engine's steps fix the closed time of an update (section 4), and the
interface specification states it for each kind of update (section 3.5).
A release takes two cycles for each
record above its position and three for each node row from its own to the
last. ``eight_markers`` sends eight releases, slice 7 first, four cycles
apart. Each has two records fewer above it than the one before and every
one rebuilds rows 0 and 1, so all eight end, and send their markers, in
the same cycle. The ports show that they met. The DRAIN register goes from
0 to 8 entries in use while GEN advances by exactly one, which markers
spread over two or more cycles cannot give, and the eight release
responses carry the same generation in slice order. The run fails when the
releases do not meet, so it must be retimed if the engine's step counts
change.

11.3 Surviving mutants
----------------------

Mutants that the bench does not catch are answered by a better test where a
port can show them. Where none can, the notes on surviving mutants give the
reason, and ``make prove-mutants`` proves the mutant equivalent at the
scope of that reason with a SymbiYosys miter, outside CI. Each proof is
also run on a mutant that the bench catches and must fail there.

11.4 Slice closure
------------------

The testbench measures the closed time of each update at the ports, as
the interface specification gives it (section 3.5). The update leaves the
holding register at the first edge after its acceptance at which
``upd_ready`` is 1, and the first cycle of its response marks the end of
the closure. The reference model computes the closed time that the
update must take from the tree that it finds, and the check
``update_closed_time`` fails when a measured closed time exceeds it. A
response that another response may have delayed gives no exact figure and
is not judged. The same holds for a release whose drain may have waited.
The bench takes a release as not delayed only when no older release is
pending, and when every counter up to its generation was zero and no other
update response left in the 16 cycles before its response.

The following table gives the largest closed time measured for each kind
of update in the twelve runs of the bench list (``make bench`` on the
present RTL) and the number of updates judged over all of them. Every
judged update took exactly the closed time that the model computed for it.

==========================  ========================  =======  ================  ======
Update                      Figure                    Largest  Run               Judged
==========================  ========================  =======  ================  ======
add within its row          ``closed_add``            32       ``reset_ring``    4,183
add that borrows            ``closed_add_borrowing``  1,231    ``fill``          76
release                     ``closed_release``        1,222    ``fill``          16
release of the last extent  ``closed_release_last``   19       three runs        14
update ending in error      ``closed_error``          16       eight runs        77
==========================  ========================  =======  ================  ======

The runs judged 4,366 of 5,222 updates and left 856 unjudged, most of them
in ``fill``, whose updates follow each other closely.

Top mutant 25 lengthens the release of a slice's last extent by 180 cycles
when the released row has bit 2 clear. Run alone against the bench, it
fails ``contention``, ``limit`` and ``update_stall`` with a closed time of
199 cycles against 19, so it is caught (notes on surviving mutants).
