.. ==========================================================================
.. spec.rst : exchange and login context cache, core specification
.. ==========================================================================

==========================================
Ameiva-XCC context cache: specification
==========================================

1. Function
===========

``xcc`` keeps the contexts of FCoE exchanges and remote-port logins for a
dual-port 100GbE adapter. Four lookup ports (two receive, two transmit) send
64-bit requests. Each request names a login handle and an exchange ID, and is
answered with the 128-bit updated exchange context and an 8-bit status. The
ports, formats, opcodes, status codes and ordering rules are given in
"Ameiva-XCC context cache: interface". This document describes how the core
meets them.

The cache has two levels. The first level holds 512 exchange contexts, 4-way
set-associative over 128 sets, in SRAM. The second level is a directory of
4,096 records, one per exchange ID, that tells whether an exchange is free,
was opened and never left the cache, or has a copy in host memory. Logins are
held in a 64-entry CAM in flops, with their 256-bit contexts in one SRAM.
Contexts that are not cached are fetched by the DMA engine, and displaced
contexts are written back through it.

The core is built from the units below.

============ ==========================================================================
Unit         Contents
============ ==========================================================================
xcc_port     four-deep request FIFO and response register, one per lookup port
xcc_arb      S1: choice between replays, installs, sweep steps and the four port heads
xcc_login    64-entry login CAM, counts, generation numbers, 64x256 login context SRAM
xcc_xpipe    S2 to S6: tag and data regfiles, way compare, victim choice, forwarding,
             update, pseudo-LRU and dirty bits, responses
xcc_miss     miss entries, parking slots, replay stage, fill buffer, credits, miss
             request and evict channels
xcc_dir      directory controller and its two 2048x39 SRAMs, initialization walker
xcc_flush    generation bumps, sweep sequence, abort queue
xcc_csr      registers (core clock)
xcc_ring     register ring node (ring clock)
xcc_sync     clock domain crossings
============ ==========================================================================

2. Pipeline
===========

2.1 Stages
----------

Every operation passes the same six stages, one per ``core_clk`` cycle, and
no stage after S1 ever stalls. The request accepted on edge 0 reaches the
head of its port FIFO in the following cycle. The stages are registered on
the edges given in the table below, so a hit is answered 7 cycles after it is
accepted.

===== ===== ===============================================================================
Edge  Stage Work in the cycle before the edge
===== ===== ===============================================================================
1     S1    arbitration; a new lookup takes a parking slot; the operation is registered
2     S2    login CAM compare (64 x 11 bits), login index and generation; tag read of the
            set (exchange ID bits [6:0]); pseudo-LRU bits and pinned ways of the set
3     S3    4-way compare of tag valid, exchange ID bits [11:7] and generation; victim
            choice for installs; way, tag word and dirty bits registered; login context
            SRAM read; miss buffer keys and exchange chain compared and registered
4     S4    miss decision (parking, entry allocation); frame length against the
            login's maximum; data read of the one bank of the registered way; dirty
            and pseudo-LRU update; tag write prepared; directory queue push
5     S5    bank data out, forwarded from the two later stages where they hold the
            same set and way
6     S6    update: 32-bit additions, with the previous operation's result taken
            instead of the S5 data when it wrote the same set and way; evict push
7     out   response registered in the port; data written back to the bank
===== ===== ===============================================================================

The operations are lookups (new or replayed), exchange installs, login
installs, tag sweep steps and register logouts. Installs and sweep steps
produce no response.

2.2 Arbitration
---------------

S1 takes, in this order: the replay stage of the miss buffer (a replay or an
install), a flush operation (a tag sweep step, else a register logout), then
the port heads round-robin. A candidate is held back in these cases:

* its set equals the set of a tag writer in S1, S2 or S3 (set guard);
* it is a new lookup and no parking slot is free;
* it is a new lookup from a port whose last lookup parked, while four or fewer
  parking slots are free;
* it may push to the directory queue (a CLOSE, or an exchange install) and the
  queue, counting such operations in S1 to S3, is full.

Tag writers are exchange installs, tag sweep steps, every lookup with the
CLOSE opcode and a replayed OPEN that withdraws its allocation (section 4.3).
The arbiter keeps its own copies of the set and writer bit of the operations
in S2 and S3, so the guard does not load the wide stage registers. A tag word is written on the edge after S4, four edges after
its writer leaves S1, so an operation to the same set that followed by one to
three cycles would read the old word or, on the write edge, an undefined one.
Hits to other sets are not held, so with no CLOSE in the stream one lookup
issues per cycle.

2.3 Data hazards
----------------

Each way is one data bank of two two-port regfiles, addressed by set. The S4
read and the write-back of S6 use separate ports, so every hit reads and
writes in the same cycle without a bubble, also when all lookups fall into
one way. The written context stays one more cycle in a second register (the
write queue of one entry), because a read on the edge that writes the same
word returns undefined data.

An operation therefore finds its context as follows, where *n ahead* is the
operation that left S1 n cycles earlier.

============== ====================================================================
Source         Used when the set and way match and the earlier operation wrote
============== ====================================================================
S6 register    1 ahead: chosen in S6 by a match bit computed in S5
S6 register    2 ahead: chosen in S5 by a match bit computed in S4
write queue    3 ahead: chosen in S5 by a match bit computed in S4
bank           otherwise, or 4 and more ahead
============== ====================================================================

The S6 path is one 2:1 multiplexer, a 32-bit addition and the result
multiplexer. Back-to-back frames of one exchange therefore update at one per
cycle.

2.4 Update
----------

S6 applies the update of "Ameiva-XCC context cache: interface", section 3.2,
to FRAME, FIRST, CLOSE and to the OPEN that allocated the exchange. READ,
EXISTS and the answers without a context write the context back unchanged.
The response status of a served lookup is DONE, or FILLED for a replayed
lookup, OPENED, CLOSED or EXISTS.

3. Memories
===========

3.1 Macros
----------

The core uses 13 SRAM macros through the wrappers ``xcc_rf128x64``,
``xcc_ram64x256`` and ``xcc_ram2048x39``.

================== ===================== ===== =========================================
Use                Macro                 Count Access
================== ===================== ===== =========================================
tags               fakeregfile_128x64    2     read in S2, write on the edge after S4
exchange data      fakeregfile_128x64    8     4 banks of 2; read in S4, write after S6
login contexts     fakeram7_64x256       1     read in S3 (lookups), write in S3 (install)
directory          fakeram7_2048x39      2     exchange ID bit 11 selects the half
================== ===================== ===== =========================================

Read data arrives 240 ps after the clock at SS with the 10% derate. Every
macro output is registered, or passes at most the way compare (tags), the
length compare (login context), the bank select and forward multiplexer
(data) or the generation compares and login CAM checks (directory) before a
flop.

3.2 Tag word
------------

A regfile word holds two ways, ways 0 and 1 in the first tag regfile and ways
2 and 3 in the second. Each way takes 32 bits as follows.

========= ========= ============================================================
Bits      Field     Description
========= ========= ============================================================
[31:18]   --        zero
[17]      valid     way holds an exchange
[16:12]   xid_high  exchange ID bits [11:7]
[11:0]    gen       generation of the exchange's login
========= ========= ============================================================

A tag write rewrites the whole 64-bit word from the copy read in S2. The set
guard keeps any other write to that set out of the interval.

3.3 Exchange data
-----------------

A data word is the 128-bit context of "Ameiva-XCC context cache:
interface", section 3.2, bits [63:0] in the first regfile of the bank and
bits [127:64] in the second. Dirty bits (512) and pseudo-LRU bits (3 per set)
are flops.

3.4 Directory record
--------------------

Each of the 4,096 exchange IDs has one 39-bit record at address bits [10:0]
of the half that bit 11 selects.

========= ========= ============================================================
Bits      Field     Description
========= ========= ============================================================
[38:37]   state     0 FREE, 1 RESIDENT (opened, never written back), 2 HOST
[36:25]   gen       generation of the owning login
[24:0]    slot      host slot, ``{2'b00, handle, xid}``
========= ========= ============================================================

3.5 Login context
-----------------

The login context SRAM holds the 256-bit contexts of the resident logins at
their CAM index. The core reads the maximum frame length, bits [15:0], in S3.
The link bit [16] is copied into the CAM when the login is installed.

4. Misses
=========

4.1 Miss entries and parking slots
----------------------------------

A miss entry stands for one exchange or login being fetched, one exchange
waiting for its directory record, or one logout waiting for its bump. There
are ``OUTSTANDING_MISSES`` entries (8 to 24, 16 by default), and the entry
number is the tag of its DMA requests and fills. Each entry has a key: the
exchange ID of an exchange entry, the handle of a login or logout entry. An
exchange entry also has a second key, the victim's exchange ID, while the
victim's evict is outstanding. A logout entry also keeps the generation that
its bump retires, which limits the replays that its handle keys (section
4.2).

Lookups that cannot be served wait in parking slots, 2 x
``OUTSTANDING_MISSES`` of them. A new lookup takes a free slot in S1 and
returns it in S4 unless it parks there. Each entry keeps its waiting lookups
as a linked list in arrival order. One more list holds the lookups that found
no free entry. While that list holds a lookup, or one is replayed from it, a
lookup that needs a new entry joins the list, and only the replay from the
list takes a free entry.

The lookups of one exchange ID are also chained in arrival order, whatever
login they name and whatever list they wait in. A lookup is held from the S4
at which it parks until the S4 at which it is answered, so a replay in flight
stays held. Each slot records whether it holds the newest held lookup of its
exchange, the slot of the lookup of that exchange that arrived just before it,
and the list it waits in. The chain is what keeps the responses of one
exchange in request order when its lookups wait in different lists, for
example behind a login fetch and behind an exchange fetch, or in the list
without an entry.

A LOGOUT has no place in these chains, because its xid field means nothing.
It waits in its own logout entry, or in the list without an entry when it
finds no free entry, or behind a login entry of its handle. Wherever it waits,
the slot of a held LOGOUT keys the lookups of its login, and every later
lookup of that login parks in the same list behind it.

4.2 Miss decision
-----------------

S4 decides the outcome of each lookup in the order of the table below. A
replay ignores a match on its own entry. The keys of the entries and the
exchange chain are compared with the operation in S3 and registered, and the
comparison is corrected at the edge for an entry that the S4 operation
creates or a victim that it names.

===================================================== =================================
Condition                                             Outcome
===================================================== =================================
new lookup, not a LOGOUT, and a lookup of its         park behind the newest one, in
exchange is held                                      its list
replay, not a LOGOUT, and the lookup of its exchange  park behind it, in its list
that arrived before it is held
answer fixed while parked                             that answer
a LOGOUT of its login is held (not for a replayed     park behind it, in its list
LOGOUT or a replayed head that allocated)
key of another entry matches (exchange or victim,     park behind that entry
not for a LOGOUT; login handle for a new lookup or a
login miss; logout entry's handle also for a replay
with the generation that the entry's bump retires,
unless it is a head that allocated)
opcode 6 to 15                                        BAD_OPCODE
login not resident, LOGOUT                            LOGGED_OUT, no effect
login not resident, no login can be evicted           BUSY
login not resident                                    new login entry, fetch, park
LOGOUT                                                new logout entry, bump request,
                                                      park
length above the maximum (FRAME, FIRST, OPEN, CLOSE)  TOO_LONG
hit                                                   served from the cache
head that allocated its exchange                      ABORTED, allocation withdrawn
                                                      (section 4.3)
replay of the entry that owns this exchange           back to the head of its entry,
                                                      which drops its way pin and reads
                                                      the directory again
otherwise                                             new exchange entry, park
===================================================== =================================

A lookup that needs a new entry while none is free, or while the list of
lookups without an entry is in use, parks in that list and is replayed when
an entry is free.

A replay reads the login CAM again in S2 at every pass, so it carries the
login's current generation. The keys that it meets, and the reason that each
cannot move it between two lists without end, are given below.

=========================== ================================== ==========================================
Key                         Met by a replay                    Bound on its moves
=========================== ================================== ==========================================
exchange chain              while the lookup of its exchange   it moves only behind an older lookup, and
                            that arrived before it is held     the oldest held lookup follows nothing
held LOGOUT of its login    unless it is a LOGOUT or a head    the LOGOUT is answered after its own bump,
                            that allocated                     and with it the key is gone
exchange or victim key      unless it is a LOGOUT              one entry holds the key of an exchange,
                                                               and a replay ignores its own entry
login entry's handle        only if its login misses in S2     the entry replays after its install, so
                                                               the replay then hits
logout entry's handle       only with the generation that the  the entry replays after its bump, so the
                            bump retires, unless it is a head  next pass has the new generation
                            that allocated
=========================== ================================== ==========================================

So a replay joins a logout entry by its handle before the bump, when it
arrived after the LOGOUT or is a miss that may be answered ABORTED, and
after the bump at most once, when it read the CAM before the bump. A replay
whose login hits is never keyed by a login entry's handle, because it is
older than every lookup that joined that entry after it. A replayed LOGOUT
does not wait behind another held LOGOUT, so that two LOGOUTs of one login
cannot pass each other. It waits behind the other's logout entry, or behind
it in the list without an entry. A replayed head that allocated its exchange
read the directory before the bump was requested, so it is answered as a
lookup arbitrated before the LOGOUT.

A login fill that finds no evictable login answers BUSY to the lookups of
that login in the entry's list. A lookup of another login that waits in the
list behind an earlier lookup of its exchange replays normally.

4.3 Directory outcomes
----------------------

An exchange entry reads the record of its exchange for the lookup at the
head of its list, with that lookup's login generation. The outcomes are given
below, in order. No lookup fetches or allocates on a generation mismatch. The
lookup's own generation is not live when it is no longer the current one of a
resident login, or when a bump of that login is requested and not yet taken,
so an OPEN taken just before the LOGOUT of its login allocates nothing.

=============================== ========================== ==========================
Record                          OPEN                       other opcodes
=============================== ========================== ==========================
entry marked by a bump          ABORTED                    ABORTED
lookup's generation not live    ABORTED                    ABORTED
FREE                            allocate (RESIDENT),       UNKNOWN
                                install zeros, OPENED
same generation                 EXISTS                     fetch from the host slot
login's previous generation     ABORTED                    ABORTED
other generation                EXISTS                     UNKNOWN
=============================== ========================== ==========================

An allocation raises the login's open-exchange count. The outcome is given
to the head lookup when it is replayed. The lookups behind it are replayed
normally and find the exchange, or miss again.

A bump can still land between the allocation and the head's answer. The head
is then marked at the replay stage, or its replay misses because its
generation changed. In both cases it is answered ABORTED and withdraws the
allocation like a CLOSE: it frees the record, which lowers the open count, and
clears the tag of its zero install if it still hits. So an OPEN answered
ABORTED never leaves a record for the sweep, and an OPEN answered OPENED is
aborted by the sweep with a record.

The read data is registered together with its compares (generation match,
stale, live, entry marked), which are made from the SRAM output in the
cycle after the read. A bump that lands at the next edge is caught by the
live check, which sees the pending request.

Frees (CLOSE and withdrawn allocations) and evicts are written to the
directory through a queue of six requests, which the controller serves before
any entry read, so a read always sees the frees queued before it. A free
takes one write cycle. An evict and an entry read take three cycles (read,
register, evaluate and write). An entry's read request is held in a register
before the controller takes it, so the SRAM address comes from flops.

4.4 Fill and install
--------------------

The engine answers an exchange fetch with one fill beat and a login fetch
with two. Beats land in a fill buffer of four beats, one per credit. Each beat
is written to a free place at the edge that brings it, with an enable that
does not depend on its tag, and the tag is judged one cycle later. A beat for
an entry that waits for no fill, or for a flushed exchange entry, is dropped
then. A ``fill_tag`` of ``OUTSTANDING_MISSES`` or more names no entry and is
an engine error; the beat is dropped like any other. A credit is returned,
one per cycle on ``dma_fill_ret``, when the beat is consumed or dropped.

A filled entry issues an install through the replay stage. The install
chooses its victim in S3 from the ways of the set that no live entry has
pinned: an invalid way first, else the pseudo-LRU way, else the first way not
pinned. With all four ways pinned the install is retried later. The install
writes the new tag, reads the victim's data through the forwarding path of
section 2.3, writes the new context in S6 and pins its way. The lookups of
the entry then replay in order, the head first.

The pin lasts while the entry replays its list and waits for its evict. It
ends when the entry retires, or at the edge where a replay takes the entry
back to its head (section 4.6). An entry that reads the directory, waits for a
fill or waits to install therefore pins no way, and a second install of the
entry may choose any way that no other live entry pins, its former way
included. The entries that hold pins need no further install before they
retire or drop their pins, so an install that finds all four ways pinned
waits only for pins that are released.

A hit that was in flight when the victim was chosen is answered before the
install in the pipeline, and its update is part of the data that the install
reads, so no way needs to be kept free of in-flight lookups.

4.5 Write-back and evict
------------------------

A victim whose dirty bit is set is evicted, unless its tag holds a previous
generation that a sweep has still to clear; such a victim is dropped without
a write-back, and the directory sweep frees its record. The dirty bits of the
set are read in S3 and registered with the way, corrected for the write of
the operation in S4 at the same edge. From the install's S4 on, the
victim's exchange ID is the second key of the installing entry, so lookups of
the victim park. The install pushes the victim's context into an evict queue
of two entries in S6, which shifts towards its head so that the evict channel
is driven from flops, and a directory evict request changes a RESIDENT record
of the victim's generation into HOST. The write-back request (kind 2) is sent
on ``dma_mreq``, and the context is offered on ``dma_evict`` only after that
request was accepted. When the evict is accepted the second key is dropped
and the entry's lookups replay. A lookup of the victim then misses and
fetches the context again.

Installs issue only while the evict queue has room for every install from
S1 to S6, so an evict never waits for room. That room is kept in a flop,
formed from the next counts.

4.6 Replay
----------

The replay stage is a register that holds the next replay or install. An
entry has at most one replay between the stage and S4, so a replay that goes
back to the head of its list cannot be overtaken by the next lookup of the
same list. Such a replay takes the entry back to its directory read and
releases the way that the entry pinned at its install (section 4.4). An entry retires when its list is empty, no replay or install of
it is in flight and its evict was accepted. A retiring login entry releases
the pin on the login that it installed.

5. Login CAM
============

5.1 Entries
-----------

Each CAM entry holds the fields below. Handle and link are clock gated and
load only at an install.

=============== ====== ==========================================================
Field           Bits   Description
=============== ====== ==========================================================
valid           1      entry holds a login
handle          11     login handle
link            1      link of the login (context bit 16)
epoch           6      generation is ``{index, epoch}``
prev_valid      1      a sweep is pending or running for the previous generation
prev_epoch      6      epoch of the previous generation
open count      13     exchanges allocated and not yet closed or swept
in-use count    6      lookups counted at S2 and not yet answered
open zero       1      open count is zero
in-use zero     1      in-use count is zero
held            1      installed by a login entry that has not retired
=============== ====== ==========================================================

A lookup counts once, at its first S2 hit, and keeps the count while it is
parked. It releases it when its response leaves S6. The two zero flags are
updated with the counts, so the victim search starts from flops.

5.2 Victim choice
-----------------

A login install in S2 takes the lowest invalid entry, else the lowest entry
whose open and in-use counts are zero, with no pending sweep and not held.
Each choice is a one-hot of the lowest set bit, found by a prefix OR of six
levels. If there is none, the fill is dropped, its credits are returned and
the lookups of that login in the entry's list are answered BUSY. The install
writes the login context SRAM in S3 and the entry's lookups replay.

6. Generations and flush
========================

6.1 Generation numbers
----------------------

A generation number is 12 bits: the 6-bit CAM index and a 6-bit epoch that
the entry advances at each install and bump. Numbers of different entries
never collide, and one entry's current and previous numbers differ. The
number that a bump leaves behind returns to use only after 64 more installs
and bumps of that entry, each of which waits for a full sweep. A sweep ends
only when no miss entry marked by a bump remains, so a marked entry never
holds a number that is in use again.

6.2 Bumps
---------

Link-down (CONTROL register), a register logout (LOGOUT register) and the
LOGOUT opcode request a bump of a login. A request sets the login's pending
bit with its reason. The flush engine, when idle, scans the 64 entries once
and takes every pending bump: the epoch advances, the old number becomes the
previous generation, and the old number is broadcast. The broadcast marks
every exchange entry and every parked lookup of that generation, and turns
a waiting logout entry's head into LOGGED_OUT. A bump requested during the
bump scan is taken by that scan if the scan has not yet reached its entry,
and every other bump requested while a sweep runs waits for the next one. A
login install clears the pending bit of the entry it takes.

The LOGOUT opcode parks behind its own logout entry, keyed by its handle, and
requests its bump when it takes that entry. With no free entry it first waits
in the list without an entry, and with a fetch of its login in flight it
first waits behind that login entry. In every case the lookups of that login
that follow it park behind it (section 4.1). A later lookup that waits
behind an earlier lookup of its exchange in another list joins the logout
entry when it is replayed before the bump. They are replayed after the bump
and, now with the new generation, are answered ABORTED or UNKNOWN, or an
OPEN allocates with the new generation. None of them returns to the logout
entry after that replay.
A second LOGOUT of the login is the exception: the bump does not mark it, it
replays with the new generation, requests a bump of its own, which waits for
the running sweep, and is answered LOGGED_OUT. A register logout passes S1 to
S4 only to find the CAM index of its handle.

6.3 Drain and sweep
-------------------

After the scan the engine waits eight cycles, so every operation that read
the old generation in S2 has left S6, then marks again every previous
generation, which catches entries and lookups that took it after the bump.
The sweep then follows.

================= =============================================================
Step              Work
================= =============================================================
bump scan         64 cycles
drain             8 cycles
second marking    64 cycles
tag sweep         512 sweep steps (one per set and way) through S1 to S4
settle            8 cycles
directory sweep   4,096 records, 3 cycles each, alternating with other jobs
retire            waits until no marked miss entry remains, then clears
                  every previous generation
================= =============================================================

A sweep step clears the valid bit of a way whose tag holds a previous
generation. Dirty data of that way is dropped. The directory sweep frees each
record that is not FREE and holds a previous generation, lowers that login's
open count and posts one abort record (exchange ID, handle from the slot
field, reason of the bump). The record's generation names the CAM index in
its upper six bits, and the sweep compares it with that entry's previous
generation. A marked fetch is accepted, its credit returned, and it is not
installed. Its waiting lookups are answered ABORTED. Abort records wait in a
queue of four, which shifts towards its head so that ``abt_valid`` and
``abt_data`` are driven from flops.

7. Initialization
=================

After the core reset the directory controller walks the 2,048 addresses of
both directory halves together and writes every record FREE, and writes both
tag regfiles invalid during the first 128 of those cycles. The counts below
are measured from edge A, the rising edge of ``core_clk`` at which the reset
register at the port first samples ``core_rst_n`` high.

=============================================== =========
Event                                           Edge
=============================================== =========
first initialization write                      A + 1
last initialization write, ``init_done`` rises  A + 2,048
``req_ready`` rises                             A + 2,049
first request accepted                          A + 2,050
=============================================== =========

The limit in "Ameiva-XCC context cache: interface", section 7.1, is 2,060
cycles. No operation issues and no credit is returned before ``init_done``.
The dirty bits and data regfiles are not initialized, because a way is read
only while its tag is valid.

8. Clocking and resets
======================

The core runs on ``core_clk`` alone. ``core_rst_n`` and ``ring_rst_n`` are
registered once at the port and then used as synchronous, active-low resets
of their domains. Control flops are reset; datapath flops qualified by a
valid bit are not. A core reset drops every lookup, miss entry, fill, evict
and abort record, forgets the resident logins and restarts initialization.
The DMA engine is reset with the block and restores its four credits.

The clock gates (``xcc_icg``, test enable from ``scan_en``) gate the wide
registers that load rarely: the port FIFO slots, the parking slots, the
owner fields of the miss entries, the fill buffer beats, the evict queue and
the handle and link of the CAM entries. Synthesis adds a gate for every
other register that loads under an enable, down to single bits (1,532 on
the frozen RTL), with its test enable joined to ``scan_en`` at the
floorplan. Of the 13,893 flops, 2,763 are then clocked on every cycle,
mostly the pipeline registers of S1 to S7, the per-way dirty bits, the
counters and the arbiter.

9. Sizes and margins
====================

9.1 Throughput and latency
--------------------------

One lookup issues per cycle on hits, 966.8 million per second, against about
544 million per second for minimum-size FCoE frames on both ports in both
directions, a margin of 1.78. The hit latency is 7 cycles (7.24 ns).

9.2 Stage budget
----------------

The period of 1,034 ps leaves about 850 ps of logic per stage after the 31 ps
setup uncertainty, clock-to-output, setup and the 5% derate. The table gives
the longest path of each stage. Work that a stage cannot fit is done one
stage early and registered: the miss buffer's key and chain compares and the
dirty bits of the set in S3, the directory compares in the cycle after the
directory read. The login count zero flags and both neighbours of each count
are kept ready, so a late increment or decrement only selects.

===== ===================================================================== ======
Stage Longest path                                                          Levels
===== ===================================================================== ======
S1    port head multiplexer, set guard compare, round-robin, 4:1 select     about 14
S2    11-bit compare of 64 handles, one-hot AND-OR of index and epoch;      about 14
      login victim search from the zero flags into the install write
S3    240 ps SRAM, 18-bit way compare, hit encode, tag word select          about 12
S4    240 ps SRAM, 16-bit length compare, outcome select, slot link write   about 14
S5    bank select and forward multiplexer                                   about 4
S6    bypass multiplexer, 32-bit addition, result multiplexer               about 14
===== ===================================================================== ======

Every output port is driven from a flop, and every input port feeds at most
a few gates before a flop: fill beats are written to the buffer with an
enable that needs no tag decode, the event counters take registered event
pulses, and ``req_ready`` is formed for both outcomes of the late FIFO pop.

Synthesis at the slow corner, with ``OUTSTANDING_MISSES`` at 16, meets the
period by its estimate of the layout. A run at a 900 ps period meets it too,
so at least 130 ps of that estimate remain at 1,034 ps. The latest paths at
900 ps are the S6 bypass into the 32-bit addition, the login victim search
into the S2 generation, and the replay stage's choice of its next operation.

9.3 Miss buffer
---------------

With a fetch round trip of L cycles the block sustains ``OUTSTANDING_MISSES``
/ L misses per cycle: with 16 entries and 200 cycles (207 ns), 0.08 per cycle
or 77 million per second. The 2 x ``OUTSTANDING_MISSES`` parking slots hold
one lookup for each of S1 to S3 and the rest for lookups waiting behind
entries. The port hold-back threshold of four free slots keeps the lookups of
the other ports flowing at one per cycle while one port streams a pending
exchange.

9.4 Sweep time
--------------

A sweep takes about 14,100 cycles (14.6 us) on an idle block with 16 entries
(run 049). The steps before the directory sweep take 1,810 cycles: bump
scan 64, drain 9, second marking 64, tag sweep 1,664 and settle 9. The 512
tag sweep steps take 3.25 cycles each, because the set guard holds each step
behind the one before it in the same set. The directory sweep takes 12,288
cycles, three for each of its 4,096 records.

Directory jobs for misses, frees and evicts alternate with the sweep's
records. While the abort queue is full, a sweep step on a record that needs
an abort record gives up its turn without writing and reads the record again
at its next turn. The sweep then waits for the abort consumer, and the other
jobs keep their turns.

9.5 Sizing
----------

``OUTSTANDING_MISSES`` was set from the first synthesis of the complete RTL
(commit 8c12132), run at 8, 16 and 24 entries at the slow corner. The
counts include the 13 macros and the clock gates (138 at 16 entries), which
are not counted as registers.

==================== ========== ========== ======================================
OUTSTANDING_MISSES   Cells      Registers  Run
==================== ========== ========== ======================================
8                    41,668     10,937     first synthesis, 8c12132
16                   51,382     13,153     first synthesis, 8c12132
24                   62,024     15,369     first synthesis, 8c12132
16                   57,525     13,893     synthesis of 9e04d05
8                    46,430     11,413     synthesis of 9e04d05
==================== ========== ========== ======================================

The hierarchical synthesis of 8c12132 and 9e04d05 gives every count of this
table again. It uses the settings of the synthesis script and the current
constraints for both commits, since 8c12132 predates the constraint files.

Sixteen entries came nearest to 50,000 cells, so the planned value stands.
Each step of eight entries adds about 10,000 cells, mostly miss entries and
their two parking slots each. The timing work and the exchange-order fixes
that followed added 6,143 cells (12%) and 740 flops, so at 9e04d05 eight
entries would come nearer to 50,000. The value was not changed, because it
sets the miss rate that the block sustains (section 9.3) and the plan's
figure is 16.

The hierarchical synthesis keeps each instance of the top level as a module
but still optimizes the logic across the unit borders, so its totals equal
those of the flat runs. The table gives the cells and flops of each unit at
16 entries, as counted by ``tools/size_by_unit.tcl``. The top-level row holds
logic that was merged across unit borders and belongs to no single unit.

=============================== ====== ====== ====== ====== ====== ======
Unit                            8c12132       9e04d05       Growth
------------------------------- ------------- ------------- -------------
\                                Cells  Flops  Cells  Flops  Cells  Flops
=============================== ====== ====== ====== ====== ====== ======
miss buffer (``u_miss``)        16,919  5,447 21,985  6,032 +5,066   +585
login CAM (``u_login``)         12,642  2,973 14,862  3,101 +2,220   +128
exchange pipeline (``u_xpipe``)  8,083  1,953  8,447  1,955   +364     +2
directory (``u_dir``)            1,395    306  1,766    311   +371     +5
flush (``u_flush``)              1,734    477  1,875    474   +141     -3
arbiter (``u_arb``)                735    107    808    126    +73    +19
registers (``u_csr``)              794    186    800    190     +6     +4
ring node (``u_ring``)             614    142    604    142    -10      0
four ports (``u_port_*``)        1,777  1,552  1,790  1,552    +13      0
crossings (``u_sync``)              15      8     15      8      0      0
top level                        6,674      2  4,573      2 -2,101      0
total                           51,382 13,153 57,525 13,893 +6,143   +740
=============================== ====== ====== ====== ====== ====== ======

Nearly all of the growth lies in the miss buffer and the login CAM. The
miss buffer gained 585 flops. Of these, 448 hold the exchange chain that
keeps the lookups of one exchange in arrival order across queues: a held,
a tail and a previous-valid bit, a 6-bit previous slot and a 5-bit queue
number for each of the 32 parking slots. The chain target found in S3 takes
24 more. The directory request is now held in a register (58 flops), the
key, login and victim compares are made in S3 and registered (3 flops per
entry), and fill beats are judged one cycle after capture (8 flops). The
evict queue, which now shifts toward its head, has one flop fewer. The added
cells are the logic of these registers, such as the 32 exchange ID compares
of the chain, and the S4 decision, which now forms every outcome before the
late length check selects one.

The login CAM gained 128 flops, the zero flags of the in-use and open counts
of its 64 entries, from which the victim search now starts. Its added cells
are the second neighbour of every count, so that a late increment or
decrement only selects, and the live check, which tells the directory
whether a generation is current and free of a pending bump.

The smaller units grew mostly with their timing registers. The arbiter keeps
copies of the set and writer bit of the operations in S2 and S3 and a
registered count of directory pushes in flight (19 flops). The directory
registers its compare results with the read record (5 flops). The exchange
pipeline registers the four dirty bits of the set in S3 (4 flops) and no
longer keeps the writer bit of S2 and S3, which the set guard read before.
The register unit holds its four event pulses in flops before they count.
The abort queue of the flush unit shifts toward its head, which drops its
two 2-bit pointers for one valid flop. The ports form ``req_ready`` for both
outcomes of the pop. The victim key of each miss entry (208 flops) and the
previous generation of each login entry (448 flops) were present at 8c12132
and add nothing to the growth.

The top level lost 2,101 cells of merged logic, so the growth of a single
unit is known only within that amount. With each unit built in place and
nothing optimized across its ports, the block comes to 52,421 and 59,756
cells, and keeps 117 and 119 flops that the flat runs remove. The growth is
then 4,397 cells in the miss buffer, 2,536 in the login CAM, 238 in the
exchange pipeline and at most 76 in each other unit.

10. Floorplan
=============

10.1 Outline
------------

The core is sized for 54% starting utilization with the scan flops counted,
3:2 taller than wide. The derivation below uses the synthesis of 9e04d05.

================================ ============ ====================================
Item                             Area um2     Source
================================ ============ ====================================
standard cells                   8,496.7      19,473.7 less 10,977.0 of macro views
scan flops                       1,012.8      13,893 flops, SDFHx1 over DFFHQNx1
macros                           11,139.1     LEF outlines of the 13 macros
total                            20,648.6
core at 54%                      38,238.1     159.68 um by 239.49 um
================================ ============ ====================================

The core is 2,957 sites by 887 rows, and the die, 163.782 um by 245.97 um,
adds 2.052 um at the sides and 3.24 um at the top and bottom.

10.2 Macros
-----------

The macros are placed by a script that finds them by their master, in the
order of the data flow. The two directory SRAMs stand upright in a band along
the east edge, flush with the south edge, pins facing west, with a channel
between them. The ten regfiles form two facing columns of five in the
centre, pins toward a logic channel that holds S3 to S6. The west column is
mirrored. Each column has a tag regfile at its south end and two ways of
data above it, each way's two regfiles as neighbours. The regfiles of a
column stand 4.5 um apart and the column ends 2 um under the top of the
core, so it is 186 um tall and its tag regfile stays 0.8 um clear of the
login SRAM's halo. The macros block M1 to M4, so these gaps are the only
places where M2 and M4 cross a column; at 3.5 um the upper gaps of the east
column ran one or two tracks over at global route once synthesis gated
single bits (run 023), and at 4 um one track (run 024). The login SRAM sits under the
south end of the channel, pins west. Every macro has a 2 um halo, which
leaves room for the hold buffers on its pins. The rows stop 2 um above and
below a macro and 3 um beside it, which leaves the gcells at a column's
side to the wires that change layer there.

10.3 Pins and regions
---------------------

The following table gives the edge of each interface.

=============== ====================================== =========
Interface       Edge                                   Layer
=============== ====================================== =========
rx0, rx1        west                                   M4
tx0, tx1        east, lower two thirds                 M6
dma             north, east half                       M5, M7
abt, ring, scan south, west of the directory band       M5
clocks, resets  south, centre                          M5
=============== ====================================== =========

The upper third of the east edge carries no pin and no supply metal on M4 or
M6, so that a later revision can move the ``dma_`` bus there. The ``dma_``
flops sit in a placement region in the north-east, an L of two 16 um bands
under their pins on the north edge and beside that free stretch of the east
edge. The north band starts at the row halo of the east regfile column, so
that the flops drawn west do not pile up at its end in the middle of the
die. Global placement pads each cell by one site on either side, which
spreads the flop clusters whose pins fill M2. The placer and the legalizer keep every other cell out of a region, so
the region is held to what its flops need. The flops that take ``rx``
requests sit in an 8 um region along the west edge, with no logic between
pin and flop.

10.4 Power grid
---------------

M1 and M2 carry the rails, M5 and M6 the straps, and M8 and M9 a mesh whose
M9 straps are the block's supply pins. M7 carries no supply, so signals use
M1 to M7. The SRAM supply pins on M4 are joined from the M5 straps, which
reach the M8 mesh through via stacks over the macros too. The via stacks
from M5 to M8 are limited to six rows of cuts, which keeps their M6
landing under the kit's maximum M6 width, and the vias between M8 and M9
have a wider cut pitch than the default, which breaks the kit's cut spacing.
The M8 and M9 straps come every 10.8 um, which holds the static drop to
1.75% (runs 012 and 015).

10.5 Routing
------------

Signals are routed on M2 to M7, and clocks on M4 to M7. Global routing
keeps a quarter of the capacity of M2 to M5 and M7 for the detailed router,
as the kit's flow does, and none of M6. No cell or macro pin lies on M6,
so no room for pin access is needed there, and over the macros it is the
only horizontal layer, with gcell rows that the M6 straps leave one or two
tracks; a share kept there counted those rows at one track or none, and
left ten edges over in run 010 (run 014). The outline of the
north-east region, the gaps in the regfile columns and the rows 3 um
beside the macros come from the global routes of run 010, which overflowed
over the west directory SRAM and the east regfile column before them.

11. Revision status
===================

The RTL is frozen at commit 2b4a29f, the RTL of release 1.5. An RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.
