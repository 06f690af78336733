.. ============================================================================
.. clock_hold_3.rst : held clock wires read by the router as they are routed
.. ============================================================================

============================================================
clock_hold_3: held clock wires read by the router as routed
============================================================

1 Purpose
=========

``make signoff`` at 3819d07, run from a clean checkout outside this
machine, failed on items that ``signoff/pending`` of that commit did not
list. This record gives them, the cause found for the spacing markers,
the mend (commit c0d5977) with its test, and what was built with it here.

2 Items
=======

The sign-off reports of that run gave, for the slice and the top:

.. code-block:: text

   elm_slice:electrical:slew/func/SS: 5 pins over; worst place10501/A 0.09196 ns (at most 0.09), _28881_/C2 0.09127 ns (at most 0.09)
   elm_slice:electrical:slew/shift/SS: 5 pins over; worst place10501/A 0.09196 ns (at most 0.09), _28881_/C2 0.09127 ns (at most 0.09)
   elm_slice:routing:rules/Corner_Spacing/M4: 3 in build/signoff/elm_slice/routing/violations.txt:
     clknet_0_u_tree_regs.g_row[12].gated_clk and net10401 at 55.858 77.652 um,
     clknet_0_u_tree_regs.g_row[41].gated_clk and net10091 at 45.058 62.676 um,
     clknet_0_u_tree_regs.g_row[50].gated_clk and net8769 at 21.639 66.276 um
   birzai_elm:routing:rules/Corner_Spacing/M3: 2 in build/signoff/birzai_elm/routing/violations.txt:
     clknet_even_338_13 and u_ring_head.in_data[16] at 254.655 23.947 um,
     clknet_even_338_7 and net19395 at 254.439 22.776 um
   birzai_elm:drc:rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm'
     at (254.65, 23.95), (254.44, 22.78), (40.98, 65.26) in birzai_elm

That run's databases are not on this machine, so nothing beyond these
lines was read of it. Every spacing marker pairs a clock net above the
leaves, which the ECO stage holds through its repair routes, with a
signal net. The third top DRC marker lies over ``u_slice0``, which the floorplan
places R0 at the 6 um die margin, so at about (35.0, 59.3) um in the
slice's frame; it has no routing marker, and its shapes were not read.

3 Cause
=======

For a repair route the ECO stage gives the router each held net as
special wires, one box per wire segment or patch and one via per via.
The router's checker (``drt::check_drc``) was run on small blocks built
on the kit's technology LEF, each with one special box and a regular
wire drawn across it lengthwise and one crosswise: the two short
markers give the box as the router reads it. A box of shape type NONE,
as the stage created them, is read as a path between its two ends,
extended by half its width beyond each:

.. code-block:: text

   box (nm), shape type NONE           read as
   M4 2042 1032 3012 1056 (970 x 24)   M4 2030 1032 3024 1056
   M4 2000 2000 2037 2024 (a patch)    M4 1988 2000 2049 2024
   M4 2000 2000 2024 2024 (square)     M4 2000 1988 2024 2036
   M4 2000 2000 2024 2100 (vertical)   M4 2000 1988 2024 2112
   M3 2000 2000 2018 2100              M3 2000 1991 2018 2109
   M5 2000 2000 2100 2032              M5 1984 2000 2116 2032

The same 970 x 24 box with shape type STRIPE, FOLLOWPIN, COREWIRE,
BLOCKWIRE, FILLWIRE, DRCFILL, IOWIRE or RING is read as it is. Vias
(VIA23, VIA34, VIA45, with shape type NONE or COREWIRE) are read as
their via definitions give them.

So in a repair route the router checked its own wires against held
wires and patches that were half a width longer at each end than the
ones that come back when the net is released. Beside a held wire's end,
a signal wire that lies diagonally off the true corner, inside the
corner spacing, overlaps the router's longer box in projection and is
checked as a parallel run, at the smaller plain spacing, which it
meets; sign-off's routing check, which reads the released wire, finds
the corner marker. With the held wire at x 2042 to 3012 nm (y 1032 to 1056) and a signal
wire 30 nm below it whose east end is swept from 1992 to 2057 nm, one
nm a step, the router's checker gives:

.. code-block:: text

   signal wire's east end (nm)   held net regular   special, NONE    special, COREWIRE
   1992 to 2002                  none               Corner Spacing   none
   2003 to 2030                  Corner Spacing     Corner Spacing   Corner Spacing
   2031 to 2042                  Corner Spacing     none             Corner Spacing
   2043 to 2057 (overlap)        none               none             none

The first row is the converse: legal wires within corner spacing of the
longer box become false markers, which the router reroutes signal nets
to clear. The repair route of
``elm_slice_hold_2`` started from 202 markers, against 106 for
``elm_slice_hold_1``, whose stage gave no patches (record
``clock_hold_2``); each patch given adds a box whose two ends are read
half a width too far out.

This cause can give every corner spacing and end-of-line marker between
a held trunk and a signal net at both levels, those that a missing patch
explained (record ``clock_hold_2``) and those that it did not. Whether
each marker of ``elm_slice_hold_1`` and of the build of 3819d07 lies at a
held wire's end was not read, since neither build's databases are on
this machine.

The probe blocks and the sweep were built by scripts outside the
repository, on the same construction as the case of section 4: a die of
10 x 10 um, a gcell grid of 1 um, tracks at each routing layer's pitch,
and ``drt::check_drc`` run once a session.

4 Mend and test
===============

``hold_clock_nets`` (``flow/clock_hold.tcl``) creates each held wire
box with shape type COREWIRE, which the router reads as it is; the
vias are created as before. Nothing else of the stage changed: the
boxes, the release and its check are the same.

``tests/cases/clock_hold_view.tcl`` builds a block on the kit's
technology with ``core_clk`` routed on M4 from x 2042 to 3012 nm, a
signal wire ending 7 nm short of its west end and 30 nm below (a true
M4 corner marker), and one starting 45 nm past its east end and 30 nm
above (legal). It runs the router's checker in one session with the net
regular and in another with the net held by ``hold_clock_nets``, and
fails unless both give the same markers and the first gives the corner
marker. On the stage before the mend (commit 3819d07):

.. code-block:: text

   clock_hold view case: FAIL, the router sees the held net otherwise than the routed one
     markers with the net regular: {{Corner Spacing} M4 {(2.0350, 2.0020) - (2.0420, 2.0320)}}
     markers with the net held:    {{Corner Spacing} M4 {(3.0240, 2.0560) - (3.0570, 2.0860)}}

With the mend:

.. code-block:: text

   clock_hold view case: pass, the router's checker finds the same 1 markers with the net held as with it routed

The case runs in ``make ci`` (step ``clock_hold_view``).

5 Slice, elm_slice_hold_3
=========================

The machine had been replaced, so the build folder was empty.
``make build/elm_slice/5_2_route.odb`` was started at 22:53 UTC on
3819d07's flow, whose stages before the ECO stage are those of c0d5977,
and reached detailed routing at 23:24 with the figures of
``elm_slice_hold_2`` (record ``clock_hold_2``). Its passes gave the same
marker counts as that build, and took longer on this machine:

.. code-block:: text

   pass      0     1     2     3    4    5    6    7    8    9
   markers   17320 4575  3989  360  114  75   71   50   42   (running at 04:24)
   minutes   21    31    29    29   21   19   49   32   57

From pass 6 on the router ran on one thread (cpu time equal to elapsed, load 1.0 on 15
cores). The build of ``clock_hold_2`` needed 19 passes, the last ten of
them a few markers each, so this route could not end within the
session, and an ended session stops it: the flow's detailed route
writes its database only when it ends. The ECO stage with the mend, the final stage,
the slice's sign-off, its views and the top on them were not run.

6 Result
========

The router read every held wire box half its width longer at each end
than the wire that sign-off reads, which can give every spacing marker
between a held trunk and a signal net at both levels. The stage
now gives the boxes so that the router reads them as they are, and a
case that fails on the stage before shows it. No slice or top built
with the mend has been signed off, so ``signoff/pending`` lists the
misses of the last builds with their figures and this cause.
