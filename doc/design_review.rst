.. ===========================================================================
.. design_review.rst : review results of the plan
.. ===========================================================================

=============================
Birzai-ELM design review
=============================

The plan of Birzai-ELM was reviewed before design work. The review worked
from the customer's requirements (Birzai-ELM requirements) and the plan
(Birzai-ELM architecture) only. It worked concrete cases through the plan
and recomputed its budgets, and it records only faults with a failing
case. The fixes below are part of the specification. Names in the last
column are runs of the top-level testbench unless stated otherwise.

1 Findings on the plan
======================

The following table gives the faults found in the plan and their fixes.

===  ========  ====================================  ================================  ========================
ID   Severity  Failing case                          Fix                               Covered by
===  ========  ====================================  ================================  ========================
R1   high      A record holds no SPID. Hosts 0x001   Each compare stage carries the    ``fill`` (two hosts of
               and 0x008 both map to slice 1. With   floor key, and the record stage   one slice, first and
               only the extent [100, 199] of host    grants only when the floor        last slot of a node, a
               0x008 in the slice, a read of block   equals {SPID, base}.              host with no extent)
               150 by host 0x001 reaches that
               record and is granted.
R2   high      RAM contents are random after reset   Validity is held in flops that    ``reset_core``, the
               or scan. After a core reset alone, a  reset clears. A slot takes part   maximum-key lookup in
               read of an extent that existed        in a compare only when valid,     ``fill``, and the
               before it walks to stale keys and a   because the maximum key is a      four-state simulation of
               stale record and is granted on an     legal lookup key.                 ``make own-checks``
               empty tree.
R3   high      A release was accepted while a drain  A release takes a drain credit    ``drain`` (the table
               entry was free but took its entry     when it leaves the holding        filled with completions
               only when its marker arrived. With    register, and the credit returns  held, the 17th release
               15 entries in use, releases to two    when its entry completes or the   waits) and
               slices accepted in successive cycles  release fails.                    ``eight_markers``
               both pass, and the second marker
               finds no entry.
R4   medium    A release only marked its record. A   A release removes its key and     ``fill`` (releases in a
               full slice can then take no new       record, and the later positions   full slice and a refill
               extent, and a later add of [50, 149]  move down by one.                 to capacity, and an add
               for the same host is shadowed, since                                    based below two released
               a lookup of block 120 finds the                                         neighbours)
               released floor at 100 and is denied.
R5   high      A completion from before a core       None in logic. The requesters     ``reset_core`` (the
               reset cannot be told from a later     and the memory controller must    discard) and the
               one. With 200 grants outstanding, a   be reset with the core domain or  integration notes (the
               reset, 30 new grants and 30 stale     be idle, and a core reset alone   rule)
               completions of generation 0 let a     discards the lookups and updates
               release complete while the new        in flight.
               grants are outstanding.
R6   low       Only ring reads of core state had an  An access to a core register,     ``reset_core`` (ring
               error answer. A ring write to a       read or write, is answered with   accesses during core
               slice register while the core is      an error while the node sees the  reset)
               held in reset waits for an            core in reset, and a waiting
               acknowledge that never comes, and     access is abandoned.
               the ring stops.
R7   high      All RAM pins are on the macro's west  The plan then turned the node     floorplan check in CI
               edge. Turning all three RAMs to face  RAM alone, which C2 replaces.     (macro orientation,
               the logic needs 42.0 + 46.8 + 42.0 =  All RAMs are now upright, and     outline and overlap)
               130.8 um along a 114 um edge.         the row takes 16.72 + 33.25 +
                                                     16.72 = 66.69 um plus halos.
R8   medium    The RAMs have a typical view only,    The grade set-up derates the      ``signoff run --early``
               and the 10% derate that sign-off      RAMs by 10% early and late and    in CI, and the grade
               requires on such instances was left   keeps the grade's 4% late at SS.  check of ``make
               out, so each timing run fails its                                       own-checks``
               constraint check. The node RAM clock
               to output is 249 ps, not 238 ps.
R9   low       The record RAM address has a 2:1      Hold delay is placed on the       setup at func SS met in
               select between the lookup and the     engine branch ahead of the        the slice sign-off run
               engine. Hold repair at the RAM pins   select, never on the lookup       (record Sign-off 1),
               (50 ps at all corners) puts about     branch.                           with the RAM address
               five buffers, 150 ps at SS, on the                                      nets kept out of hold
               lookup branch of the critical path.                                     repair by the flow
===  ========  ====================================  ================================  ========================

2 Findings on a second reading
==============================

A second reading of the plan found four further faults. The following
table gives them.

===  ========  ====================================  ================================  ========================
ID   Severity  Failing case                          Fix                               Covered by
===  ========  ====================================  ================================  ========================
C1   high      The 16-bit outstanding-grant counter  Allocation stops while the        ``limit``
               of a generation wraps to 0 after      counter of the current
               65,536 grants without completions,    generation is 16'hFF80 or more
               and a release then completes early.   (interface specification,
                                                     section 3.4).
C2   high      The plan turned the node RAM by 90    All RAMs are upright (R0, R180,   floorplan check in CI
               degrees. ASAP7 is a FinFET process    MX or MY), and the compare logic  (macro orientation)
               with one fin and gate direction, so   sits beside the node RAM's pin
               the turned macro cannot be            edge.
               manufactured, although its abstract
               passes placement, routing, DRC and
               LVS.
C3   medium    Release markers of several slices     One increment. Each of those      ``drain`` (three markers
               can reach the merge in one cycle,     releases drains the same          in one cycle, twice),
               and the plan defined the generation   previous generation and enters    ``eight_markers`` (eight
               increment for one marker only.        the drain table in slice order.   in one cycle, seen at
                                                                                       the ports),
                                                                                       ``drain_eight`` of
                                                                                       ``make bench`` (the
                                                                                       same, seen at the drain
                                                                                       unit) and the message
                                                                                       model
C4   high      ``sd_valid`` has no ready, so an      Each slice has one result         ``update_stall``
               update result that arrives while      register at the top, and no
               ``upd_rsp_ready`` is held low can be  update is sent to a slice while
               lost.                                 its result register is full.
===  ========  ====================================  ================================  ========================

3 Found sound
=============

The fixed-latency pipeline (10 cycles against 13, with no collision on a
lane), the update that stalls its slice and sends its marker behind the
last result, the in-order drain with 17 live generations in 32 counters,
the outlines of the slice and the top, the pin counts of each edge, spine
transport in one cycle a hop, the second-level select and compare, the
reach of the top clock to the corner slices, and the IR drop from the RAM
powers were recomputed without finding a fault.
