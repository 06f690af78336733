.. ===========================================================================
.. release.rst : release 1.0 of Birzai-ELM
.. ===========================================================================

===========================
Birzai-ELM release 1.0
===========================

Release 1.0 of Birzai-ELM is the hard block ``birzai_elm`` on ASAP7 at
943 ps (1.06 GHz), with eight copies of the hardened slice ``elm_slice``,
as built from commit 7c054f6. Both levels are built by one ``make
signoff`` from a clean checkout of that commit (record ``signoff_4``).
Release 1.0 is not signed off. The sign-off command gives SIGNOFF PASS
at both levels of that build, with and without ``--release``, but the
project's own clock layer check fails at both levels (section 4), so
``make signoff`` ends with ``make signoff: FAIL``. The design counts as
signed off only when both the command and every own check pass on one
run, and the release carries the clock layer miss open.

1 Contents
==========

The following table gives what the release holds. Every built file comes
from ``make`` on the committed files of the release commit. The commits
after 7c054f6 up to 861bca1 add these notes, the run records and the
equivalence proofs of surviving mutants (``make prove-mutants``), and
change no RTL, constraint or flow file. The commits after 861bca1 change
the flow, the grade set-up, the views and the testbench towards release
1.1 (README), so release 1.0 is rebuilt from its own commit.

=====================  ====================================================
Item                   Content
=====================  ====================================================
RTL                    ``rtl/``, frozen at commit 67fe7ad with two changes
                       after it (assertions held until a reset is seen,
                       drain unit's counter read retimed by one cycle)
Constraints            ``constraints/``: SDC per level and mode, and the
                       grade set-up script
Flow                   ``flow/``: synthesis to GDS of both levels
Own checks             ``scripts/`` and ``tests/``: ``make own-checks``
Testbench and models   ``tb/`` and ``model/``
Hand-off views         ``make views``: GDS, abstract LEF, Liberty models
                       at SS, TT and FF, netlist, SPEF per corner and SDC
                       per mode of both levels, and the grade set-up
                       script
Documents              ``doc/``: specification, interface specification,
                       integration notes, design review, protocol models,
                       surviving mutants, and these notes
=====================  ====================================================

2 Verdicts
==========

The following table gives the verdicts of ``signoff run`` on the files of
the clean build, the plain run of ``make signoff`` and the run with
``--release``.

==============  ==========================  ==========================
Level           ``signoff run``             ``signoff run --release``
==============  ==========================  ==========================
``elm_slice``   SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
``birzai_elm``  SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
==============  ==========================  ==========================

The own checks of ``make signoff`` had reached flat timing when the
session that ran it ended, so ``make own-checks`` was run again in full
on sign-off's files of the clean build (record ``signoff_4``). Every own
check passed except the clock layer check (74 slice and 48 top nets),
so the release build as a whole is not signed off.
``make check-views`` then wrote the hand-off views of that build and read
them back, and it passed.

3 Figures
=========

The following table gives the main figures of sign-off, at the corner
that binds each. Slack is in ps. Both columns come from the clean
build.

=============================  ===================  ===================
Figure                         ``elm_slice``        ``birzai_elm``
=============================  ===================  ===================
Setup, every mode and corner   +0.5                 +3.6
Hold, every mode and corner    +8.4                 +6.2
Power at TT, workload          28.19 mW             244.94 mW
Lookups per cycle, workload    8                    8
Largest lookup latency         10 cycles            10 cycles
Grants on released extents     0                    0
Synthesized cells              16,896               19,766 (1)
Die area                       10,860 um2           144,995 um2
=============================  ===================  ===================

(1) Sign-off's count, which leaves out the eight slice instances. The
synthesis log counts 19,774 with them.

4 Open items
============

The following items are open at the release. Each is also listed in the
README, and the sign-off miss stands in ``signoff/pending``.

=========================  ================================================
Item                       State
=========================  ================================================
Clock layers               The own check finds 74 clock nets above the
                           leaves in the slice and 48 at the top with wire
                           outside their layer pair (M5-M6 in the slice,
                           M6-M7 at the top). The stray wire lies already
                           in the global route's guides, mostly short jogs
                           on the layer below from a pin to the first via
                           up. Three attempts are recorded
                           (``elm_slice_clock_1`` to
                           ``elm_slice_clock_3``). Moving the guides onto
                           the pair left 62 nets for 4.3 ps of slice setup,
                           so that step is not enabled. A fourth trial
                           after the release found that the slice's first
                           global route knows no clock net
                           (``elm_slice_clock_4``). With the constraints
                           read first, the guides stay on the pair, but
                           76 nets still stray, most of them under the M6
                           bands.
Surviving mutants          Slice 2, 6, 97, 101, 104 and top 7, 25, 92, 96
                           survive the bench, and no test within the
                           interface shows them at the ports. Seven are
                           proved equivalent at the scope of their
                           argument by the proofs added after the release
                           commit. Top 25 and top 92 are not proved.
RAM timing                 The RAMs have a typical view only, taken with a
                           10% derate at every corner, so every figure that
                           crosses a RAM is an estimate.
Top timing models          They are read back but not compared with the
                           top's own timing, and their clock tree figures
                           are wrong (integration notes, section 7.3).
Slice output arcs at top   The top's flow derates the slice models'
                           clock-to-output arcs a second time, which is
                           pessimistic.
Top's own cells            19,766 at synthesis against the plan's 16,000
                           (locked limit 32,000).
=========================  ================================================

5 Rebuilding
============

The release is rebuilt from a clean checkout of its commit with ``make
signoff``, which needs the tools named in the README. ``ROUTE_THREADS``
sets the detailed router's threads, and the routed slice was the same at
14 threads as at 8 (DEF and SPEF equal). ``make views`` then writes the
hand-off views, and ``make check-views`` reads them back.
