.. ===========================================================================
.. interface.rst : ports, fields, registers and ordering rules
.. ===========================================================================

=============================
Birzai-ELM interface
=============================

Birzai-ELM checks every host read and write of a CXL 3 fabric-attached
memory device against the dynamic-capacity extents that the fabric manager
has given to that host. This document gives what is seen at the ports and
registers of the top level ``birzai_elm`` and of the hardened slice
``elm_slice``, fully enough to verify the block from it. All ports are
active high unless the name ends in ``_n``. Bit 0 is the least significant
bit of every field.

1 Clocks and resets
===================

1.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

=============  ===========  ======================================================
Clock          Period       Logic
=============  ===========  ======================================================
``core_clk``   943 ps       lanes, crossbars, slices, drain unit, update dispatch
``ring_clk``   4.0 ns       register ring nodes
=============  ===========  ======================================================

In scan shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clock ports
are driven from one tester clock of 10 ns.

1.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each is synchronized by two flip-flops of its own clock at the top and
distributed as a synchronous reset. The following table gives the minimum
length of each reset. Both clocks must run during a reset.

================  ===================================================================
Reset             Minimum low time
================  ===================================================================
``core_rst_n``    16 ``core_clk`` cycles and 3 ``ring_clk`` cycles, whichever is longer
``ring_rst_n``    6 ``ring_clk`` cycles
================  ===================================================================

Each reset takes effect at the third edge of its clock after its pin
falls. ``rsp_valid``, ``upd_rsp_valid``, ``req_ready`` and ``upd_ready``
are 0 when sampled at the fourth ``core_clk`` edge after ``core_rst_n``
falls and later, and ``ring_out_valid`` when sampled at the fourth
``ring_clk`` edge after ``ring_rst_n`` falls and later. A transfer accepted
before then is discarded with the rest.

A core reset empties every tree, the drain table and the generation
counters, sets the generation to 0, clears ERROR, and discards every lookup
and update in flight without a response. ``req_ready`` and ``upd_ready``
stay low while the core domain is in reset and rise no later than 4
``core_clk`` cycles after ``core_rst_n`` rises. ``rsp_valid`` and
``upd_rsp_valid`` stay low until the next accepted request or update
produces a response. The requesters and the memory controller must be reset
with the core domain or be idle, because completions of grants from before
the reset cannot be told apart from later ones.

A ring reset alone drops the ring flit in flight, changes no register and
leaves the core domain running. ``ring_out_valid`` stays low while the ring
domain is in reset, and a flit offered on ``ring_in`` while the ring domain
is in reset is dropped.
The ring is ready for a new access 2 ``ring_clk`` cycles after
``ring_rst_n`` rises. A register write whose flit was in flight when the
ring reset began is performed or not, in free order.

While a ring node sees the core domain in reset (through its own two-flop
synchronizer), every access to its registers, read or write, is answered at
once with an error response, and an access already waiting for the core
domain is abandoned and answered with an error response. A ring access
therefore never hangs.

2 Top-level ports
=================

2.1 Port list
-------------

The following table lists the ports of ``birzai_elm``. Lane ``i`` of a
multi-lane port occupies bits ``[W*i+W-1 : W*i]`` of its data port and bit
``i`` of its valid and ready ports.

=====================  =====  =======  ============  =========================
Port                   Dir    Width    Clock         Function
=====================  =====  =======  ============  =========================
``core_clk``           in     1                      core clock
``ring_clk``           in     1                      ring clock
``core_rst_n``         in     1        async         core reset
``ring_rst_n``         in     1        async         ring reset
``req_valid``          in     8        ``core_clk``  request lane valid
``req_ready``          out    8        ``core_clk``  request lane ready
``req_data``           in     8 x 48   ``core_clk``  request word
``rsp_valid``          out    8        ``core_clk``  response lane valid
``rsp_data``           out    8 x 24   ``core_clk``  response word
``cpl_valid``          in     4        ``core_clk``  completion port valid
``cpl_data``           in     4 x 16   ``core_clk``  completion word
``upd_valid``          in     1        ``core_clk``  update valid
``upd_ready``          out    1        ``core_clk``  update ready
``upd_data``           in     128      ``core_clk``  update word
``upd_rsp_valid``      out    1        ``core_clk``  update response valid
``upd_rsp_ready``      in     1        ``core_clk``  update response ready
``upd_rsp_data``       out    32       ``core_clk``  update response word
``ring_in_valid``      in     1        ``ring_clk``  ring flit in valid
``ring_in_data``       in     47       ``ring_clk``  ring flit in
``ring_out_valid``     out    1        ``ring_clk``  ring flit out valid
``ring_out_data``      out    47       ``ring_clk``  ring flit out
``scan_en``            in     1                      scan shift enable
``test_mode``          in     1                      test mode
``scan_in``            in     8                      scan chain inputs
``scan_out``           out    8                      scan chain outputs
=====================  =====  =======  ============  =========================

A valid/ready transfer takes place at a rising edge of the port's clock at
which both valid and ready are 1. Valid must not depend on ready, and the
data must be stable while valid is 1 and ready is 0. Response lanes have no
ready, because a requester reserves space for each response before it sends
the request. ``cpl_valid`` and ``ring_in_valid`` have no ready either.

2.2 Request word
----------------

The following table gives the 48-bit request word.

=========  =========  ====================================================
Bits       Field      Meaning
=========  =========  ====================================================
[11:0]     tag        returned unchanged in the response
[13:12]    opcode     0 read, 1 write, 2 and 3 reserved
[35:14]    block      2 MB block of the device physical address
[47:36]    SPID       source port ID of the host
=========  =========  ====================================================

The lookup key is ``{SPID, block}``, 34 bits, compared as an unsigned
number. Every key is legal, ``{12'hFFF, 22'h3FFFFF}`` included. A request
goes to slice ``SPID[2:0] ^ SPID[5:3] ^ SPID[8:6] ^ SPID[11:9]``.

2.3 Response word
-----------------

The following table gives the 24-bit response word.

=========  ===========  ================================================
Bits       Field        Meaning
=========  ===========  ================================================
[8:0]      generation   generation current when the response was issued
[11:9]     status       see the status table
[23:12]    tag          the request's tag
=========  ===========  ================================================

The following table gives the status codes. The checks are made in the
order of the table, and the first that applies gives the status.

======  ==================  ================================================
Code    Name                Condition
======  ==================  ================================================
4       deny opcode         opcode 2 or 3
2       deny no extent      no extent of this SPID contains the block
3       deny permission     the extent lacks read (opcode 0) or write (1)
0       grant read          opcode 0 and the extent has read permission
1       grant write         opcode 1 and the extent has write permission
======  ==================  ================================================

Codes 5 to 7 are never sent. Only codes 0 and 1 are grants. Every grant is
counted against the generation that it carries, and must later be retired
by a completion of that generation.

2.4 Completion word
-------------------

The memory controller retires grants on four completion ports. The
following table gives the 16-bit completion word.

=========  ===========  ================================================
Bits       Field        Meaning
=========  ===========  ================================================
[6:0]      count        number of grants retired, 1 to 127
[15:7]     generation   generation of the retired grants
=========  ===========  ================================================

The drain unit keeps one 16-bit outstanding-grant counter for each live
generation. A generation is live from the cycle in which it becomes current
until the last drain entry that holds it completes. Completions are applied
5 cycles after they are sampled. A completion is dropped and flagged in the
top error register (section 5.2) by the first of these checks that
applies:

* its generation is not live (bit 0),
* its count is 0 (bit 2),
* together with the other completions of the same generation sampled in
  the same cycle and not dropped by the checks above, its count is more
  than the counter holds when they are applied (bit 1). All of them are
  then dropped.

Completions of one generation on several ports in one cycle are therefore
applied, or dropped, together, and their order is free. The counter value
used by the last check includes every grant whose response was sampled
before the completion was sampled, and may include later grants. A memory
controller that never retires more grants than it has received can
therefore never trigger bit 1. Liveness is judged 2 cycles after a
completion is sampled, so a completion of a generation that stops being
live in the next 3 cycles is dropped with bit 1 instead of bit 0.

2.5 Update word
---------------

Device firmware adds and releases extents on the update port. The
following table gives the 128-bit update word.

==========  ===========  ===================================================
Bits        Field        Meaning
==========  ===========  ===================================================
[1:0]       opcode       0 add, 1 release, 2 and 3 reserved
[13:2]      update ID    returned in the update response
[25:14]     SPID         host of the extent
[47:26]     base         first 2 MB block of the extent
[69:48]     end          last 2 MB block of the extent, inclusive
[71:70]     permission   bit 0 read, bit 1 write (add only)
[83:72]     tag handle   extent tag handle
[127:84]    reserved     must be 0
==========  ===========  ===================================================

An update whose reserved bits are not all 0, whose opcode is 2 or 3, whose
end is below its base, or which is an add with permission 0, is malformed.
A malformed update is answered with status 4 by the top, without reaching
a slice or taking a drain credit, whatever its opcode, and sets bit 3 of
the top error register.

An add stores the extent ``[base, end]`` of the SPID with its permission and
tag handle. It fails with status 2 when the range overlaps an extent of the
same SPID, and otherwise with status 3 when the slice already holds 512
extents.
Extents of different SPIDs may overlap: an extent shared by several hosts is
added once for each host.

A release removes the extent of the SPID whose base, end and tag handle all
equal the release's. It fails with status 1 when no such extent exists. A
successful release takes effect at once: every lookup that reaches the
slice after it sees the extent removed, and the generation is incremented
when the release reaches the drain unit. Its update response is held until
every grant stamped with an older generation has been retired by
completions.

2.6 Update response word
------------------------

The following table gives the 32-bit update response word.

==========  ==================  ============================================
Bits        Field               Meaning
==========  ==================  ============================================
[11:0]      update ID           the update's ID
[14:12]     status              see the update status table
[16:15]     opcode              the update's opcode
[22:17]     record generation   see below
[31:23]     generation          see below
==========  ==================  ============================================

The following table gives the update status codes.

======  =============  =====================================================
Code    Name           Condition
======  =============  =====================================================
0       done           the add or release took effect
1       not found      release of an extent that does not exist
2       overlap        add overlapping an extent of the same SPID
3       full           add to a slice that holds 512 extents
4       malformed      see section 2.5
======  =============  =====================================================

Each slice keeps a 6-bit add sequence number, cleared by core reset. An
add that succeeds receives the current sequence number, which then
increments, so the first add after a reset receives 0. The record
generation of an extent is the number that its add received, and is stored
in its record.
The record generation field of the response holds it for a successful add
or release, and 0 otherwise. It lets firmware tell which add a release
removed when a range has been added, released and added again.

The generation field of a successful release holds the generation that it
drained (the generation current just before its increment). For every
other response it holds the generation current when the response is
issued.

3 Behaviour
===========

3.1 Lookups
-----------

A lookup is granted when the SPID has an extent ``[base, end]`` with
``base <= block <= end`` whose permission allows the opcode. Each lane
accepts at most one request a cycle and returns its responses in request
order. Without contention the response is sampled exactly 10 ``core_clk``
cycles after the request: a request sampled at edge T is answered by a
response whose ``rsp_valid`` is sampled at edge T+10.

A lane stalls (``req_ready`` low) only when its buffer is full, which
happens when its head request cannot be allocated because its slice is
claimed by another lane in the same cycle, is stalled by an update, or the
outstanding-grant limit of section 3.4 is reached. Each lane buffers two
requests, so ``req_ready`` stays 1 while a lane's requests move on every
cycle. With the eight lane heads on eight different slices, all eight are
allocated in one cycle, so the block accepts eight lookups a cycle between
updates.

3.2 Contention and ordering
---------------------------

The following table gives the outcome wherever requests meet on one
resource.

=====================================  =====================================
Case                                   Outcome
=====================================  =====================================
Two or more lanes on one slice in      One round-robin arbiter per slice
one cycle                              picks one lane a cycle. The others
                                       wait, and their latency grows by the
                                       cycles waited.
A lookup and an update of the same     The lookup sees the tree wholly
extent                                 before or wholly after the update.
                                       A lookup sampled after the update's
                                       response (for an add) or after any
                                       response that carries a later
                                       generation (for a release) sees the
                                       update, unless a later update of the
                                       same extent was accepted before the
                                       lookup is sampled. A lookup sampled
                                       in between may see either. A lookup
                                       sees the tree as it stands when it
                                       is allocated to its slice, so one
                                       that waits for its slice may also
                                       see an update accepted after it was
                                       sampled.
Two updates of the same slice          Performed in the order accepted.
(an add and a release of one extent)   Their responses may return in either
                                       order, because a successful release
                                       waits for its drain.
Updates of different slices            Run at the same time. Their
                                       responses return in free order.
Release markers of several slices      One increment of the generation. All
reaching the drain unit in one cycle   the releases drain the same previous
                                       generation and enter the drain table
                                       in slice order.
Completions of one generation on       Summed, and applied or dropped
several ports in one cycle             together (section 2.4).
A ring access and a core reset         Answered with an error response
                                       (section 1.2). A write answered with
                                       an error may have been performed.
=====================================  =====================================

3.3 Updates
-----------

The update port accepts one update word into a holding register when the
register is empty, which allows one update every 3 cycles. Update responses
are issued at most one every 2 cycles. After a response has waited for
``upd_rsp_ready``, the next one can leave at the following edge. Updates
leave the holding register in the order accepted, each to the slice that its
SPID selects, when:

* the slice's update engine is idle,
* the slice's update result register at the top is empty, and
* for a release, a drain credit is free (section 3.4).

Each slice performs one update at a time. The engine stops lookups to its
slice, lets every lookup already sent to it finish, changes the tree, and
lets lookups in again. A slice is closed to lookups for at most 2,048
``core_clk`` cycles for one update, and section 3.5 gives the closed time
of each kind of update. An update's response is issued no more
than 2,100 cycles after it leaves the holding register, except that a
successful release also waits for its drain. Each update returns exactly
one response.

Update responses leave on ``upd_rsp`` one at a time. A result leaves its
slice's result register when it is issued to ``upd_rsp``, so while
``upd_rsp_ready`` is held low one issued response waits there and each
slice's result register can hold one more result. No update is sent to a
slice whose result register is full, and nothing is lost.

3.4 Generation and drain
------------------------

The generation is a 9-bit counter, reset to 0, that wraps. A release
marker travels on its slice's result path behind the slice's last result
of the old tree, and reaches the response merge as a result would. When one or more markers reach the merge
in a cycle, the generation increments once, and the responses issued in
that cycle and in the next one still carry the previous generation. Every
other response carries the generation current when it is issued. The
markers of one cycle each enter the 16-entry drain table, in slice order,
with the previous generation. The drain table completes its
entries in order. The head entry completes when the outstanding-grant
counter of its generation is 0, and its update response is then issued.

A release takes one of 16 drain credits when it leaves the holding
register. The credit returns when its drain entry completes or when it ends
with status 1. So the table never overflows and at most 17 generations are
live.

Allocation of lookups to every slice stops while the counter of the current
generation is 65,408 (16'hFF80) or more. Allocation stops at the fifth edge
after the response whose grant brings the counter to that value is
sampled, so at most 13 more grants a slice, 104 in all, are counted, and
the counter never wraps. It reaches at most 16'hFFEF, because the grants of
the cycle that reaches the limit can take it up to 16'hFF87. Allocation
resumes at the third edge after completions that bring the counter below
that value are applied. The margin of 127 grants above 16'hFF80 holds while
a slice adds at most 15 grants after the limit is reached, so the loop from
the grant count to the allocators can take at most two more registers.

3.5 Slice closure
-----------------

A slice is closed from the cycle in which its update engine raises
``stall`` until the cycle in which it lowers it. The allocator sends no
new lookup to a closed slice (section 4), so lookups of its hosts wait,
while the other slices keep the throughput of section 3.1. The closed
time C of an update follows from the engine's steps in the Birzai-ELM
specification (section 4), in ``core_clk`` cycles:

* The engine waits 7 cycles for the lookups already sent, then passes the
  base key and the end key through the lookup pipeline as probes and
  decides, 15 cycles in all.
* An update that ends in error (status 1, 2 or 3) then ends in 1 cycle.
* An update that takes effect moves m records at 2 cycles each (read, then
  write, because the record RAMs are single port). An add then writes its
  new record in 1 cycle.
* It rebuilds r node rows, from the row of its position to the last row in
  use, at 3 cycles each (read, build, write), and ends in 1 cycle.

A malformed update never reaches a slice and closes none. The position p
of an update is the number of the slice's extents whose key
``{SPID, base}`` is below the update's key, and n is the number of extents
that the slice holds before the update. Rows hold 8 positions each, and
the divisions below are integer divisions. An add borrows when its row is
full, so that the last key of the row moves into the next row. The
following table gives C for each kind of update.

==========================  =============  =======================  ==================  =======
Update                      m              r                        C                   Largest
==========================  =============  =======================  ==================  =======
add within its row          n - p          1                        20 + 2m             34
add that borrows            n - p          n / 8 - p / 8 + 1 >= 2   17 + 2m + 3r        1,231
release                     n - 1 - p > 0  (n - 1) / 8 - p / 8 + 1  16 + 2m + 3r        1,230
release of the last extent  0              1                        19                  19
update ending in error      none           none                     16                  16
==========================  =============  =======================  ==================  =======

The largest closed times are those of an add at position 0 of a slice that
holds 511 extents and of the release of position 0 of a full slice. Both
are within the limit of section 3.3.

Seen at the ports, let L be the first edge after an update's acceptance at
which ``upd_ready`` is 1. The update has then left the holding register, and
its slice is closed from edge L + 1 to edge L + C (``stall`` is sampled 1 at
those edges), so no lookup is allocated to the slice from edge L + 2 to edge
L + C + 1. Its response is first valid at edge L + C + 4 for an add or an
update that ends in error, and at edge L + C + 7 for a release that takes
effect. These response edges hold when no other update response was valid at
the two edges before and no other result was ready in the same cycle, and,
for a release, when its drain entry completes at once because no older entry
waits and no grant of its generation or an older one is outstanding.
Otherwise the response comes later. Of results ready in one cycle, any may
be issued first.

4 Slice boundary
================

The slice ``elm_slice`` is hardened once and placed eight times, and carries
no slice number. Its ports are listed below.

===================  =====  =====  ========================================
Port                 Dir    Width  Function
===================  =====  =====  ========================================
``core_clk``         in     1      core clock
``ring_clk``         in     1      ring clock
``core_rst_n``       in     1      core reset, synchronous to ``core_clk``
``ring_rst_n``       in     1      ring reset, synchronous to ``ring_clk``
``lk_valid``         in     1      lookup valid
``lk_data``          in     51     lookup word
``stall``            out    1      stop sending lookups
``res_valid``        out    1      lookup result valid
``res_marker``       out    1      release marker valid
``res_data``         out    18     result or marker word
``su_valid``         in     1      update valid
``su_ready``         out    1      update ready
``su_data``          in     84     update word, bits [83:0] of section 2.5
``sd_valid``         out    1      update done
``sd_data``          out    22     update done word
``ring_in_valid``    in     1      ring flit in valid
``ring_in_data``     in     47     ring flit in
``ring_out_valid``   out    1      ring flit out valid
``ring_out_data``    out    47     ring flit out
``scan_en``          in     1      scan shift enable
``test_mode``        in     1      test mode
``scan_in``          in     2      scan chain inputs
``scan_out``         out    2      scan chain outputs
===================  =====  =====  ========================================

Both resets arrive already synchronized, and are registered once more at the
slice boundary. The following table gives the words.

============  ==========  ==================================================
Word          Bits        Fields
============  ==========  ==================================================
``lk_data``   [47:0]      the request word of section 2.2
              [50:48]     request lane
``res_data``  [2:0]       status (``res_valid``)
              [14:3]      tag (``res_valid``)
              [17:15]     request lane (``res_valid``)
``res_data``  [11:0]      update ID (``res_marker``)
              [17:12]     record generation (``res_marker``)
``sd_data``   [11:0]      update ID
              [14:12]     update status
              [20:15]     record generation
              [21]        1 for a release, 0 for an add
============  ==========  ==================================================

The following rules hold at the slice boundary.

* A lookup sampled on ``lk_*`` at edge S returns on ``res_*`` sampled at
  edge S+5. ``res_valid`` and ``res_marker`` are never 1 together.
* ``stall`` and every ``res_*``, ``su_ready`` and ``sd_*`` output come
  straight from flip-flops.
* The top registers ``stall`` once before its allocator, so after ``stall``
  rises at edge U the slice may still receive lookups sampled at edges up
  to U+3, and none later until it falls. The engine changes no tree state
  and reads no memory for the update until every such lookup has left its
  pipeline.
* ``su_ready`` is 1 only while the engine is idle. An update sampled with
  ``su_valid`` and ``su_ready`` ends with exactly one of a single-cycle
  ``sd_valid`` (an add, or a release with status 1) or a single-cycle
  ``res_marker`` (a release with status 0). The marker follows the result of
  the last lookup that saw the old tree.
* The top sends only well-formed updates (opcode 0 or 1, end not below
  base, permission not 0 for an add).

5 Register ring
===============

5.1 Flits and nodes
-------------------

The ring is a chain of 47-bit flits on ``ring_clk``. The top head is node 0
and slice ``s`` is node ``s + 1``. A flit passes the top head, the south
slices 0 to 3, the north slices 7 to 4, and the top head again, one
register at each node, before it leaves on ``ring_out``. The following
table gives the flit.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
[31:0]     data        write data, or read data in a response
[36:32]    address     register address within the node
[40:37]    node        0 top, 1 to 8 slice 0 to 7
[42:41]    kind        0 read, 1 write, 2 response, 3 error response
[46:43]    sequence    returned unchanged in the response
=========  ==========  ====================================================

Firmware sends one request flit (kind 0 or 1, ``ring_in_valid`` for one
cycle) and waits for its response on ``ring_out`` before sending the next.
The node that owns the address performs the access through a request and
acknowledge handshake into the core domain, then sends a response flit in
place of the request, with kind 2 and the read data (0 for a write). An
access to an address that the node does not have, a write to a read-only
register, or an access while the node sees the core domain in reset, is
answered with kind 3 and data 0. A request for a node above 8 comes back
with kind 3 and data 0. Apart from kind and data, a response equals its request. A
response leaves the ring within 64 ``ring_clk`` cycles of its request.

A flit for a slice passes through eleven registers (three in the top head
and one in each slice), so the ring adds about 11 ``ring_clk`` cycles to
every slice access. A response of the top head leaves on ``ring_out``
directly, without passing the slices. ``ring_out_data`` is 0 while
``ring_out_valid`` is 0.

Between the top head and the slices the node field of a request holds a
hop count, because a slice carries no slice number. The head writes the
number of slice nodes still to pass, its target included (slice 0 to 3 give
1 to 4, slice 7 to 4 give 5 to 8). A slice node takes a request whose hop
count is 1, and decrements the count of any other request that it passes
on. Responses pass unchanged. The head restores the node field of the
response before ``ring_out``, and answers a request that returns to it
untaken with kind 3.

5.2 Top registers (node 0)
--------------------------

The following table gives the registers of the top head.

=======  ==========  ======  ==================================================
Address  Name        Access  Content
=======  ==========  ======  ==================================================
0        ID          RO      32'h454C_4D01
1        GEN         RO      [8:0] current generation
2        DRAIN       RO      [4:0] drain entries in use, [9:5] drain credits free
3        ERROR       RW1C    [0] completion of a generation not live,
                             [1] completion count over its counter,
                             [2] completion count 0, [3] malformed update
4        OUTSTAND    RO      [15:0] counter of the current generation
=======  ==========  ======  ==================================================

Writing 1 to a bit of ERROR clears it. A bit that is set and cleared in
the same cycle stays set. DRAIN and OUTSTAND may read up to 3 cycles old. Bits
of a register above those listed read as 0.

5.3 Slice registers (nodes 1 to 8)
----------------------------------

The following table gives the registers of each slice.

=======  ==========  ======  ==================================================
Address  Name        Access  Content
=======  ==========  ======  ==================================================
0        ID          RO      32'h454C_5301
1        LOOKUPS     RO      lookups that reached the slice, wrapping
2        GRANTS      RO      grants issued by the slice, wrapping
3        DENIALS     RO      denials issued by the slice, wrapping
4        TREE        RO      [9:0] extents held, [10] update in progress,
                             [13:11] status of the last update, 0 after a
                             core reset
5        CLEAR       WO      writing 1 to bit 0 clears LOOKUPS, GRANTS and
                             DENIALS; reads return 0
=======  ==========  ======  ==================================================

The counters count lookups whose result leaves the slice, and are cleared
by core reset. A counter cleared in the same cycle as a count takes the
value 0.
