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
"Ameiva-XCC context cache: interface" and "Ameiva-XCC context cache:
specification". The bench reads no internal signal of the design.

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
  fill credits restored by each core reset, and random back-pressure on
  ``dma_mreq``, ``dma_evict`` and ``abt_ready``;
* an upstream and a downstream ring node on ``ring_clk`` (node ``0x10``), with
  credits in both directions and packets for other nodes mixed in;
* a reset sequencer for each domain, and a watchdog that ends a run at a cycle
  limit or after 20,000 cycles without a transfer.

Stimulus comes from the bench's own xorshift generator, seeded from the run
name, so every simulator and every start state gives the same requests.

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
                     handle and reason, and none for any other exchange
ring link            credits both ways (at most four flits held by either side); bop and
                     eop framing; answers in command order with code, address, length
                     and read data; foreign packets forwarded unchanged and in order
core reset           every valid output low from the third edge at which ``core_rst_n``
                     is sampled low until ``req_ready`` rises; ``req_ready`` low, no credit returned, until
                     initialization ends, at most 2,060 cycles after the reset port
                     register samples ``core_rst_n`` high; all four ports ready together
ring reset           ``ring_out_val`` and ``ring_in_ret`` low through the reset; no
                     answer to a command sent before it
registers            counters HITS, MISSES, ABORTS and BUSIES equal to the DONE
                     responses, fetches, abort records and BUSY responses since the core
                     reset; STATUS initialized, no sweep, no miss entry, resident logins
                     between the logins with open exchanges and 64
==================== =====================================================================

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
a flush by register (CONTROL, LOGOUT)                   the bump may come at any time after the
                                                        command, until the first abort record of
                                                        that reason
BUSY                                                    only for a login with no open exchange,
                                                        while 64 other logins are pinned (an open
                                                        exchange, a lookup in flight or answered
                                                        within 64 cycles, or a sweep within 32,000)
a ring command that meets a core reset                  answered or dropped
======================================================= ===========================================

4. Runs
=======

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. The runs, what each covers, and the review findings and
cases that it covers are given in the following table.

=========== ================================================================= ================
Run         Content                                                           Covers
=========== ================================================================= ================
workload    exchanges 0 to 127 opened in order after reset (all in way 0),    DR-1
            256 more opened, then four saturated ports of FRAME and READ,
            first on the one-way group, then on all 384; prints
            ``FIGURE hit_lookups_per_kcycle``
latency     one hit on each port with the pipeline idle; prints               hit latency
            ``FIGURE hit_latency_cycles``
misses      back-to-back frames of one exchange, from one and from four       DR-2, DR-5,
            ports; tag cleared by CLOSE and reused; 16 sets of 8 exchanges    DR-7, DR-11,
            with misses, fills, write-backs and evicts under back-pressure;   case (a)
            16 simultaneous misses into sets of four dirty contexts; a held
            fetch on one streaming exchange while three ports hit; hits on
            the victim set during a miss; two misses to one set; OPEN into a
            set while the old owner's frames stream
flush       logout by opcode with a fill held (DR-4); OPEN by a login being   DR-4, case (b)
            swept; lookups that miss around a bump; link-down of each link
            with a fill held; logout by register; two logouts of one login
pinned      64 logins pinned: BUSY at once without a fetch while closing      DR-3, DR-6,
            frames flow; a login fill returning when no login is evictable;   case (d),
            OPEN of the only evictable login while another login's fill       case (e)
            installs, at seven offsets; logout of a pinned login, its abort
            records, and the login evictable again after its sweep
core_reset  core reset with fetches, fill beats and write-backs in flight;    DR-8, DR-9,
            first requests taken at the edge where ``req_ready`` rises;       case (c)
            exchanges from before the reset answered UNKNOWN; a second reset
            during a sweep with an evict held back; ring commands around both
            resets
ring        every register and answer code; malformed packets; foreign        DR-9
            packets under slow and bursty credits; counters after traffic;
            ring reset in a command's flits, before its answer, in an answer
            and in a forwarded packet, each followed by a command in the
            first cycle after the reset
random      6,000 random requests over 16 logins and 160 exchanges in 16      all opcodes,
            sets, with random gaps, fill latency and back-pressure            TOO_LONG,
                                                                              BAD_OPCODE
random2     the same with another seed                                        as random
=========== ================================================================= ================

DR-10 concerns the floorplan and is covered by the placement check, not by
the bench. The hit latency is measured from the edge that takes the request
to the rise of ``rsp_valid``, in clock periods. The hit rate counts the
responses of all four ports over 8,192 cycles that start 64 cycles into the
hit phase.

The runs take about 11 seconds of simulation together, against the limit of
40 seconds.

5. Status
=========

Every run was run on the RTL with ``signoff run signoff/xcc.toml --only
lock,design,bench``. The results are given in the following table.

=========== ====== =====================================================================
Run         Result Remark
=========== ====== =====================================================================
workload    pass   1,000 lookups per 1,000 cycles, also on the one-way group
latency     pass   7 cycles on every port, for READ and FRAME
misses      pass   16 fetches outstanding at once in case (a); about 190 hits per port
                   during the held fetch of DR-2
flush       pass   170 abort records; a second LOGOUT waits for the first sweep
pinned      pass   18 BUSY answers, no login fetch while every login is pinned
core_reset  pass   7 fetches in flight at the first reset; initialization in 2,050 cycles
ring        pass   31 answers and 24 forwarded packets before the ring resets
random      pass
random2     pass
=========== ====== =====================================================================

Earlier versions of the design failed these runs on faults that have since
been corrected: an OPEN answered EXISTS, lookups of one exchange on one port
answered out of order, a stop with lookups parked behind a login fetch, and a
second LOGOUT answered ABORTED.

The following checks are planned and not yet made: STATUS and the counters
read while lookups run, and ring flits sent while the ring node sees a core
reset.
The following checks were seen to fail once, each on a copy of the design
with one output disturbed: the credit count (an extra ``dma_fill_ret``), the
evicted context (one bit changed), the entry number (entry 17), the abort
reason, the ring answer (a changed flit), the response count (an extra
``rsp_valid``), ``req_ready`` in reset, the DONE expectation (FILLED for
DONE) and the evict pairing (an early ``dma_evict_valid``). An extra
``ring_in_ret`` showed as a lost flit and a wrong answer, because the bench
spends each credit at once. The response, context, order and write-back checks
fail on the design faults above.
