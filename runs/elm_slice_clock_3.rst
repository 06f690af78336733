.. ============================================================================
.. elm_slice_clock_3.rst : clock trunk guides corrected before detailed route
.. ============================================================================

=========================================================
elm_slice clock 3: trunk guides corrected before routing
=========================================================

1 Result
========

The detailed route stage can rewrite the guides of the clock nets above
the leaves before ``detailed_route`` when a level sets
``move_clock_guides`` (``flow/clock_guides.tcl``). Neither level sets it,
so the flow's results are unchanged, because the step leaves the check
failing and costs the slice setup margin that it does not have. A trial
route of the slice's ``5_1_shift.odb`` with the step ended clean
after 8 passes. The clock layer check still fails, with 62 nets and
144.0 um outside M5-M6 against 74 nets and 556.2 um on ``5_3_eco.odb``.
No wire is left in an M4 guide. All that remains is wire that the
detailed router laid outside the guides of its layer. The trial reads
-4.3 ps setup at SS before any ECO, where ``5_3_eco.odb`` reads +0.5 ps.
Most of the loss comes from a later mean clock arrival, to which the
input budgets refer.

2 Cause and fix
===============

FastRoute lays a trunk on M4 where the M6 bands and strap pairs close the
gcell row (``elm_slice_clock_2``). In ``5_1_shift.odb``, 49 of the 170
nets above the leaves have guide segments off the pair, 184 segments and
698 um of gcell boxes, all on M4. The step runs after
``set_routing_layers`` and works on guides alone. It moves each of these
segments onto the pair layer of its direction. The segment stays in its
own gcell row or column when that is open and otherwise goes to the
nearest open one, with legs and via stacks on the other pair layer. A
run counts as open when blockages leave two thirds of it and the other
nets' guides leave two tracks. Segments on the pair in a run that
blockages close are moved the same way, and single gcell guides off the
pair are dropped where the net has no pin. The rewrite is that of the
ECO trial in ``elm_slice_clock_2``. The demand of the other nets is taken
from their guides, since no net has wires yet.

The nets that strayed only through the router's own pieces were examined
on ``5_3_eco.odb``. Of the 47 short M4 pieces of the 36 such nets that
lie under an M5 guide, 41 join two M5 runs through M4-M5 vias at both
ends. These pieces are jogs from one M5 track to another. The guide held
only M5 there, so M4 and M6 were both outside it, and about half of these
jogs lay where no band or strap covers M6. The step therefore also copies
every segment on the pair onto the other pair layer, so that a jog on M6
stays inside the guide. The trial shows that this does not keep the
router on the pair (section 4). The nets' layer range does not reach the
detailed router either. ``set_routing_layers -clock`` binds FastRoute
alone, and ``detailed_route`` takes only one bottom and top layer for
every net, which the signals need at M2. Both routes laid M4 outside the
guides of nets whose clock range is M5-M6.

The following lines are from the trial's session log.

.. code-block:: text

   clock_guides: 75 of 170 trunk nets, 235 segments moved onto M5-M6, 1386 copied across it, 0 of 184 left off it, 1.8 s
   [INFO DRT-0157] Number of guides:     276613
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 07:17:07, elapsed time = 01:18:46, memory = 10204.11 (MB), peak = 11902.69 (MB)
   [INFO ANT-0002] Found 0 net violations.

3 Trial
=======

A scratch script read a copy of ``build/elm_slice/5_1_shift.odb``,
sourced the step and ran ``detailed_route`` with the options of
``flow/detail_route.tcl`` (``-droute_end_iter 64``) at 6 threads. On its
own, on the same copy, the step took 1.4 s and left no guide segment off
the pair. Every net above the leaves kept a connected guide set touching
each of its cells. No windowed route was run before the full route. The
flow's own route of the same database is taken from the detailed route
log of ``elm_slice_clean_1`` (8 threads, 2 h 9 min for the stage). The
following table compares the two routes.

==============================  ==========================  ==========================
Figure                          ``elm_slice_clean_1``        trial with the step
==============================  ==========================  ==========================
guides read by the router       273,490                     276,613
markers after passes 0 to 4     17,598, 4,123, 3,586, 363,  17,927, 4,149, 3,646, 249,
                                108                         30
passes to 0 markers             12                          8
router time (DRT-0267)          2 h 07 min at 8 threads     1 h 19 min at 6 threads
``detailed_route`` command      not logged                  1 h 21 min
peak memory                     12.3 GB                     11.9 GB (12.2 GB resident)
total wire                      199,628 um                  199,771 um
vias                            330,632                     331,339
==============================  ==========================  ==========================

Passes 0 to 3 took 68 min in the trial against 58 min in the flow, as
expected from fewer threads. The flow then spent 69 min in passes 4 to 11
on a handful of markers, whose last one was an M3 spacing between VSS
and a signal net (``net10344``). The trial spent 10 min in passes 4 to 7.
The shorter tail is therefore not shown to come from the step. A
detailed route of the top at 4 threads shared the machine for the last
29 min of the trial, so its time is if anything long.

4 Layers
========

The project's clock layer check was run unchanged, with its 1 um pin
access reach. The following table gives the nets above the leaves that
leave M5-M6 and their wire outside the pair by layer.

=======================================  ======  =======  =======  ========  ========
Database                                 Nets    M2 (um)  M3 (um)  M4 (um)   Sum (um)
=======================================  ======  =======  =======  ========  ========
``build/elm_slice/5_3_eco.odb``          74      4.21     15.28    536.70    556.19
trial ``5_2_route.odb``                  62      3.78     6.35     133.87    144.00
=======================================  ======  =======  =======  ========  ========

20 of the 74 nets came onto the pair, and 8 nets that were clean now
stray by 17.2 um together, most of them row clock gate nets in the logic
band. The largest stray net fell from 29.8 um to 9.1 um. The trunks
carry 4,336 um of wire against 4,235 um, with M4 down from 653 um to
234 um and M6 up from 1,131 um to 1,557 um (pin access included).

The 144.0 um lie in 142 pieces outside every guide of their layer: 62
of 0.3 um or less and 54 longer than 1 um. 17 pieces (30.5 um) follow
FastRoute's original M4 segments, 14 of them in band rows, so the router
still takes the short way out of a pin where M6 is closed. Short M4 jogs
between two M5 runs (0.6 um or less) went from 74 (16.0 um) on the 74
nets of ``5_3_eco.odb`` to 63 (14.1 um), although M6 now lies in their
guide. The copies across the pair add guides but do not take these jogs
off M4.

5 Timing
========

Both databases were extracted with the kit's ``rcx_patterns.rules``, and
one SPEF served both corners. The functional SDC was read through the
project's check set-up at SS and FF. The trial database got the ECO's two
SLVT swaps of ``5_3_eco.odb`` (``place10518``, ``place10490``) so that both
hold the same cells. Its figures are the same without them. The
following table compares the two.

=================================  =================================  =================================
Figure                             ``build/elm_slice/5_3_eco.odb``    trial ``5_2_route.odb``
=================================  =================================  =================================
SS setup (worst, TNS)              +0.5 ps, 0.0 ps                    -4.3 ps, -27.7 ps
SS hold                            +24.6 ps                           +24.7 ps
FF setup                           +119.1 ps                          +118.1 ps
FF hold                            +8.4 ps                            +9.3 ps
core_clk insertion, skew at SS     246.6 ps, 27.3 ps                  249.7 ps, 29.8 ps
ring_clk insertion, skew at SS     213.8 ps, 8.9 ps                   214.4 ps, 9.4 ps
core_clk insertion, skew at FF     144.8 ps, 27.0 ps                  143.7 ps, 25.2 ps
worst clock pin slew at SS, FF     52.2 ps, 41.0 ps                   52.0 ps, 45.6 ps
=================================  =================================  =================================

Over the 4,630 clock tree pins the largest slew change was -9.3 ps at SS
(``row_key[1665]_reg/CLK``, 47.0 to 37.7 ps) and -10.4 ps at FF. The
largest arrival change was +6.0 ps at SS (``row_key[1732]_reg/CLK``) and
+5.5 ps at FF. The worst setup path is still ``su_valid`` to
``probe_key[24]_reg/D``. Its input delay counts from the mean core_clk
register arrival, which moved from 227.4 to 232.0 ps, while its data
path grew by 1.4 ps and its capture clock by 1.3 ps.

.. code-block:: text

   5_3_eco.odb   probe_key[24]_reg/D (SDFHx1_ASAP7_75t_L) 1079.32 1078.85    0.47 (MET)
   trial         probe_key[24]_reg/D (SDFHx1_ASAP7_75t_L) 1080.58 1084.89   -4.31 (VIOLATED)

6 Open
======

The clock layer check still fails on the slice, and the step is not
enabled at either level. A rebuild with the step would enter the ECO stage with a setup miss of about 4 ps at SS, which
the ECO's flavour swaps were not tried on. The trial reroutes every
signal as well, so its timing change is not the clock wires alone. The
ECO, final and sign-off stages were not run on the trial, and the
built slice does not carry the step. The copies across the pair stay in
the step although they did not change the jogs. What draws the router
onto M4 for a jog or along the old path, with M6 in the guide, was not
found. The tool's source is not installed. The thresholds of the open
run (two thirds, two tracks, twelve gcells) are those of the ECO trial
and were not varied, and the legs on the other pair layer are not
checked for room. Baseline checks on ``5_3_eco.odb`` ran beside the
first minutes of the trial route. No run was made at the top, where the
step would work on M6-M7.
