.. ============================================================================
.. signoff_3.rst : sign-off runs of the clean rebuild
.. ============================================================================

=========================================
Sign-off 3: both levels, clean rebuild
=========================================

1 Result
========

``signoff run`` was run in full with ``--record`` on both levels of the
clean build of commit 0e59407 (records ``elm_slice_route_4`` and
``birzai_elm_route_3``), every mode at every corner. The steps of
``make signoff`` were run one at a time in that checkout, so that the
slice's sign-off could run beside the top's build. The slice is signed
off. The top is not.

==============  =========================================  ==================
Level           Verdict                                    Commit of the run
==============  =========================================  ==================
``elm_slice``   SIGNOFF FAIL, 25 passed (two pending rows  0e59407
                with nothing left under them)
``elm_slice``   SIGNOFF PASS, 27 passed                    8e71750
``birzai_elm``  SIGNOFF FAIL, 25 passed, slack and         8e71750
                electrical open, levels row to remove
``birzai_elm``  SIGNOFF OPEN, 26 passed, slack and         abcf285
                electrical open
==============  =========================================  ==================

Commits 8e71750 and abcf285 change only the pending list and the records,
so the design and its databases are those of 0e59407. The top was run
again with the levels row removed (commit abcf285), and section 4 gives
that run.

2 What changed since the last runs
==================================

The following table gives the checks whose verdict or figure changed.

==================  ==========================  ==========================
Check               elm_slice                   birzai_elm
==================  ==========================  ==========================
slack, func SS      -15.4 ps, now +12.9 ps      -22.6 ps, now -13.1 ps
hold, every mode    +6.0 ps, now +6.7 ps        -6.5 ps, now +4.7 ps
electrical          80 pins, now pass           59 pins, now 32
levels              not applicable              slice not passed, now pass
clocks, TT slew     pass                        pass (57.3 ps at most)
==================  ==========================  ==========================

3 Figures
=========

The following table gives the main figures. Slack is in ps.

=============================  ===============  ===============
Figure                         elm_slice        birzai_elm
=============================  ===============  ===============
Setup, every mode and corner   +12.9            -13.1
Hold, every mode and corner    +6.7             +4.7
Slew pins over 90 ps at SS     0                32
IR drop VDD / VSS              0.392% / 0.368%  1.117% / 1.203%
Power at TT, workload          28.18 mW         243.3 mW
Line / branch coverage         98.2% / 96.8%    98.9% / 97.9%
Mutants, all / control         28/30, 17/20     28/30, 18/20
Synthesized cells              16,896           19,125
Router markers, DRC            0, clean         0, clean
=============================  ===============  ===============

The top's timing uses the slice's Liberty views as given, which leave out
the grade derates (record ``views_1``). Flat timing across both netlists
is the project's own check, and it fails (``birzai_elm_route_3``).

4 Top with the levels row removed
=================================

With the slice signed off, the top's levels check passed and its pending
row had nothing left under it. The run of commit abcf285, with the row
removed, gave SIGNOFF OPEN with 26 checks passed. Only slack (setup
-13.1 ps at func SS) and electrical (32 pins at SS) stay open, each under
its pending row. The figures were the same as in the first run.
