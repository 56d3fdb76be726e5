.. ==========================================================================
.. verification.rst : testbench, reference model and run plan of xcc
.. ==========================================================================

==========================================
Ameiva-XCC context cache: verification
==========================================

1. Testbench
============

The top-level testbench ``xcc_tb`` (``tb/xcc_tb.sv``) drives the design ``xcc``
at its ports, with default parameters, and checks every output against the
reference model ``xcc_ref`` (``tb/xcc_ref.sv``). Both are written from
"Ameiva-XCC context cache: interface", "Ameiva-XCC context cache:
specification", "Ameiva-XCC context cache: ports, register ring and
crossings" and "Ameiva-XCC context cache: protocol models". The bench reads no
internal signal of the design.

The model holds the architectural state only: for each exchange ID its state
(free, open, flushed), owner login and 128-bit context, and for each login its
256-bit context in host memory, its open exchanges and the lookups in flight.
Each response is applied to the model when it leaves the port, and is
accepted only if it is one of the outcomes that the interface allows for the
state at that moment.

The bench contains the following parts:

* four port drivers, each with its own queue, random gaps or saturation, and
  ``req_valid`` held until the transfer;
* a DMA engine with host memory (exchange contexts by host slot, login
  contexts by handle), a random fill latency, fills returned in any order, four
  fill credits restored by each core reset, random back-pressure on
  ``dma_mreq``, ``dma_evict`` and ``abt_ready``, and fetches or evicts held
  back on command;
* an upstream and a downstream ring node on ``ring_clk`` (node ``0x10``), with
  credits in both directions and packets for other nodes mixed in;
* a reset sequencer for each domain, and a watchdog that ends a run at a cycle
  limit or after 20,000 cycles without a transfer.

Stimulus comes from the bench's own xorshift generator, seeded from the run
name, so every simulator and every start state gives the same requests.
Logins 1900 to 1907 allow frames of 65,535 bytes. Every eighth login allows
1,024 bytes and the others 2,112.

2. Checks
=========

The checks made in every run are listed in the following table.

==================== =====================================================================
Interface            Check
==================== =====================================================================
lookup ports         one response per request taken; a response names an exchange with
                     a request outstanding on that port; responses of one exchange on
                     one port in request order; status and context as the model allows;
                     reserved bits zero; ``rsp_valid`` never unknown
DMA miss requests    kind, slot ``{2'b00, handle, xid}``, zero bits; entry below 16 and
                     not in use; at most 16 fetches and write-backs outstanding; a fetch
                     only of an open exchange whose context was written back in its
                     present life, and none more than 24 cycles after its login was
                     flushed; a write-back only of an open or flushed exchange
evicts               paired in order with write-back requests, never offered before its
                     request was taken, context naming the request's exchange and equal
                     to the model's within 16 cycles
valid/ready channels ``dma_mreq``, ``dma_evict`` and ``abt_`` held unchanged until taken
fill credits         never more than four returned
abort records        one for each exchange flushed by a logout or link-down, with its
                     handle and reason, and none for any other exchange, also none for
                     an exchange whose OPEN was answered ABORTED
ring link            credits both ways (at most four flits held by either side); bop and
                     eop framing; answers in command order with code, address, length
                     and read data; foreign packets forwarded unchanged and in order
core reset           every valid output low from the third edge at which ``core_rst_n``
                     is sampled low, and from the second edge after a reset of one
                     cycle, until ``req_ready`` rises; ``req_ready`` low, no credit
                     returned, until initialization ends, at most 2,060 cycles after
                     the reset port register samples ``core_rst_n`` high; all four
                     ports ready together; no ``ring_in_ret`` from the sixth ring edge
                     with ``core_rst_n`` low until it rises
ring reset           ``ring_out_val`` and ``ring_in_ret`` low through the reset; no
                     answer to a command sent before it
registers            counters HITS, MISSES, ABORTS and BUSIES equal to the DONE
                     responses, fetches, abort records and BUSY responses since the core
                     reset; STATUS initialized, no sweep, no miss entry, resident logins
                     between the logins with open exchanges and 64; STATUS read during
                     initialization zero in every field
==================== =====================================================================

Some sections add checks of their own, which are listed in the following
table.

=================================== ===========================================================
Section                             Check
=================================== ===========================================================
M1 to M4                            the later lookup answered after the earlier one, and
                                    served (DONE, FILLED or CLOSED), never UNKNOWN
every miss entry busy               the OPEN not answered while 16 fetches are held, and a
                                    hit of another exchange answered meanwhile
held evicts                         no lookup of a victim answered while its evict is held,
                                    then FILLED from the written-back context
pseudo-LRU rounds                   a victim is never one of the two exchanges used last in
                                    its set
first lookup of a login             a login fetch for handles 0 and 2047, which were never
                                    resident, whatever their CAM entries held before the reset
registers under traffic             each counter between its value when the command was sent
                                    and two above its value when the answer arrived; STATUS
                                    initialized, with at least as many miss entries in use as
                                    fetches held
sweep with a marked fetch held      STATUS bit 1 set 3,000 cycles after the last abort record
=================================== ===========================================================

A lookup whose response fails a check leaves its exchange unchecked for the
rest of the run, so that one fault is reported once and not through every
later lookup of that exchange. The error still fails the run.

3. Accepted outcomes
====================

The interface leaves some outcomes free. The model accepts these and no
others.

======================================================= ===========================================
Case                                                    Accepted
======================================================= ===========================================
a lookup of a cached or fetched exchange                DONE or FILLED, unless the run controls
                                                        residency
requests to one exchange on several ports               any order, applied once each; responses of
                                                        one cycle are tried in every order
a lookup of a login whose flush is in flight            the normal answer if taken before the bump,
                                                        else ABORTED or UNKNOWN, and never a
                                                        normal answer after either
a miss taken before the login's LOGOUT is answered      ABORTED, with nothing allocated; an OPEN
                                                        answered OPENED is aborted by the sweep
                                                        with its record
a lookup taken before the sweep frees its exchange      ABORTED or UNKNOWN
a flush by register (CONTROL, LOGOUT)                   the bump may come at any time after the
                                                        command, until the first abort record of
                                                        that reason
BUSY                                                    only for a login with no open exchange,
                                                        while 64 other logins are pinned (an open
                                                        exchange, a lookup in flight or answered
                                                        within 64 cycles, or a sweep within 32,000)
a ring command that meets a core reset                  answered or dropped, except one whose
                                                        flits were all sent while the ring node
                                                        sees the core in reset, which is answered
======================================================= ===========================================

4. Runs
=======

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. Only workload and latency print ``FIGURE`` lines. The runs
and their content are given in the following table.

=========== ==========================================================================
Run         Content
=========== ==========================================================================
workload    exchanges 0 to 127 opened in order after reset (all in way 0), 256 more
            opened, then four saturated ports of FRAME and READ, first on the one-way
            group, then on all 384; prints ``FIGURE hit_lookups_per_kcycle``
latency     one hit on each port with the pipeline idle, printing
            ``FIGURE hit_latency_cycles``; first lookups of logins 0 and 2047, with a
            TOO_LONG frame; contexts of ten exchanges in all ways of two sets driven
            past 2^24 bytes by 300 frames of up to 65,535 bytes, with misses and
            write-backs; six pseudo-LRU rounds over 122 sets of five exchanges
misses      back-to-back frames of one exchange, from one and from four ports; a tag
            cleared by CLOSE and reused; 16 sets of 8 exchanges with misses, fills,
            write-backs and evicts under back-pressure; 800 reads that leave clean
            victims; 16 simultaneous misses into sets of four dirty contexts; lookups
            of 64 victims while their evicts are held, in four rounds that give each
            miss entry victims of four sets; a held fetch on one streaming exchange
            while three ports hit; hits on the victim set during a miss; two misses to
            one set; OPEN into a set while the old owner's frames stream; M1 at 30
            offsets; M3, M4, a login miss with every entry busy, M3 with one entry
            free; M2 on one port (CAM entry 0) and on two ports
flush       logout by opcode with a fill held through the whole sweep; OPEN by a
            login being swept; lookups that miss around a bump; link-down of each
            link with a fill held; logout by register; two logouts of one login;
            misses of the login at CAM entry 0 one to four cycles before its LOGOUT,
            with an OPEN among them and fills waiting behind two held evicts; 96
            CLOSEs streamed into a directory sweep, twice, each exchange reopened by
            another login
pinned      64 logins pinned: BUSY at once without a fetch while closing frames
            flow; a login fill returning when no login is evictable; OPEN of the only
            evictable login while another login's fill installs, at seven offsets;
            logout of a pinned login, its abort records, and the login evictable
            after its sweep; M2 with every other login pinned; each of the 64 CAM
            entries freed and taken by a new login in turn; link-down of both links,
            which bumps all 64 logins in one sweep, and reads of their exchanges
            after the first record
core_reset  core reset with fetches, fill beats and write-backs in flight; first
            requests taken at the edge where ``req_ready`` rises; exchanges from
            before the reset answered UNKNOWN; a second reset during a sweep with an
            evict held back; ring commands around both resets; ring flits sent while
            the ring node sees a core reset of 400 cycles, and a STATUS read answered
            during initialization; core resets of one and of eight cycles at 16
            phases of a ring command
ring        every register and answer code; malformed packets of 2 to 12 flits;
            foreign packets under slow and bursty credits; counters after traffic;
            STATUS and the four counters read six times while lookups run and three
            fetches are held; ring reset in a command's flits, before its answer,
            in an answer and in a forwarded packet, each followed by a command in
            the first cycle after the reset
freeze      ID and CONTROL of the revision under test; the four counters while
            FREEZE is set, through a ring reset, after FREEZE is cleared, after a
            link-down written together with FREEZE, and after a core reset
            (section 9)
random      6,000 random requests over 16 logins and 160 exchanges in 16 sets, with
            random gaps, fill latency and back-pressure
random2     the same with another seed
=========== ==========================================================================

Every run ends by reading the counters and STATUS after the block has
settled. The hit latency is measured from the edge that takes the request to
the rise of ``rsp_valid``, in clock periods. The hit rate counts the responses
of all four ports over 8,192 cycles that start 64 cycles into the hit phase.

5. Review findings and cases
============================

The review findings, the review cases and the protocol model's
counterexamples are covered as given in the following table.

============ ================================================================= ============
Item         Test                                                              Run
============ ================================================================= ============
DR-1         saturated hits on exchanges that all sit in way 0                 workload
DR-2         a held fetch on one streaming exchange while three ports hit;     misses
             16 simultaneous misses, then their replays
DR-3         BUSY at once with every login pinned, no login fetch, closing     pinned
             frames still served
DR-4         fills held across logout by opcode, logout by register and        flush
             link-down; the parked lookups ABORTED
DR-5         hits on the victim set during a miss; two misses to one set;      misses
             lookups of each victim while its evict is held
DR-6         OPEN of the only evictable login while another login's fill       pinned
             installs, at seven offsets
DR-7         OPEN into a set while the frames of the way's old owner stream    misses
DR-8         core reset in mid-traffic, first access at the ready edge, old    core_reset
             exchanges UNKNOWN
DR-9         ring reset at four points of a command; core resets of one and    ring,
             eight cycles at 16 phases of a command; flits sent during a core  core_reset
             reset
DR-10        floorplan; checked by the placement check, not by the bench       --
DR-11        a tag cleared by CLOSE and reused                                 misses
case (a)     16 misses into full dirty sets, 16 fetches at once, at least 16   misses
             write-backs
case (b)     lookups missing around a generation bump, at offsets before and   flush
             after the LOGOUT
case (c)     core reset with fetches, fill beats and write-backs in flight     core_reset
case (d)     a login fill with no evictable login: dropped, four credits       pinned
             back, both parked lookups BUSY
case (e)     abort records of a logged-out pinned login with its handle, and   pinned
             the login evicted by the next login after its sweep
STATUS       STATUS and counters read while lookups run                        ring
ring         flits sent while the ring node sees a core reset                  core_reset
M1           OPEN then FRAME and READ of a login that is not resident, with    misses
             the login fill released from four cycles before the second
             lookup to ten after, on the OPEN's port and on another
M2           OPEN of a free exchange and LOGOUT of its login on consecutive    misses,
             cycles; OPEN ABORTED with no record, or OPENED and swept; no      pinned,
             later hit; the login evictable afterwards                         flush
M3           OPEN then FRAME of a free exchange while 16 fetches hold every    misses
             miss entry; the OPEN waits, OPENED then FILLED in order
M4           M3 with the login not resident and 15 fetches held, and with 16   misses
             fetches held, where the login miss waits for an entry
============ ================================================================= ============

6. Results
==========

6.1 Runs
--------

Every run passes on the RTL of commit 9e04d05. The run times of Verilator,
one run at a time on one thread, are given in the following table.

=========== ======= =============================================================
Run         Time    Remark
=========== ======= =============================================================
workload    0.7 s   1,000 lookups per 1,000 cycles, also on the one-way group
latency     0.9 s   7 cycles on every port, for READ and FRAME; 732 victims
                    checked by the pseudo-LRU rounds
misses      2.7 s   16 fetches outstanding at once in case (a); 64 victims looked
                    up under held evicts; M2 answered ABORTED on both logins
flush       5.3 s   fill held through a whole sweep with STATUS bit 1 set
pinned      2.2 s   all 64 CAM entries reused in turn; M2 answered ABORTED
core_reset  1.9 s   initialization within 2,060 cycles after each of 20 core
                    resets
ring        1.2 s   registers read under traffic in six rounds
random      1.1 s
random2     1.1 s
=========== ======= =============================================================

``signoff run signoff/xcc.toml --only lock,design,bench,coverage,mutants``
reported 14.5 s of simulation for the nine runs, against the limit of 40 s.

6.2 Mutants and coverage
------------------------

The same command gave the figures below. The figures before the new tests
come from the same command on the bench of nine runs as first written, with
the RTL of that time.

================================ ================ ======== =================
Figure                           Result           Bar      Before
================================ ================ ======== =================
mutants over all modules         29 of 30 caught  26       23 of 30
mutants in control logic         20 of 20 caught  14       17 of 20
line coverage                    99.85 %          90 %     98.59 %
branch coverage                  99.66 %          90 %     97.77 %
================================ ================ ======== =================

The mutant draw depends on the RTL text, so an RTL change redraws some
mutants. Of the draw, one mutant is proved equivalent and one is set aside by
the sign-off rules.

One mutant survives the bench, number 24 of the draw. On a clean install of
miss entry 2 it clears bit 1 of the victim exchange ID that the entry keeps.
That key is compared with later lookups only while the entry's victim flag is
set. A dirty install sets the flag and loads the whole key, and the flag is
cleared when the evict leaves the queue. An install of the entry is issued
only from the install state and only one is in flight, so no install reports
while the flag is set and the cleared bit is never read. This was proved with
the equivalence checker on the RTL with the change applied to a copy, against
the unchanged RTL. Both copies are read to bit level by synthesis, with the
values that the language leaves open fixed alike, and their clock gates are
read as enables. The mutant keeps unread twins of the two changed flip-flops,
and both designs show these flip-flops at two extra outputs. The argument is
given to the checker as 42 invariants on the replay stage, the pipeline, the
directory read and the evict queue (``tools/mutant/invariants.lec``), which
it proves inductive together with the pairing of all other registers.
``tools/mutant/prove.sh build/mutant/proof`` ended with exit 0 and the
verdict EQUIVALENT, with its certificate checked, in 41 s. The claim is one
way, with scan_en held low: every run of the mutant after the reset is a run
of the unchanged RTL. The reset is held for three ticks of both clocks and
one more core clock tick, and what happens during it is not compared. The
same job on a copy that clears the bit at a dirty install instead found no
proof and ended with exit 2. A mutant of the arbiter's count of directory
pushes, drawn before the RTL changed, ignored opcode bit 3 in the compare
with CLOSE, so that a request of opcode 12 counted as a push. That can only
hold a lookup back for a cycle, which no functional check sees.

Two branches are not reached: the default item of a case in the ring node
and the else arm of the directory's evaluation step (``eval_done``). No
coverage exclusion is used.

7. Faults found
===============

Earlier versions of the design failed these runs on faults that have since
been corrected: an OPEN answered EXISTS, lookups of one exchange on one port
answered out of order, a stop with lookups parked behind a login fetch, and a
second LOGOUT answered ABORTED. The M2 test in the pinned run then found an
OPEN answered ABORTED whose exchange still received an abort record after
the sweep (finding F5). That fault is not seen with the RTL of commit
9e04d05, whose directory read compares the lookup's generation.

Each of the following checks was seen to fail once, on a copy of the design
with one output disturbed: the credit count (an extra ``dma_fill_ret``), the
evicted context (one bit changed), the entry number (entry 17), the abort
reason, the ring answer (a changed flit), the response count (an extra
``rsp_valid``), ``req_ready`` in reset, the DONE expectation (FILLED for
DONE) and the evict pairing (an early ``dma_evict_valid``). The record after
an ABORTED OPEN was seen to fail on the design fault above. The mutant runs
show the new sections failing on the mutants they were written for: entry
cycling and the link-down of all logins (open counts and epochs of single
CAM entries), wide contexts (a stuck data bit of way 3), the first lookups of
logins 0 and 2047 (a CAM entry that is valid while empty) and the pseudo-LRU
rounds (a lost pseudo-LRU bit).

8. Not covered
==============

The following is not tested by the bench:

* counters and context fields past their wrap (2^32 bytes, 65,536 frames),
  and byte counts above about 2^25;
* other values of ``OUTSTANDING_MISSES`` than 16, since the bench overrides no
  parameter;
* scan, since ``scan_en`` is held low and ``scan_out`` is not checked;
* the timing of the arbiter's hold-back rules, beyond the hit rate and the
  hit latency, so a change that only delays a lookup by a cycle passes;
* the exact pseudo-LRU way, since the rounds assume that an empty set fills
  ways 0 to 3 in turn and check only that the two exchanges used last are
  never the victim;
* a clean victim, which leaves no trace on the bus, so its choice is not
  checked;
* ring and core resets that overlap in other ways than the ones listed in
  section 4.

The gate-level runs and the four-state runs are made by the sign-off checks
and not recorded here.

9. Revision 2
=============

9.1 Function
------------

Release 1.2 holds two revisions of the function in one RTL. Revision 1 is
the function of releases 1.0 and 1.1. Revision 2 reaches the chip on a
metal-only respin and is selected by the define ``XCC_REV2``, which the RTL,
the testbench and the reference model all read. The design description
``design_rev2.json`` gives the define to the design and to the bench, and
the sign-off configuration ``signoff/xcc_rev2_bench.toml`` runs the function
checks on it. The function is specified in "Ameiva-XCC context cache:
interface", section 6.3. The registers that differ are given in the
following table.

============================== ============================= ==================================
Register                       Revision 1                    Revision 2
============================== ============================= ==================================
ID (0x00)                      0x58434301                    0x58434302
CONTROL (0x01) written         bits 1:0 pulse ``link_down``  bits 1:0 pulse ``link_down``, and
                                                             bit 2 is loaded into FREEZE
CONTROL read                   0                             FREEZE at bit 2, zero elsewhere
HITS to BUSIES (0x04 to 0x07)  count every event             hold while FREEZE is 1, and the
                                                             events of that time are never
                                                             counted
FREEZE at reset                not present                   cleared by a core reset, kept
                                                             through a ring reset
============================== ============================= ==================================

9.2 Reference model
-------------------

The reference model holds FREEZE and the values of the four counters. It
takes a write of CONTROL when the test issues it, and ignores bit 2 in
revision 1. It counts an event when the bench sees it: a DONE response for
HITS, a fetch or login fetch taken for MISSES, an abort record taken for
ABORTS and a BUSY response for BUSIES. An event seen while the model's
FREEZE is 1 is dropped, and a core reset clears FREEZE and the counters.

The design counts an event a few cycles away from the cycle in which the
bench sees it, and takes FREEZE at the edge that executes the write. The
model is therefore exact only where FREEZE changes while no lookup, fetch or
abort record is in flight, and every write of FREEZE in the runs is made
after the block has settled. The counter checks of section 2 now take the
model's values, which equal the event counts while FREEZE stays 0, so they
check what they checked before. Every ID read of the other runs expects the
ID of the revision under test.

9.3 Freeze run
--------------

The run ``+test=freeze`` is the tenth run of both revisions. It first opens
one exchange for each of 64 logins, so that every CAM entry is pinned, and
six dirty exchanges of set 70 for one of them, so that two of the six are
always in host memory. One round of traffic then gives 40 DONE responses,
two fetches in set 70 and four BUSY responses for logins that are not
resident. A round that gives no DONE, fetch or BUSY fails the run, so that a
hold is never shown on counters that had nothing to count.

The steps and the values that they expect are given in the following table.
The last column numbers the tests asked for revision 2: counting held (1),
events of the freeze not counted (2), CONTROL read-back (3), FREEZE written
with a link-down bit (4), the two resets (5) and the ID (6).

==== ================================== ================================ ========================== =======
Step Action                             Revision 2 expects               Revision 1 expects         Test
==== ================================== ================================ ========================== =======
1    ID and CONTROL read after reset    ID 0x58434302, CONTROL 0         ID 0x58434301, CONTROL 0   3, 6
2    CONTROL written 0xFFFFFFFC and     CONTROL 0x00000004, counters as  CONTROL 0, counters moved  1, 3
     read, one round, counters read     read before the write            by the round
3    ring reset, CONTROL and ID read,   CONTROL 0x00000004, counters     CONTROL 0, counters moved  5, 6
     one round, counters read           unchanged                        by the round
4    CONTROL written 0xFFFFFFF8 and     CONTROL 0, counters as read      CONTROL 0, counters moved  1, 2, 3
     read, one round, counters read     before step 2 plus this round's  by all three rounds
                                        events
5    CONTROL written 0x00000005 and     CONTROL 0x00000004, 38 abort     CONTROL 0, ABORTS moved by 4
     read, records and sweep awaited,   records for link 0, the READ     38
     READ of a link 0 exchange and      answered UNKNOWN, counters
     FRAME of a link 1 exchange         unchanged
6    CONTROL written 0x00000002 (FREEZE the 32 records of link 1         HITS 125, MISSES 72,       2
     cleared, link 1 down), records     counted, HITS 44, MISSES 68,     ABORTS 70, BUSIES 12
     awaited, counters read             ABORTS 32, BUSIES 4
7    CONTROL written 0x00000004, read   CONTROL 0 and counters 0 after   the same                   5, 6
     and written again, core reset, ID, the reset, then HITS 16 and
     CONTROL and counters read, eight   MISSES 4
     exchanges opened and framed twice
==== ================================== ================================ ========================== =======

In steps 2 to 5 the counters are compared twice: with the model, and with
the values read before FREEZE was set plus the events that the bench saw
since FREEZE was last cleared (in revision 1, since step 2). The holds
therefore do not rest on the model alone. The second write of step 7 makes
the write of FREEZE the last ring command before the core reset, which
section 9.4 explains. The run ends at core cycle 39,709 in both revisions.

9.4 Results
-----------

The two sign-off runs below were made on the RTL of commit e633462 with the
final bench. Each ended with the verdict given in the table.

======== ============================================================= ==========================
Revision Command and output folder                                     Verdict line
======== ============================================================= ==========================
2        ``signoff run signoff/xcc_rev2_bench.toml --only               ``SIGNOFF PARTIAL
         lock,design,bench,coverage,mutants -j 4 --out                  xcc_rev2_bench (not signed
         build/signoff/tb_rev2``                                        off): 5 passed``
1        ``signoff run signoff/xcc.toml --only                          ``SIGNOFF PARTIAL xcc (not
         lock,design,bench,coverage,mutants -j 4 --out                  signed off): 5 passed``
         build/signoff/tb_rev1``
======== ============================================================= ==========================

The checks lock, design, bench, coverage and mutants passed in both runs,
with the figures in the following table. The bars are those that signoff
printed.

=============================== ================= ================= ========
Figure                          Revision 2        Revision 1        Bar
=============================== ================= ================= ========
runs passing                    10 of 10          10 of 10          10 of 10
freeze run, Verilator           1.97 s            1.73 s            none
simulation of all runs          20.6 s            19.6 s            40 s
line coverage                   99.85 %           99.85 %           90 %
branch coverage                 99.66 %           99.66 %           90 %
mutants over all modules        28 of 30 caught   29 of 30 caught   85 %
mutants in control logic        20 of 20 caught   20 of 20 caught   70 %
=============================== ================= ================= ========

The nine runs took 18.7 s together with the bench as it was before this
section's changes (``signoff run signoff/xcc.toml --only design,bench -j 4``
in a copy of the work tree outside the repository). Coverage misses the same two
branches as section 6.2 describes, and the two lines of the ring node's
default item. Mutant 18 is proved equivalent in both draws.

Of the revision 2 draw, two mutants lie on the changed lines. Mutant 5 holds
``~freeze`` at 1 in the term of ABORTS, so ABORTS counts nothing, and the
freeze run catches it. Mutant 102, which both draws hold, sets bit 20 of
MISSES in its adder and is caught by the workload run. No drawn mutant lies
in the FREEZE register, its load, its read-back or the terms of the other
three counters. The revision 1 draw has none in FREEZE logic, since that
logic is not built there.

Mutant 24 survives in both draws and is the mutant that section 6.2
describes. Mutant 9 of the revision 2 draw survives as well. It holds the
test enable of a clock gate at 0, and shows only when ``scan_en`` rises. The
release configuration holds ``scan_en`` at 0 in its ``[[inserted]]`` entry,
so the revision 1 draw sets the same mutant (number 8) aside by rule. The
configuration of revision 2 has no such entry and counts it as a survivor.

The FREEZE logic was therefore mutated by hand, one operator at a time, in
copies of the work tree outside the repository. Each copy was built with
``-DXCC_REV2`` by the Verilator command that signoff uses for the bench,
and run with ``+verilator+seed+1 +test=freeze +period_ns=1.0343``. The
results with the final bench are given in the following table. Each first
error is a ring read that differs from the expected value.

====== ============================================================== ========== =================================
Mutant Change                                                         Result     First error
====== ============================================================== ========== =================================
H1     reset value of FREEZE 1                                        caught     cycle 2,261, CONTROL 0x4 for 0
H2     reset of FREEZE lost (it keeps its value)                      caught     cycle 38,702, CONTROL 0x4 for 0
H3     load enable with the CONTROL decode inverted                   caught     cycle 4,079, CONTROL 0 for 0x4
H4     load enable without ``execute``                                caught     cycle 38,702, CONTROL 0x4 for 0
H5     write data bit 2 inverted                                      caught     cycle 4,079, CONTROL 0 for 0x4
H6     write data bit 2 held at 0                                     caught     cycle 4,079, CONTROL 0 for 0x4
H7     FREEZE loaded from write data bit 1                            caught     cycle 4,079, CONTROL 0 for 0x4
H8     FREEZE inverted in the CONTROL read                            caught     cycle 2,261, CONTROL 0x4 for 0
H9     FREEZE held at 0 in the CONTROL read                           caught     cycle 4,079, CONTROL 0 for 0x4
H10    ``freeze`` held at 0 in the term of HITS                       caught     cycle 4,277, HITS 44 for 4
H11    ``freeze`` held at 0 in the term of MISSES                     caught     cycle 4,360, MISSES 68 for 66
H12    ``freeze`` held at 0 in the term of ABORTS                     caught     cycle 21,139, ABORTS 38 for 0
H13    ``freeze`` held at 0 in the term of BUSIES                     caught     cycle 4,538, BUSIES 4 for 0
H14    ``~freeze`` inverted in the term of HITS                       caught     cycle 3,214, HITS 0 for 4
H15    FREEZE built only above revision 2                             caught     cycle 4,079, CONTROL 0 for 0x4
H16    revision byte of ID one less                                   caught     cycle 2,179, ID 0x58434301 for 0x58434302
====== ============================================================== ========== =================================

H4 survived the first version of the run, in which the last command before
the core reset was the read of CONTROL. The ring keeps the words of the last
command after its answer. With a load that no longer waits for the command
to execute, FREEZE is loaded again from a CONTROL write as soon as the core
reset ends. The run now repeats the write after its read-back, and H4 fails
there. The other fifteen mutants failed the first version as well. The
mutants' copies and logs were made outside the repository and are not
committed.

The metal revision's own configuration (``signoff/xcc_metal.toml``) holds
``scan_en`` at 0 like the other two, and in its whole sign-off run of run
031 the revision 2 draw ended with 29 of 30 and 20 of 20 mutants caught,
mutant 9 set aside by that rule, and the same coverage.

9.5 Not covered
---------------

The following is not tested for revision 2:

* the cycle at which FREEZE takes effect, since every change of FREEZE is
  made with no event in flight, so a design that took FREEZE a cycle early
  or late, or held the registered event rather than the counter, passes;
* a write of FREEZE that meets a core reset, for which the model, which
  takes the write when it is issued, would be wrong;
* counters read while lookups run with FREEZE set, since the register
  checks under traffic in the ring run keep FREEZE at 0;
* the gate-level and four-state runs (the gatesim check) of either
  revision, which the two runs above left out.
