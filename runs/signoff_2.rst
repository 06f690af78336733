.. ============================================================================
.. signoff_2.rst : sign-off runs of the closure round
.. ============================================================================

=====================================
Sign-off 2: both levels, closure round
=====================================

1 Result
========

``signoff run`` was run in full with ``--record`` on the slice of run
``elm_slice_route_3`` (commit d33dc2d) and on the top of run
``birzai_elm_route_2`` (commit 9634e89), every mode at every corner.
Neither is signed off. The slice passed 24 checks and the top 22. Once the
pending rows of the checks that now pass are removed, what fails at the
slice is setup and slew, and at the top setup and hold on two endpoints
each, slew, and the slice's own verdict (levels).

2 What changed since the first runs
===================================

The following table gives the checks whose verdict changed, with the
figure of each run.

==================  ==========================  ==========================
Check               elm_slice                   birzai_elm
==================  ==========================  ==========================
gatesim             fail, now pass              fail, now pass
ir                  0.552%, now 0.392%          6.55%, now 1.20% at the
                                                feed points
equiv, rtl          pass                        slice scan pins and 9
                                                registers, now pass
clocks              pass                        port skew 51.0 ps and 27
                                                slew pins, now pass
slack, shift mode   -61.8 ps, now met           -286.4 ps, now -6.5 ps
slack, func         +7.1 ps, now -15.4 ps       -16.8 ps, now -22.6 ps
electrical          127 pins, now 80            315 pins, now 59
==================  ==========================  ==========================

The top's scan chains now start at each slice's scan output, so layout
rewires only the top's scan outputs, which ``[[inserted]]`` lists. That
removed both tool rows on the slices' scan inputs, and with them the nine
drain and lane registers that the proof had left undecided with
differences elsewhere. The rtl check still notes that 4 of 14,996 compare
points of the ring head rest on 20,000 random cycles.

3 Figures
=========

The following table gives the main figures. Slack is in ps.

=============================  ===============  ===============
Figure                         elm_slice        birzai_elm
=============================  ===============  ===============
Setup, func SS                 -15.4            -22.6
Hold, func FF                  +6.0             -6.5
Hold, shift FF                 +6.0             -6.5
Slew pins over 90 ps at SS     80               59
IR drop VDD / VSS              0.392% / 0.368%  1.159% / 1.203%
Power at TT, workload          28.17 mW         242.8 mW
Line / branch coverage         98.2% / 96.8%    98.9% / 97.9%
Mutants, all / control         28/30, 17/20     28/30, 18/20
Synthesized cells              16,896           19,125
Router markers, DRC            0, clean         0, clean
=============================  ===============  ===============

4 Not run or not checked
========================

The slice was signed off on its routed database, since its ECO stopped.
The top was built on that slice's views, which leave out the grade
derates (record ``views_1``). ``make signoff`` has not been run as one
command from a clean checkout.
