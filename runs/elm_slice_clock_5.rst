.. ============================================================================
.. elm_slice_clock_5.rst : slice tree cells kept out of the M6 band rows
.. ============================================================================

==========================================================
elm_slice clock 5: tree cells out of the M6 band rows
==========================================================

1 Result
========

The slice's tree stage now follows every legalization with a pass in
which the rows under the M6 bands are blocked for the tree's buffers,
inverters and clock gates, and the global route stage reads the
constraints before its first route and again after it. A routed trial
with both changes gave SIGNOFF PASS with 29 checks, setup +15.1 ps and
hold +10.6 ps. On its nets above the leaves it lays 247.4 um of wire
outside M5-M6, against 556.2 um in the release build ``elm_slice_clean_2``
and 718.9 um in the trial of ``elm_slice_clock_4``, and only 10.4 um of
M4 is left under the bands. The clock layer check still fails, on 70
nets, 49 of them by less than 2 um each. The own clock slew check also
fails at SS on nine pins of one register leaf, at up to 66.8 ps against
60 ps, so the trial does not close the slice.

The leaf of ``g_row[52]`` that failed sign-off in ``elm_slice_clock_4``
routed long because two of its registers lie far from the rest of the
row. The tree stage now splits leaves that spread over 40 um, which was
judged at the global route and not routed. The routed ECO now repairs
register clock pins over their slew limit by splitting their leaf, skips
the detailed route when nothing changed, and makes up to four route
attempts when a pin without an access point stops the router. Both tree
stage changes and the ECO changes are in the flow. The top was not
rebuilt.

2 Cause and change
==================

In ``elm_slice_clean_2``, 215 of the 497 cells on the slice's trunk nets
overlap a row under an M6 band, and two thirds of the stray M4 lies under
the bands (``elm_slice_clock_4``). A trunk between two cells in a band row
has no M6 above them, so both routers take M4 there.

The tree stage now follows each of its legalizations with a second one in
which the band rows are placement blockages. The bands are found as the
block's obstructions on the upper clock layer that cross at least half the
core, so the top, which has none on M7, is not changed. Only the tree's buffers,
inverters and clock gates may move in that pass. Registers, latches and
every cell already inside a band are locked, and other logic outside the
bands may make room. With all other logic locked as well, a scratch pass on
the release tree moved the row gates' BUFx16f leaf drivers up to 23 um to
find a gap. With the logic free it moved no tree cell more than 4.9 um.
The stage log reads:

.. code-block:: text

   clock tree: 256 of 694 tree cells in the M6 band rows, 0 after legalization

The global route stage reads the constraints before its first route, as
in ``elm_slice_clock_4``, and now reads them again once the route has
given wires. The first read has no wire estimates, so the port budgets
referred to a mean register arrival without clock wire, and the trial of
``elm_slice_clock_4`` ended the stage at -46.0 ps after repair. The trial
here, with the second read and the band pass, ends it at +5.3 ps. The two
changes were not tried apart.

.. code-block:: text

   [INFO GRT-0019] Found 497 clock nets.
   global route timing at slow: setup WNS 5.3 ps, TNS 0.0 ps, hold WNS 21.2 ps, TNS 0.0 ps
   global route timing at fast: setup WNS 128.1 ps, TNS 0.0 ps, hold WNS 7.4 ps, TNS 0.0 ps

3 Global route
==============

The guides were judged before any detailed route. A scratch script summed
the guide boxes of the nets above the leaves by layer (length plus width
of each box) and counted the nets with a guide off M5-M6 longer than one
0.57 um gcell. The shift stage's database is the one that the detailed
router reads, since the shift and func stages route every net again with
the constraints read. The following table compares it with the release
build and the trial of ``elm_slice_clock_4``. The last column is the same
flow with the leaf split of section 5, built in a scratch folder at one
thread and not routed.

==============================  ===========  ===========  ===========  ===========
Figure                          clean_2      clock_4      trial        with split
==============================  ===========  ===========  ===========  ===========
trunk nets                      170          170          171          171
nets with M4 guides off pins    49           55           18           14
their M4 guide runs             698 um       917 um       277 um       271 um
M4 guides, pins included        1,586 um     1,882 um     1,070 um     1,105 um
M5 guides                       3,783 um     3,711 um     3,764 um     3,852 um
M6 guides                       1,585 um     1,319 um     2,077 um     2,086 um
trunk cells in band rows        215 of 497   216 of 497   0 of 498     0 of 529
==============================  ===========  ===========  ===========  ===========

The trial of ``elm_slice_clock_4`` gave the router clock nets, but its
shift stage database still held more M4 trunk guides than the release
build, so its detailed route had M4 to follow. With the tree cells out of
the band rows, the nets with M4 runs fell from 49 to 18. The M4 runs left
lie in the gcell rows next to a band edge, where the band pass put the
cells, or under an M6 strap pair. For example ``clknet_0_core_clk`` has
two M4 runs of 13.7 um together at y = 74.1 um, just above the band that
ends at 74.13 um. A scratch route that kept the cells a further 0.6 um
from the bands left 18 nets with M4 runs instead of 16 on the first
route, so that margin was not taken.

4 Routed trial
==============

``make`` ran the tree, global route, shift and func stages at 4 threads
and the detailed route with ``ROUTE_THREADS=5``. The route ended
clean after 13 passes in 2 h 45 min, 17,057 markers after pass 0, and
stood at 37 markers for two passes before the last four cleared them. The ECO and final stages and the GDS were then run by hand with the
stage scripts, since ``make`` would have redone the tree stage for the
leaf split of section 5.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco: routed setup 15.1 ps, hold 8.0 ps, 7 slew or capacitance misses
   eco: 5 drivers swapped to SLVT, setup 15.1 ps, hold 8.0 ps, 0 slew or capacitance misses
   final timing at slow: setup WNS 15.1 ps, TNS 0.0 ps, hold WNS 15.2 ps, TNS 0.0 ps
   final timing at fast: setup WNS 125.9 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps

The seven misses were data pins at the 90 ps limit, and no clock pin was
among them. The project's clock layer check was run unchanged on the
routed database.

.. code-block:: text

   clock_layers elm_slice: 171 nets above the leaves, 326 leaf nets, report build/checks/elm_slice/clock_layers.rpt
   clock_layers elm_slice: FAIL, 70 nets above the leaves leave M5-M6, 0 not routed

The following table gives the wire outside M5-M6 on the nets above the
leaves, beyond the check's 1 um pin access reach.

=======================================  ======  =======  =======  ========  ========
Database                                 Nets    M2 (um)  M3 (um)  M4 (um)   Sum (um)
=======================================  ======  =======  =======  ========  ========
``elm_slice_clean_2`` ``5_3_eco.odb``    74      4.21     15.28    536.70    556.19
``elm_slice_clock_4`` ``5_2_route.odb``  76      4.42     10.49    704.00    718.91
trial ``5_2_route.odb``                  70      0.22     5.71     241.47    247.40
=======================================  ======  =======  =======  ========  ========

The same scratch script as in ``elm_slice_clock_4`` sorted the M4 pieces
of 1 um or more on those nets by what lies above them.

=======================================  ==========  ============  ============  ============
Database                                 M4 pieces   under an M6   else under    else within
                                         (um)        band (um)     a strap (um)  0.6 um of a
                                                                                 band (um)
=======================================  ==========  ============  ============  ============
``elm_slice_clean_2`` ``5_3_eco.odb``    545.8       348.9         39.0          10.5
``elm_slice_clock_4`` ``5_2_route.odb``  713.4       485.6         34.4          not counted
trial ``5_2_route.odb``                  233.1       10.4          29.0          50.0
=======================================  ==========  ============  ============  ============

The M4 under the bands is gone, and the wire off the pair fell by more
than half. The count of stray nets hardly moved, because most of the 70
nets now stray by short pieces, 49 of them by less than 2 um each. Of the
233.1 um of longer M4 pieces, 50.0 um lie beside a band and 29.0 um under
a strap pair, and the other 143.7 um lie in rows with M6 free above them.
Why the router took M4 there was not traced. ``elm_slice_clock_5.png``
shows the wires of the trial's final database, drawn by
``flow/picture.py`` as for ``elm_slice_route.png``.

5 The long leaf of g_row[52]
============================

The three pins that failed sign-off in ``elm_slice_clock_4`` hang on
``clknet_2_2__leaf_u_tree_regs.g_row[52].gated_clk``. Its driver, a
BUFx16f at (25.5, 57.5) um, sits in a band row, and its loads are a dummy
load and seven registers. Five of them lie at x = 9 to 13 um, within 20 um
of the driver. ``row_key[1800]_reg`` stands on the other side of the
driver at (39.6, 51.0) um, and ``row_key[1801]_reg`` at (72.0, 57.2) um,
47 um away. They are bits 32 and 33 of the row's key, which global
placement put away from the rest of the row, and the tree builder hung
them on one leaf with it although its cluster diameter is 40 um. The release build routed the net in 79.8 um
(M2 23.0, M3 16.0, M4 40.8 um) and the trial in 103.3 um (M2 45.1, M3
19.8, M4 32.4, M5 6.0 um). Leaf nets route as signals, down to M2, while
the tree stage estimates every clock wire on M5, so no step of the stage
saw the slew. The band row, the blockages and pin access were not found
to be the cause. The same placement passed sign-off in the release build,
and in the trial the longer M2 detour took the far pins over the limit.

The spread is not limited to that row. In the tree stage's database, 31
leaves span more than 40 um along a side. 29 of them are the third leaf
of a row gate in rows 32 to 63, and in every one the farthest register is
bit 33 of its row's key (26 leaves) or bit 32 (5), 30 to 56 um from the
driver.

The tree stage now splits such leaves. A level sets ``clock_leaf_span``
(the slice 40 um, its cluster diameter), and a leaf whose registers
spread further is parted by the stage's two-means split. The far part
gets a copy of the driver, which is placed beside the original. A first
version placed the copy at the far registers' centre, as the stage does
for slow leaves. That lengthened the row gate trunks by up to 35 um, which
the global router laid on M4 along the band edges (25 nets with 885 um of
M4 runs in the shift stage's guides), and it left -3.5 ps of hold at FF
after the global route's repair. The split was judged at the global route
in a scratch folder only. The following table compares the stages with
and without it.

================================  ==================  ==================
Stage (SS setup / FF hold)        trial               with split
================================  ==================  ==================
tree, after repair                -5.1 / +10.7 ps     -4.9 / +9.4 ps
core_clk sinks on estimates       218.4 to 249.6 ps   218.4 to 250.5 ps
global route, before repair       -18.4 / +3.7 ps     -26.0 / +1.8 ps
global route, after repair        +5.3 / +7.4 ps      +20.5 / +6.7 ps
func repair on final routes       +21.3 / +12.0 ps    +25.2 / +11.0 ps
================================  ==================  ==================

The scratch stages ran at one thread and the flow's at four, so small
differences can come from the thread count alone.

On global route parasitics at SS, ``row_key[1835]_reg/CLK`` went from
38.6 to 22.3 ps and ``row_key[1800]_reg/CLK`` from 30.5 to 20.5 ps, while
``row_key[1801]_reg/CLK`` stayed at 33.4 ps, since it is still at the end
of a 47 um leaf. The worst clock pin on those parasitics moved from 54.4
ps (``row_key[474]_reg/CLK``) to 67.7 ps at ``u_lookup_pipe.entry_key[16]_reg/CLK``,
whose leaf the split did not change, so these estimates vary by about 15
ps from one global route to the next and do not settle the routed slew.

6 ECO
=====

The ECO of ``elm_slice_clock_4`` swapped six drivers and left three
register clock pins over the limit. The resizer does not repair clock
nets, so its repair found nothing to change, rerouted no net, and still
ran two detailed routes of the whole die, each stopped by DRT-1231 on a
pin that no change had touched (``row_key[332]_reg/SI`` at 30%, then
``u_sram_rec_high.u_ram/rd_out[13]`` at 70%). The routed repair
(``flow/eco_repair.tcl``) now does the following:

- A register clock pin over its slew limit gets its leaf split. The
  leaf's loads part in two by their distance from the driver, and the far
  part moves to a copy of the driver at its centre, on the driver's input
  net. The leaf and the copy's nets are rerouted with the rest. The copy
  lengthens the trunk above it, as the first version of the tree stage's
  split did, so the clock layer check must be read again after such a
  repair.
- A repair that changes no net ends there and keeps the swapped database,
  without a detailed route.
- A route stopped by a pin without an access point, a pin not visited or
  a connectivity break destroys the named nets' wires and runs again, up
  to four attempts instead of two, since each stop names only the pins of
  the part of the die that the router reached.
- The ECO stages take their thread count from ``ROUTE_THREADS`` as the
  detailed route does.

The trial's own ECO had nothing left after its flavour swaps, so neither
the split nor the retries ran on it.

The changed ECO was tried on a copy of the routed database of
``elm_slice_clock_4`` in a scratch folder, at 2 threads beside the
trial's sign-off. After the same six swaps it split the two leaves whose
pins were over the limit and rerouted four nets.

.. code-block:: text

   eco: 6 drivers swapped to SLVT, setup 15.6 ps, hold 8.3 ps, 3 slew or capacitance misses
   eco: clknet_2_2__leaf_u_tree_regs.g_row\[52\].gated_clk split, 1 of 8 loads on clkbuf_eco_0
   eco: clknet_2_2__leaf_u_tree_regs.g_row\[53\].gated_clk split, 1 of 7 loads on clkbuf_eco_1
   eco: 4 nets rerouted
   [ERROR DRT-1231] Pin row_key\[332\]_reg/SI does not have access point

The first attempt stopped at the same scan pin as in
``elm_slice_clock_4``, after 22 minutes at 2 threads, and the loop
destroyed that net's wires and started the second attempt. The second
attempt passed the point where the first had stopped and reached 60% of
its first pass (565 markers) in 21 minutes, and it was then stopped to
end the session. Whether the retries end in a clean route, and how the
split copies leave the clock layer check, is therefore open, and the
repaired database was not timed.

7 Figures
=========

The following table compares the trial with the release build and the
trial of ``elm_slice_clock_4``. Setup is read at SS and hold at FF.

==============================  ==================  ==================  ==================
Figure                          clean_2             clock_4             trial
==============================  ==================  ==================  ==================
trunk nets off M5-M6            74                  76                  70
wire off the pair (M4)          556.2 (536.7) um    718.9 (704.0) um    247.4 (241.5) um
M4 under an M6 band             348.9 um            485.6 um            10.4 um
trunk cells in band rows        215 of 497          216 of 497          0 of 498
setup / hold, routed (flow)     -3.1 / +6.3 ps      +15.6 / +8.3 ps     +15.1 / +8.0 ps
setup / hold, sign-off          +0.5 / +8.4 ps      +19.6 / +11.1 ps    +15.1 / +10.6 ps
slew misses before the ECO      2                   8                   7
worst clock pin slew at SS      52.2 ps             103.3 ps            66.8 ps
core_clk insertion, skew (SS)   246.6 / 27.3 ps     256.4 / 39.2 ps     247.7 / 31.5 ps
ring_clk insertion, skew (SS)   213.8 / 8.9 ps      215.6 / 10.0 ps     243.1 / 10.7 ps
detailed route                  1 h 33 min, 12      1 h 9 min, 8        2 h 45 min, 13
                                passes, 14 threads  passes, 10 threads  passes, 5 threads
power at TT                     28.19 mW            28.21 mW            28.19 mW
sign-off                        PASS                FAIL                PASS
==============================  ==================  ==================  ==================

The clock figures of ``elm_slice_clock_4`` come from the project's clock
tree and clock slew checks, run here on that trial's sign-off files. The
release build's ring figures are those of ``elm_slice_clock_3``. The ring
tree's insertion rose by 29 ps because its root delay chain took a fifth
buffer. The core tree's mean arrival came out 1.4 ps later on the tree
stage's estimates, which left the gap to the ring tree at 16.4 ps, just
over the chain's 15 ps stop.

The pins over the limit in the own slew check all hang on
``clknet_leaf_19_core_clk_regs``, a BUFx8 leaf of 20 registers of the
lookup pipe whose driver, trunk and registers stand where they stand in
the release build. The leaf has 70.7 um of wire against 72.5 um there,
with more M3 and less M4, and its trunk now runs on M5 and M6 where it had
12.8 um of M4.

.. code-block:: text

   clock_slew elm_slice func SS: 4634 pins, worst 66.8 ps at u_lookup_pipe.entry_key[16]_reg/CLK, limit 60 ps, 0 unannotated drivers
   clock_slew elm_slice func SS: FAIL, 9 pins over 60.0 ps, 0 not measured, 0 drivers without parasitics
   clock_slew elm_slice func TT: 4634 pins, worst 57.6 ps at u_lookup_pipe.entry_key[16]_reg/CLK, limit 60 ps, 0 unannotated drivers
   clock_slew elm_slice func FF: 4634 pins, worst 54.6 ps at u_lookup_pipe.entry_key[16]_reg/CLK, limit 60 ps, 0 unannotated drivers

Sign-off reads clock pin slew at TT, where the same pin passes, so it
does not see this miss.

8 Not checked
=============

The trial was routed without the leaf split, which was judged at the
global route alone, so its effect on routed slew is open. The own slew
check's miss on ``clknet_leaf_19_core_clk_regs`` was not traced, and the
143.7 um of M4 that lie in rows with M6 free above them were not traced
either. The clock slew check ran in func mode only, and the other own
checks (grade, SLVT share, flat timing, scan shift, four-state, spread IR)
were not run on the trial. The top was not rebuilt. Its tree stage finds
no obstruction on M7, so the band pass should leave it as it is, but that
was not run. The build folder holds the trial's databases up to the GDS,
with the ECO, final and GDS stages run by hand, so ``make`` will redo the
slice from synthesis for the leaf setting. The detailed route ran at 5
threads while scratch stages took the sixth. The changed ECO's split and
retries ran only on the copy of the ``elm_slice_clock_4`` route, whose
second attempt had not ended (section 6).
