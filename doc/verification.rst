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
                     one port in request order, apart from a LOGOUT, whose xid field is
                     ignored; status and context as the model allows; reserved bits
                     zero; ``rsp_valid`` never unknown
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
READ, CLOSE and OPEN of one set     every request answered within 2,000 cycles of the last take,
                                    each READ FILLED, each CLOSE CLOSED and each OPEN OPENED
victim looked up after its evict    the victim's fetch taken before the last lookup of the
                                    installed exchange is answered; none of those lookups
                                    answered while the evict is held; every lookup FILLED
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
                                                        normal answer after either, except that
                                                        an OPEN of a flushed exchange is accepted
                                                        EXISTS whenever it was taken, until the
                                                        exchange's abort record
a miss taken before the login's LOGOUT is answered      ABORTED, with nothing allocated, also
                                                        where another login holds the exchange
                                                        and for opcodes 6 to 15; an OPEN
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
``BENCH FAIL``. Only workload and latency print ``FIGURE`` lines. The
sign-off configuration allows twelve runs, so the tests ``freeze_read``,
``logout_entry``, ``abort_stall``, ``reset_ready``, ``reset_command``,
``logout_loop``, ``reinstall`` and ``victim_refetch`` close other runs, and
each can also be selected alone. The runs and their content are given in
the following table.

============ ==========================================================================
Run          Content
============ ==========================================================================
workload     exchanges 0 to 127 opened in order after reset (all in way 0), 256 more
             opened, then four saturated ports of FRAME and READ, first on the one-way
             group, then on all 384; prints ``FIGURE hit_lookups_per_kcycle``
latency      one hit on each port with the pipeline idle, printing
             ``FIGURE hit_latency_cycles``; first lookups of logins 0 and 2047, with a
             TOO_LONG frame; contexts of ten exchanges in all ways of two sets driven
             past 2^24 bytes by 300 frames of up to 65,535 bytes, with misses and
             write-backs; six pseudo-LRU rounds over 122 sets of five exchanges
misses       back-to-back frames of one exchange, from one and from four ports; a tag
             cleared by CLOSE and reused; 16 sets of 8 exchanges with misses, fills,
             write-backs and evicts under back-pressure; 800 reads that leave clean
             victims; 16 simultaneous misses into sets of four dirty contexts; lookups
             of 64 victims while their evicts are held, in four rounds that give each
             miss entry victims of four sets; a held fetch on one streaming exchange
             while three ports hit; hits on the victim set during a miss; two misses to
             one set; OPEN into a set while the old owner's frames stream; M1 at 30
             offsets; M3, M4, a login miss with every entry busy, M3 with one entry
             free; M2 on one port (CAM entry 0) and on two ports; then the test of
             ``reinstall`` in 11 variants, each after a core reset: login 0x95 opens
             and frames exchanges 0x3ee, 0x56e, 0x6ee and 0x86e of set 0x6e (0xa6e
             too in three variants), and four more exchanges of the set push them
             out to host memory. Each port then takes a READ, a CLOSE and an OPEN
             of one of them on three successive edges (the fifth exchange on
             ``rx0`` behind the first). The fills are held until the fourth fetch
             is out (seeds 21 and 22, and 41 with five exchanges), or come 2 to 60
             cycles after their fetch (seeds 31 to 36, and 42 and 43 with five).
             Every request must be answered within 2,000 cycles of the last take,
             the READ FILLED, the CLOSE CLOSED and the OPEN OPENED, and every
             exchange of the set then reads back with the model's context. The
             run ends with the test of ``victim_refetch``. In each of sets 0x0a,
             0x30, 0x51 and 0x77 one login opens five exchanges, so that one of
             them is in host memory. In each of four rounds the four cached
             contexts are framed in a new order, and the fifth is looked up
             with ``dma_evict`` held. Once the write-back request names the
             victim, 11 more lookups of the fifth (9 at 8 entries) are taken on
             the four ports. The evict is then let go, and 2 to 6 cycles after
             it is taken one lookup of the victim follows. Its fetch must be
             taken before the last lookup of the fifth exchange is answered
flush        logout by opcode with a fill held through the whole sweep; OPEN by a
             login being swept; lookups that miss around a bump; link-down of each
             link with a fill held; logout by register; two logouts of one login;
             misses of the login at CAM entry 0 one to four cycles before its LOGOUT,
             with an OPEN among them and fills waiting behind two held evicts; 96
             CLOSEs streamed into a directory sweep, twice, each exchange reopened by
             another login; then, after a core reset, the test of ``abort_stall``:
             ``abt_ready`` held low through the LOGOUT of a login with 40 open
             exchanges until the abort queue is full, a READ of a free exchange by
             a resident login answered within 200 cycles and 24 CLOSEs of six other
             logins on the four ports within 400, and every abort record posted
             once after ``abt_ready`` rises; then a login at exchange IDs 4091
             to 4095 logged out with ``abt_ready`` low for 16,000 cycles, so
             that the sweep waits at the directory's last record, which STATUS
             must still show as running, and whose record must come once
             ``abt_ready`` rises
pinned       64 logins pinned: BUSY at once without a fetch while closing frames
             flow; a login fill returning when no login is evictable; OPEN of the only
             evictable login while another login's fill installs, at seven offsets;
             logout of a pinned login, its abort records, and the login evictable
             after its sweep; M2 with every other login pinned; each of the 64 CAM
             entries freed and taken by a new login in turn; link-down of both links,
             which bumps all 64 logins in one sweep, and reads of their exchanges
             after the first record; then, after a core reset, the tests of
             ``logout_entry``: a LOGOUT taken while every miss entry holds a login
             fetch (two more login misses waiting, STATUS showing the entries in
             use), and a LOGOUT whose xid field names an exchange with a held
             fetch, each followed on its port by a FRAME and a READ of a cached
             exchange of the login on the next two edges, which must be answered
             ABORTED or UNKNOWN; the held fetch's lookup ABORTED or UNKNOWN, one
             abort record for each exchange of the login; then the test of
             ``logout_loop``: 24 lookups of logins 0x100 and 0x101 on ``rx0``, all
             with xid 0x200, each time after a core reset and with fills 2 to 60
             cycles late, and a LOGOUT of 0x100 either last or moved ahead of the waiting
             lookups 0, 40, 100, 175 or 320 cycles after the second OPEN of 0x100
             is taken, under four fill seeds; every request answered within
             16,000 cycles of the last take, the LOGOUT answered LOGGED_OUT, and
             the READ, FRAME, FIRST and CLOSE of 0x100 behind it ABORTED or
             UNKNOWN
core_reset   core reset with fetches, fill beats and write-backs in flight; first
             requests taken at the edge where ``req_ready`` rises; exchanges from
             before the reset answered UNKNOWN; a second reset during a sweep with an
             evict held back; ring commands around both resets; ring flits sent while
             the ring node sees a core reset of 400 cycles, and a STATUS read answered
             during initialization; core resets of one and of eight cycles at 16
             phases of a ring command; then the test of ``reset_ready``: core resets
             of two and of five edges that first sample ``core_rst_n`` low at an edge
             where every port takes a request, with ``req_valid`` held through the
             next edge, at which ``req_ready`` must be low on every port
ring         every register and answer code; malformed packets of 2 to 12 flits;
             foreign packets under slow and bursty credits; counters after traffic;
             STATUS and the four counters read six times while lookups run and three
             fetches are held; ring reset in a command's flits, before its answer,
             in an answer and in a forwarded packet, each followed by a command in
             the first cycle after the reset
freeze       ID and CONTROL of the revision under test; the four counters while
             FREEZE is set, through a ring reset, after FREEZE is cleared, after a
             link-down written together with FREEZE, and after a core reset
             (section 9); then, after another core reset, the reads of
             ``freeze_read``: the four counters read 32 times over the ring while
             DONE and BUSY answers flow, fetches and abort records are let go
             beside the reads and FREEZE is set, each read against the snapshot,
             and the totals after FREEZE is cleared amid traffic (section 9.4)
freeze_cut   FREEZE set and cleared amid DONE and BUSY answers in turn, with held
             fetches and held abort records let go at the write; the cut cycle
             that each counter admits, checked against the write's window
             (section 9.4)
freeze_reset a ring reset and a core reset in mid-freeze with traffic, the first
             events after that core reset, and a write of FREEZE that meets a core
             reset at seven offsets (section 9.4); then the test of
             ``reset_command``: a register write followed 0 to 3 core cycles after
             its last flit by a core reset of 2 to 5 edges, in all 16 combinations;
             at revision 2 the write sets FREEZE, and CONTROL read after the reset
             must show it clear wherever no answer packet came. At revision 1 a
             LOGOUT write stands in, whose effect no reset leaves visible, so only
             its answers are checked
random       6,000 random requests over 16 logins and 160 exchanges in 16 sets, with
             random gaps, fill latency and back-pressure
random2      the same with another seed
============ ==========================================================================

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

Every run passes on the RTL of release 1.5 at both revisions (run 052). The
run times of Verilator, one run at a time on one thread, were measured on
the RTL of commit 9e04d05, before the later tests were added, and are given
in the following table.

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

The sign-off of release 1.5 (run 052) gave the figures below for revision
1. The figures before the new tests come from the same command on the bench
of nine runs as first written, with the RTL of that time.

================================ ================ ======== =================
Figure                           Result           Bar      Before
================================ ================ ======== =================
mutants over all modules         29 of 30 caught  26       23 of 30
mutants in control logic         20 of 20 caught  14       17 of 20
line coverage                    99.855 %         90 %     98.59 %
branch coverage                  99.832 %         90 %     97.77 %
================================ ================ ======== =================

The mutant draw depends on the RTL text, so an RTL change redraws some
mutants. Of the draw, one mutant is proved equivalent and one is set aside by
the sign-off rules.

One mutant survives the bench, number 25 of the draw of release 1.5. On a clean install of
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
verdict EQUIVALENT, with its certificate checked, in 41 s, and again on the
RTL of release 1.5 (run 050). The claim is one
way, with scan_en held low: every run of the mutant after the reset is a run
of the unchanged RTL. The reset is held for three ticks of both clocks and
one more core clock tick, and what happens during it is not compared. The
same job on a copy that clears the bit at a dirty install instead found no
proof and ended with exit 2. A mutant of the arbiter's count of directory
pushes, drawn before the RTL changed, ignored opcode bit 3 in the compare
with CLOSE, so that a request of opcode 12 counted as a push. That can only
hold a lookup back for a cycle, which no functional check sees.

One branch and its two lines are not reached on the RTL of release 1.5:
the default item of a case in the ring node (``rtl/xcc_ring.sv``, lines
195 and 196). No coverage exclusion is used (run 052).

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

Four faults at the ports of the RTL of release 1.4 are covered by tests of
their own, which fail on that RTL and pass on the mended one at 8, 16 and
24 entries and both revisions (``tests/fault_tests.sh``, run 050), except
``reset_command`` at revision 1 (section 8). They are given in the following
table.

============== ============================================ ==============================================
Test           Fault of release 1.4                         First failure on it (revision 1, 8 entries)
============== ============================================ ==============================================
logout_entry   a LOGOUT without a free miss entry, or whose FRAME behind the LOGOUT answered DONE at t + 9,
               xid field named a held lookup, did not key   and the sweep then aborted the exchange, so its
               the later lookups of its login               update was lost
abort_stall    a sweep step waited in the directory for     READ of a free exchange not answered within 200
               room in the abort queue, which stopped       cycles while ``abt_ready`` is low
               every miss, free and evict
reset_ready    ``req_ready`` fell one edge after the core   ``req_ready`` high on all four ports at the
               domain entered reset                         first edge in reset, with ``req_valid`` high
reset_command  the ring node dropped the answer of a        at revision 2: no answer packet, yet CONTROL
               command that the register unit ran after a   read 4 after the reset
               short core reset
============== ============================================ ==============================================

A fault of the RTL of release 1.5 is covered by ``logout_loop``. Replays
passed the lookups of a logged-out login back and forth between its logout
entry and an exchange entry of their xid, so they were never answered. The
test fails on that RTL at 8, 16 and 24 entries and both revisions, and passes
on the mended RTL everywhere (``tests/fault_tests.sh``, run 055). At 8
entries 11 of its 24 variants stop with 6 to 12 lookups unanswered and STATUS
showing two miss entries in use. At 16 and 24 entries only the variant of seed
11 with the LOGOUT at offset 100 stops, with 20 lookups unanswered.

``reinstall`` fails on the RTL of release 1.6 at 8, 16 and 24 entries and
both revisions, and passes on the mended RTL everywhere
(``tests/fault_tests.sh``, run 064). With four exchanges
both held variants stop, and so do seeds 31, 33 and 36 of the late fills,
each with the READs answered FILLED, the CLOSEs CLOSED and the four OPENs
unanswered. Seeds 32, 34 and 35 pass. With five exchanges seeds 41 and 42
stop at every size, and seed 43 at 16 and 24 entries.

``victim_refetch`` covers a miss entry that keeps the victim key of its
install after the evict is accepted, until it retires. The key is dropped
at that edge ("Ameiva-XCC context cache: specification", section 4.5), so a
lookup of the victim taken after the evict misses and fetches the context
at once. A kept key splits the lookups of the victim's exchange between the
list of the installing entry and the list of the entry that holds that
exchange's miss, which delays and reorders them and can leave them
unanswered, and the case detects it by the order of the victim's fetch. In
the case, the lookup of the victim parks at the tail of the installing
entry's list, and its replay, which ignores its own entry, misses and
fetches only after every lookup ahead of it. An entry has at most one
replay between the replay stage and S4 (section 4.6), so a list of 12
lookups takes about 60 cycles to replay, while a new miss has its fetch
taken about 10 cycles after its lookup. The case checks that order in 16
rounds. The victim was the first or the second of the four contexts framed
before the miss, in 9 and 7 rounds when the case runs alone and in 8 and 8
within the misses run. The margin is the number of cycles by which the
victim's fetch comes before the last answer. The results of run 070 are
given in the following table.

======= ======= ========== ===================================================
Entries Lookups RTL margin With the victim key kept
======= ======= ========== ===================================================
8       10      37 to 44   fails in all 16 rounds, the fetch taken at evict +
                           61 and the last answer at evict + 54
16      12      48 to 55   fails in all 16 rounds, the fetch taken at evict +
                           71 and the last answer at evict + 64
24      12      48 to 55   as at 16 entries
======= ======= ========== ===================================================

The figures are the same at both revisions. The misses run, which now ends
with the case, passes on the RTL at 16 and 24 entries and ends at cycle
87,484 at 16 entries, against its limit of 140,000. With the fault it fails
at 16 and 24 entries in the same 16 rounds.

8. Not covered
==============

The following is not tested by the bench:

* counters and context fields past their wrap (2^32 bytes, 65,536 frames),
  and byte counts above about 2^25;
* other values of ``OUTSTANDING_MISSES`` than 16 in sign-off, since the bench
  overrides no parameter. A build of the RTL with another value gives it to
  the bench and the model through the define ``XCC_OUTSTANDING_MISSES``, which
  sets the entry bounds of the checks;
* scan, since ``scan_en`` is held low and ``scan_out`` is not checked;
* the timing of the arbiter's hold-back rules, beyond the hit rate and the
  hit latency, so a change that only delays a lookup by a cycle passes;
* the exact pseudo-LRU way, since the rounds assume that an empty set fills
  ways 0 to 3 in turn and check only that the two exchanges used last are
  never the victim;
* a clean victim, which leaves no trace on the bus, so its choice is not
  checked;
* ring and core resets that overlap in other ways than the ones listed in
  section 4;
* at revision 1, a register command that runs after a short core reset
  without an answer, since no effect of a revision 1 write outlives the
  reset and the initialization; ``reset_command`` passes on the RTL of
  release 1.4 at revision 1 and fails on it at revision 2 only;
* in ``reset_ready``, the valid outputs at the first edge in reset, which
  are checked only from the second edge on;
* in ``abort_stall``, that the abort queue is full, which the test infers
  from the time since ``abt_valid`` rose and does not see at the ports;
* in ``logout_loop``, a LOGOUT taken before the OPENs of its login, because
  the model cannot tell an OPEN that the sweep will abort from one that
  allocated after the bump, and the answers of opcodes 6 to 15 behind the
  LOGOUT, which the model accepts as BAD_OPCODE or ABORTED;
* in ``reinstall``, other sets and logins than set 0x6e and login 0x95, and
  the edges of the original report, since the setup before the burst is the
  bench's own. At 8 entries the fifth READ of a held variant is held back at
  its port while 12 lookups are parked ("Ameiva-XCC context cache:
  specification", section 2.2), so its fetch follows the release of the
  other four fills;
* that an OPEN arbitrated after its login's LOGOUT or flush is not answered
  EXISTS: the model accepts EXISTS for an OPEN of a flushed exchange from
  the flush until the exchange's abort record (section 3), which the
  outcome of an OPEN that missed before the LOGOUT needs ("Ameiva-XCC
  context cache: interface", section 3.6), so an OPEN answered EXISTS where
  it should get ABORTED passes;
* in ``victim_refetch``, a victim looked up after the installing entry has
  retired, where a kept victim key would change nothing at the ports, and
  an entry that goes back to its head after the evict. A replay goes back
  to the head only when its own exchange misses, which while the entry
  pins its way ("Ameiva-XCC context cache: specification", section 4.4)
  needs a CLOSE in its list, a bump of its login or a lookup of another
  login on the same exchange ID. The record is then FREE or of another
  generation, so the entry fetches nothing again and at most installs
  zeros for an OPEN, which the bench cannot hold. The case checks an
  order, not a cycle count. Its margin rests on the replay rate of section
  4.6 of the specification and on a miss path that the specification gives
  in stages, so a design whose miss path were about 40 cycles slower would
  fail the case without a fault.

At 8 entries three runs fail on assumptions of the bench that hold at 16
entries, on the mended RTL and on that of release 1.4 alike (run 050):
misses at both revisions (``only 642 of 643 fetches within 4000
cycles``), and freeze and freeze_cut at revision 2 (``no HITS event on one
side of the cut``). The misses run then stops at cycle 65,244 with 17
lookups unanswered, before its tests of ``reinstall`` and
``victim_refetch``, which pass alone at 8 entries. Sign-off runs the bench
at 16 entries.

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
abort record is in flight, and every write of FREEZE in the freeze run is
made after the block has settled. Where the runs of section 9.4 change
FREEZE amid traffic, the bench derives the cut itself and then hands the
counters and FREEZE that it has checked to the model. The counter checks of section 2 now take the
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
section 9.6 explains. The run ends at core cycle 39,709 in both revisions.

9.4 FREEZE at the cycle
-----------------------

The runs ``freeze_cut`` and ``freeze_reset`` check the rule of the
interface, section 6.3, at the cycle, with events in flight. The execution
cycle of a CONTROL write cannot be seen at the ports, so the bench derives
it from the counters.

The bench logs the core cycle of every counted event at the ports: a DONE
or BUSY response at ``rsp_valid``, a fetch of either kind taken on
``dma_mreq`` and an abort record taken on ``abt_``. A cycle carries the
number of the core edge at which the bench samples it, which is the
numbering of the interface document. By the rule, an event of cycle t lies
on the old side of a change of FREEZE that executes in cycle e when t < e.
The counters are read with the block settled before the write (B) and again
after it (V), and the events in between are logged. The number n of events
on the old side is V - B for the write that sets FREEZE, and N - (V - B) for
the write that clears it, where N is the number logged. With the logged
cycles t1 < t2 < ..., a counter then admits exactly the cut cycles e with
t(n) < e <= t(n + 1).

The four ranges must share a cycle, and that cycle must lie in the window of
the write, which the interface gives in section 6.3 from the ring edge that
takes the write's last flit and the ring edge at which the bench samples the
first flit of the answer. Each counter must also have an event on both sides
of the cut, so that no range is open and no counter is checked on nothing.
For every write the log prints the four ranges, the window and the common
cycle.

``freeze_cut`` pins 64 logins with one exchange each (x=1280 to 1343),
gives logins 163 and 162 forty more exchanges each, and leaves 32 contexts
in host memory in 16 sets of six dirty exchanges. The write that sets
FREEZE and the write that clears it are each made as follows:

* ``abt_ready``, ``dma_mreq_ready`` and every fill are held, and one of the
  two logins is logged out by opcode;
* 600 cycles later, when the tag sweep has passed the spilled sets, 16
  lookups of contexts in host memory are sent, and the directory sweep
  fills the abort queue and stops;
* 160 lookups follow that are answered DONE (``rx0``, ``tx0``) and BUSY
  (``rx1``, ``tx1``) in turn, one answer in every cycle;
* the write is queued 16 cycles into these answers; ``dma_mreq_ready`` is
  let go one core cycle after the ring edge that takes its last flit, and
  ``abt_ready`` seven cycles after it, just before the earliest cycle of the
  window.

The fetches and the records are ordered this way because they share the
directory: a miss entry that waits for its fetch stops the tag sweep at its
set, and a sweep that waits for room in the abort queue stops the directory
reads of new misses. Around the write the events are then as dense as the
function allows: an answer in every cycle, alternating between DONE and
BUSY, 16 fetches on consecutive cycles, and six abort records on
consecutive cycles, after which the directory sweep posts one record in
every three to six cycles.

``freeze_reset`` covers FREEZE around the resets, in the steps of the
following table. Its fourth step meets the case of the interface, section
7.1, and of "Ameiva-XCC context cache: ports, register ring and crossings",
section 5.3: a command that has not been answered when the core reset comes
is dropped without an answer, so it is never executed, and the reset clears
FREEZE. A command that is still in the ring node's buffer is passed to the
core after the reset and executed then.

==== =============================================== ===============================================
Step Action                                          Expected
==== =============================================== ===============================================
1    FREEZE set, DONE and BUSY answers, fetches and  CONTROL 0x4 after the reset, the counters as
     a logout's abort records flowing, ring reset    read before the traffic, and still after more
     in their midst                                  traffic
2    FREEZE still set, answers flowing, core reset;  CONTROL 0 after the reset; the counters equal
     four OPENs queued in the reset, taken at the    the events since the reset, the first of them a
     first ready edge, then four FRAMEs              login fetch six cycles after ``req_ready`` rose
3    a write of FREEZE, core reset asserted as the   answered after the reset: CONTROL 0x4 and the
     write is queued                                 counters held at 0 through traffic
4    a write of FREEZE, core reset asserted 0, 3, 6, dropped: no answer, CONTROL 0, the counters
     9, 14 and 24 core cycles after the ring edge    count; or executed before the reset: answered,
     that takes its last flit                        CONTROL 0; an answer whose window meets the
                                                     reset fails the run; at least one write must be
                                                     dropped
==== =============================================== ===============================================

In revision 1 both runs expect CONTROL 0 throughout and every event
counted, so they check that nothing is frozen.

The reads of ``freeze_read`` check the counters while the events flow with
FREEZE set. The locked limits allow twelve runs, so they are made by the
freeze run, after its own steps and a core reset, and can be selected alone
with ``+test=freeze_read`` for debugging. They start as ``freeze_cut`` does, and gives the login that is swept at the
first write 32 more exchanges, in sets that hold nothing else, so that its
sweep posts a few abort records about every 390 cycles. The write that sets
FREEZE is made as in ``freeze_cut``. Before any read, the bench prints the
snapshot for each cycle of the write's window: the count read before the
write plus the logged events before that cycle. Then the four counters are
read 32 times, one at a time. DONE and BUSY answers flow one a cycle, and
the held fetches and abort records are let go from four cycles before the
earliest cycle of each read's window of MISSES and of ABORTS, so that
events of that kind lie in the first cycles of the window, where the reads
were seen to execute (run 050). Six contexts in host memory are looked up
before each read of HITS, of which two miss and wait as fetches. Every read must equal the snapshot of one cycle of the window, the
same cycle for all 32 reads, and the ranges of ``freeze_cut`` must admit
that cycle. FREEZE is then cleared amid traffic as in ``freeze_cut``, and
the totals must count the events before the first cut and from the second
cut on, and none in between, which the bench checks by the ranges and by
the totals themselves. The snapshot is derived from the logged events and
the window, never read from the design. In revision 1 each read must lie
between the counts at the two ends of its window, and the totals must
count every event.

9.5 Results
-----------

Release 1.3 found that the RTL of revision 2 counted a DONE or BUSY answer
if FREEZE was 0 in the cycle in which the answer reached the ports, one
cycle before the interface's rule, because those two events are taken from
stage S6 (``hit_event``, ``busy_event``) and registered once, in the cycle
in which the port's response register raises ``rsp_valid``. ``freeze_cut``
failed (HITS admitted 8071 to 8072, MISSES and ABORTS 8071, BUSIES 8072 to
8073, run 039), and the metal revisions of releases 1.2 and 1.3 carry that
behaviour. Revision 2 now registers the two answer events a second time
(``hit_counted``, ``busy_counted`` in ``xcc_csr``), so that all four
events count at the end of the cycle after they reach the ports, if FREEZE
is 0 in that cycle. Revision 1 is unchanged, and its synthesized netlist is
the same file as before (run 044).

Every run of both revisions passes on the RTL. The cut cycles that the
counters admit in ``freeze_cut`` at revision 2 are given in the following
table (run 044).

========= ============= ============= ============= ============= ============= ======
Write     HITS          MISSES        ABORTS        BUSIES        Window        Common
========= ============= ============= ============= ============= ============= ======
set       8071 to 8072  8071          8071          8070 to 8071  8071 to 8073  8071
cleared   23839 to      23840         23840         23840 to      23840 to      23840
          23840                                     23841         23842
========= ============= ============= ============= ============= ============= ======

In the reads of the freeze run at revision 2 the window of the set was
47825 to 47827, and the 32 reads, made from cycle 47861 to 51202, held HITS
95, MISSES 106, ABORTS 4 and BUSIES 31, the snapshot of cycle 47825.
Meanwhile 1690 DONE answers, 13 fetches, 31 abort records and 1701 BUSY
answers were logged, and the reads of HITS, MISSES, ABORTS and BUSIES had
an event of their own counter in their window in 7, 6, 8 and 8 of 8 reads.
The clear's cut was cycle 64972, and the totals were HITS 145, MISSES 112,
ABORTS 41 and BUSIES 81, with 1757, 30, 73 and 1757 events of the frozen
span not counted. The run ends at cycle 76,933 (run 044).

The sign-off figures of both revisions, from ``make signoff`` in a fresh
clone (run 046), are given in the following table.

=============================== ================= ================= ========
Figure                          Revision 2        Revision 1        Bar
=============================== ================= ================= ========
runs passing                    12 of 12          12 of 12          12 of 12
line coverage                   99.854 %          99.853 %          90 %
branch coverage                 99.832 %          99.831 %          90 %
mutants over all modules        29 of 30          29 of 30          85 %
mutants in control logic        20 of 20          20 of 20          70 %
netlist runs (gatesim)          24 of 24          24 of 24          all
=============================== ================= ================= ========

Mutant 24 of the sign-off draw is the one that section 6.2 describes.

The routed netlist of the metal revision was also run with the bench by the
simulator (``make sim-bench-on NETLIST=build/metal/final.v TEST=NAME
THREADS=1``), in four states from unknown, with the kit's cell models, the
project's SRAM models and no delays (run 044). Two copies of it were edited
with ``tests/netlist_edit.py``: in the first, the FREEZE flop of MISSES
(``spare_30_flop``) takes its data through one more flop on its clock
(``delay-flop``), so it lags by one cycle; in the second, the D pin of the
FREEZE flop of HITS and BUSIES (``spare_15_flop``) is held low
(``tie-data-low``), so that copy takes no write that sets FREEZE. The
results are given in the following table.

================================ ============================================================
Netlist                          Result of freeze (with its reads), freeze_cut, freeze_reset
================================ ============================================================
metal revision, as routed        all three pass; ``freeze_cut`` admits 8081 at the set and 23850
                                 at the clear, the reads of ``freeze`` hold the snapshot of
                                 47836
MISSES copy one cycle late       ``freeze_cut`` fails (MISSES admits 8082 at the set, the
                                 others 8081, no shared cycle); ``freeze`` fails at a read
                                 (ABORTS read 4 where the cut of 47836 gives 5);
                                 ``freeze_reset`` passes
HITS and BUSIES copy without     all three fail; ``freeze`` at cycle 4,273 (HITS 0x2c where
writes                           0x04 was frozen)
================================ ============================================================

Both faults are caught by runs that pass on the unchanged netlist.

9.6 Mutants
-----------

The FREEZE logic of revision 2 is mutated by hand, one change at a time, in
patches of ``rtl/xcc_csr.sv`` under ``tests/cases/`` (``freeze_*.patch``).
``tests/freeze_mutants.sh`` copies the RTL under ``build/mutants/``, applies
each patch, builds the bench with ``-DXCC_REV2`` by the Verilator command of
the sign-off bench check, and makes every run of ``design_rev2.json`` with
``+verilator+seed+1`` and the core period, four at a time. Each run leaves a
signature: its verdict (or a hang or a crash) and its error lines. The
unchanged RTL is built and run first, and a mutant is caught when the
signature of one of its runs differs from the unchanged RTL's. Every run
passes on the unchanged RTL, so a mutant is caught only by a run that
fails. The script fails when a mutant survives, a patch does not apply, a
build fails or a run of the unchanged RTL ends without a verdict. It was
seen to fail on ``tests/cases/unchanged_rtl.patch``, which adds a comment
line (``SURVIVED  unchanged_rtl``, exit 1).

The patches of release 1.3 were written against the RTL that counted
``hit_seen`` and ``busy_seen``. Seven of them no longer applied to the
corrected RTL, and each was written again with the same change on
``hit_counted`` and ``busy_counted``. M5 to M9 are new. The results of
``tests/freeze_mutants.sh`` (all 25 patches, 24 minutes on four cores, run
044) are given in the following table. In it, freeze stands for the freeze
run with its reads of ``freeze_read``.

====== ============================================================ ==========================================
Mutant Change                                                       Runs that catch it
====== ============================================================ ==========================================
M1     FREEZE of MISSES one cycle late, through a register          freeze, freeze_cut
M2     ABORTS not gated by FREEZE                                   freeze, freeze_cut, freeze_reset
M3     FREEZE cleared by the ring reset seen in the core domain     freeze, freeze_reset
M4     FREEZE loaded from write data bit 1                          flush, pinned, freeze, freeze_cut,
                                                                    freeze_reset
M5     a read of HITS adds the answer waiting in its count          freeze (its reads)
       register, without the FREEZE gate
M6     HITS counted into a shadow register while frozen, and added  freeze, freeze_cut
       back when FREEZE is cleared
M7     as M5, for MISSES                                            freeze (its reads)
M8     as M5, for ABORTS                                            freeze (its reads)
M9     as M5, for BUSIES                                            freeze (its reads)
H1     reset value of FREEZE 1                                      all 12
H2     reset of FREEZE lost (it keeps its value)                    freeze, freeze_reset
H3     load enable with the CONTROL decode inverted                 ring, freeze, freeze_cut, freeze_reset
H4     load enable without ``execute``                              freeze, freeze_cut, freeze_reset
H5     write data bit 2 inverted                                    flush, pinned, freeze, freeze_cut,
                                                                    freeze_reset
H6     write data bit 2 held at 0                                   freeze, freeze_cut, freeze_reset
H7     FREEZE loaded from write data bit 1                          flush, pinned, freeze, freeze_cut,
                                                                    freeze_reset
H8     FREEZE inverted in the CONTROL read                          ring, freeze, freeze_cut, freeze_reset
H9     FREEZE held at 0 in the CONTROL read                         freeze, freeze_cut, freeze_reset
H10    ``freeze`` held at 0 in the term of HITS                     freeze, freeze_cut, freeze_reset
H11    ``freeze`` held at 0 in the term of MISSES                   freeze, freeze_cut, freeze_reset
H12    ``freeze`` held at 0 in the term of ABORTS                   freeze, freeze_cut, freeze_reset
H13    ``freeze`` held at 0 in the term of BUSIES                   freeze, freeze_cut, freeze_reset
H14    ``~freeze`` inverted in the term of HITS                     all but core_reset
H15    FREEZE built only above revision 2                           freeze, freeze_cut, freeze_reset
H16    revision byte of ID one less                                 core_reset, ring, freeze
====== ============================================================ ==========================================

All 25 are caught, and the unchanged control survives, which makes the
script exit 1. M1 now fails ``freeze_cut`` outright (MISSES admits 8072,
ABORTS 8071), where in release 1.3 it only changed the ranges of a run that
failed anyway. M5, M7, M8 and M9 are caught by the reads of ``freeze_read``
alone, each at a read in the freeze run after cycle 47,861: a read while
frozen that returns the held value plus an event about to be counted is
seen only by a read with such an event in its window. On the mended RTL of
release 1.5, M7 first survived: the two fetches let go beside each read of
MISSES fell in the last cycles of the window, and the reads execute in the
first. With the fetches let go a cycle earlier, seven of the eight reads of
MISSES catch it (run 050). M4 is the same change as H7, written again in
release 1.3. H4 survived the first version of the freeze run, in which the
last command before the core reset was the read of CONTROL. The ring keeps
the words of the last command after its answer, so with a load that no
longer waits for the command to execute, FREEZE is loaded again from a
CONTROL write as soon as the core reset ends. The freeze run therefore
repeats the write after its read-back.

9.7 Not covered
---------------

The following is not tested for revision 2:

* the exact cycle in which a read executes, which cannot be seen at the
  ports; ``freeze_read`` counts an event as beside a read when it lies
  anywhere in the read's window;
* a FREEZE write that meets a core reset is checked only at the seven
  offsets of ``freeze_reset``.
