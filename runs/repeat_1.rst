.. ============================================================================
.. repeat_1.rst : stage repeats of the top from one commit
.. ============================================================================

==================================================
Repeat 1: the top's stages from one commit
==================================================

1 Result
========

The top's tree stage did not repeat at its pinned 4 threads. Run from the
release's ``3_place.odb`` with the flow of commit 7c054f6, it wrote the same
log as the release, line for line, but its DEF differs in the orientation
of two cells. ``optimize_mirroring``, the stage's last placement step,
settles ties between cells that drive each other in the order in which it
meets them in memory, and that order follows the threads of the repair
before it. The step now runs in a session of its own on the written
database (``flow/tree_mirror.tcl``), and two runs then wrote the same DEF,
byte for byte, with and without the other changes of this commit. The global route stage repeated as it stood. The placement
stage, which mirrors in the same way, repeated in two runs. The detailed
router's thread count is now fixed at 14 in ``flow/detail_route.tcl``
instead of following ``ROUTE_THREADS``. The shift, func, detailed route
and ECO stages were not repeated.

2 Tree stage
============

Every run below starts from the release's ``build/birzai_elm/3_place.odb``
with the slice views of ``elm_slice_clean_2``. A DEF was written from each
``4_cts.odb`` and compared with ``diff``. The following table gives the
runs and their mirroring step.

=====================  ========  ================  ===================  ==========
Run                    Threads   Mirroring         Cells mirrored       HPWL after
=====================  ========  ================  ===================  ==========
release                4         in the stage      18,011               569134.1 u
A                      4         in the stage      18,011               569134.1 u
B, C                   1         in the stage      18,009               569133.6 u
D, E                   4         own session       18,009               569133.2 u
F, G                   4         own session       17,446               567660.9 u
H, I (the flow now)    4         own session       17,438               567537.3 u
=====================  ========  ================  ===================  ==========

D and E have only the mirroring change. F and G also repair hold with the
fast corner's derates (record ``elm_slice_timing_1``), in a first version
without a setup margin, and H and I with the flow as it now stands, so
their trees differ from the release's.

Runs A to E logged the release's HPWL before mirroring (574896.9 u) and
the same lines up to it. The following table gives the DEF comparisons.

=====================  =================================================
DEFs compared          Result
=====================  =================================================
release and A          2 component lines: ``wire43658`` is FN in the
                       release and N in A, ``wire45815`` is FS and S
B and C                equal
A and B                6 component lines, all orientations
B, and B's database    4 component lines, all orientations
mirrored afresh
D and E                equal (SHA-256 of the DEF the same), and equal to
                       B's database mirrored afresh
F and G                equal (SHA-256 of the DEF the same)
H and I                equal (SHA-256 of the DEF the same), and their
                       logs equal apart from run times
=====================  =================================================

``wire43658`` drives ``wire45815``, which stands in the row above it at
the same x, and each run mirrored one of the two. Mirroring either one
gains the same wirelength (the HPWL after mirroring is the same in both),
so the first one met is taken and the other is left. The mirrored count
stays 18,011 in both, which is why the logs agree.
The order is not that of the database, because the same step run on B's
database just read from its file mirrored 4 cells differently. Four runs of
``optimize_mirroring`` on one database read from its file, at 1 and at 4
threads, gave the same DEF every time. With 1 thread the tree stage
repeated (B and C), and with 4 it did not, so the order is taken to follow
the memory layout that the threaded steps leave behind.

The tree stage now writes ``4_1_tree.odb`` after its last legalization,
and ``flow/tree_mirror.tcl`` reads it in a new session, mirrors, checks
the placement, reads the constraints and writes the stage report and
``4_cts.odb``. The second session took 33 s. Its report reads the SDC
again on the repaired tree, so its port budgets come from the final
register arrivals, where the old report kept those of the tree before
repair. FF hold then reads +4.5 ps against +10.5 ps on nearly the same
layout (run D against run A), and SS setup -26.5 ps against -28.3 ps.

3 Global route
==============

The global route stage of commit 7c054f6 was run once from the release's
``4_cts.odb`` and compared with the release's ``5_1_grt.odb``. The two
databases are equal byte for byte, and so are their DEFs and the guides of
every net. The log differs only in the router's run times.

.. code-block:: text

   global route timing at slow: setup WNS -3.7 ps, TNS -7.2 ps, hold WNS 23.3 ps, TNS 0.0 ps
   global route timing at fast: setup WNS 196.1 ps, TNS 0.0 ps, hold WNS 3.2 ps, TNS 0.0 ps

4 Placement
===========

The placement stage of commit 7c054f6 was run twice from the release's
``3_1_gpl.odb``. Both wrote the release's ``3_place.def`` byte for byte,
and their logs equal the release's. The stage ends with
``optimize_mirroring`` after threaded repair as the tree stage did, and it
is left as it is, because no run has shown it to differ. The slice's
global placement and placement stages, run once with the new flow from
the release's ``2_2_pdn.odb``, also wrote the release's ``3_place.def``
byte for byte, and the floorplan check passed on that database.

5 Thread counts
===============

The following table lists each thread setting of the flow.

==========================  ==========  ==================================
Setting                     Threads     State
==========================  ==========  ==================================
``openroad -threads``,      4           fixed in ``flow/flow.mk`` and
``flow/open.tcl``                       ``flow/open.tcl``
detailed route              14          was ``ROUTE_THREADS`` (8 when
                                        unset, 14 in the release build),
                                        now fixed at the release's count
ECO and ECO repair          8           fixed
==========================  ==========  ==================================

The stage sums never held ``ROUTE_THREADS``, so a build at another count
kept the old routes or made new ones without a trace in its inputs. Only
the slice's route has been shown to come out the same at 8, 12 and 14
threads (records ``elm_slice_drt_2``, ``signoff_4``). The flow's scripts
set no random seed or time limit. Their only wall-clock reading, in
``flow/clock_guides.tcl``, is printed and decides nothing. Seeds and
orders inside the tools were not examined beyond the mirroring step.

6 Not run
=========

The shift and func stage (about 1 h 30 min at the top), the detailed
route and the ECO were not repeated, because at 4 threads they take
longer than the time that was left. Whether the third build's final
routes differ because of its detailed route's thread count or because of
these stages is therefore not known. No level was built through with the
new flow, whose changed scripts enter every stage sum, so two builds of
one commit have not been compared to the DEF at either level. The slice's
stages up to the func stage were run once with the new flow (record
``elm_slice_timing_1``) and not repeated.
