.. ===========================================================================
.. mutants.rst : surviving mutants and why no test catches them
.. ===========================================================================

=================================
Birzai-ELM surviving mutants
=================================

The mutation check of ``signoff`` plants 30 mutants over all modules and 20
in control logic at each level. The bench catches 28 and 17 at the slice
and 28 and 18 at the top. Each of the nine survivors was applied by hand to
every instance of its module in a scratch copy of the RTL, and every top
output was compared with the unmutated RTL on every core and ring cycle of
the eleven bench runs. Seven matched on every output of every run. That
comparison is not kept in the repository and is not a proof. The arguments
below rest on the RTL and on the interface specification, at the 943 ps and
4 ns periods and the shortest resets that the specification allows.

1 Survivors
===========

The following table gives each survivor by level and number, as the check
reports it, with the reason that no port shows it.

=====  ======  ==========================================  ==========================================
Level  Number  Mutant                                      Why no port shows it
=====  ======  ==========================================  ==========================================
top    7       ``hold_checked`` in the update dispatcher   ``hold_valid`` and ``ready_seen`` keep
               loses its reset                             their reset, so the register can differ
                                                           for one cycle only, while every output it
                                                           reaches is still held in reset. With a
                                                           one-cycle reset the mutant sends an extra
                                                           malformed response, but the interface
                                                           specification requires 16 core cycles.
top    25      release position bit 5 held at 1 in the     The row loop of a release of the last
               update engine                               extent wraps through 61 rows instead of
                                                           one and writes only invalid positions, so
                                                           the tree ends the same. The slice stays
                                                           closed 199 cycles instead of 19, inside
                                                           the closure and response limits of the
                                                           interface specification (section 3.3).
                                                           Only a tighter limit there would catch it.
top    92      base probe hit taken outside WaitBase       Where the two probes differ, the base
                                                           probe stops before the slice's first key.
                                                           An add then still reports overlap and a
                                                           release is still not found.
top    96      ring access request cleared in the          ``pending`` is set only while the
slice  6       pending branch (two forms)                  previous acknowledge is still seen, and
                                                           that clears within three core edges, well
                                                           before the next access can start. The
                                                           branch is never reached, and coverage
                                                           shows it unreached at both levels.
slice  2       stale node address after a failed release   Every path into the row read loads the
                                                           address first, so the stale value reaches
                                                           only the node RAM's address pin with chip
                                                           enable low.
slice  97      ring flit register loads without valid      The next slice and the ring head read the
                                                           flit only with valid, and the unmutated
                                                           slice also holds old data while valid is
                                                           low.
slice  101     ring access acknowledge follows the         The two differ only while ``armed`` is
               request without ``armed``                   low after a core reset. The ring has
                                                           dropped the request before that reset
                                                           ends, and with both resets the access is
                                                           answered with an error either way.
slice  104     low record RAM read while idle              The extra reads come after the cycle
                                                           that uses the read data, and they change
                                                           ``res_data`` only while ``res_valid`` and
                                                           ``res_marker`` are low.
=====  ======  ==========================================  ==========================================
