.. ==========================================================================
.. interface.rst : ports, registers and transfer rules of xcc
.. ==========================================================================

==========================================
Ameiva-XCC context cache: interface
==========================================

1. Overview
===========

The block ``xcc`` answers context lookups from four ports: two receive ports
(``rx0_``, ``rx1_``) and two transmit ports (``tx0_``, ``tx1_``). Each lookup
names a login and an exchange, and returns the updated 128-bit exchange
context with an 8-bit status. Contexts that are not cached are fetched from
host memory through the ``dma_`` interface, and contexts that are displaced
are written back through it. Aborted exchanges are reported on the ``abt_``
queue. Registers are reached through an 8-bit register ring (``ring_``) on its
own clock.

All ports of the core domain are sampled and driven on the rising edge of
``core_clk``. The ``ring_`` link is on ``ring_clk``. Resets are active low and
synchronous, and each is registered once at the port before use.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and scan ports.

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
core_clk       in    1     core clock, 966.8 MHz (1.0343 ns)
ring_clk       in    1     register ring clock, 200 MHz, asynchronous to core_clk
core_rst_n     in    1     core reset, active low, synchronous to core_clk
ring_rst_n     in    1     ring reset, active low, synchronous to ring_clk
scan_en        in    1     scan shift enable; held low in functional mode
scan_in        in    16    scan chain inputs
scan_out       out   16    scan chain outputs (low until the chains are stitched)
============== ===== ===== ==========================================================

Chains 0 to 14 hold core_clk flops and chain 15 holds ring_clk flops. No
chain mixes clocks.

2.2 Lookup ports
----------------

Each of ``rx0_``, ``rx1_``, ``tx0_`` and ``tx1_`` has the same signals, given
here with the prefix ``P_``.

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
P_req_valid    in    1     request valid
P_req_ready    out   1     request accepted when valid and ready are both high
P_req_data     in    64    request (section 3.1)
P_rsp_valid    out   1     response valid, for exactly one cycle per response
P_rsp_data     out   136   response: context [135:8], status [7:0] (section 3.2)
============== ===== ===== ==========================================================

The response has no ready signal. The requester must accept a response in
every cycle, and it reserves the room for each request that it issues.

2.3 DMA interface
-----------------

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
dma_mreq_valid  out   1     miss request valid
dma_mreq_ready  in    1     miss request accepted
dma_mreq_data   out   64    miss request (section 4.1)
dma_evict_valid out   1     evict valid
dma_evict_ready in    1     evict accepted
dma_evict_data  out   128   context of a written-back exchange
dma_fill_val    in    1     fill beat valid; needs a credit (section 4.3)
dma_fill_data   in    128   fill beat
dma_fill_tag    in    5     miss entry that the beat answers
dma_fill_ret    out   1     returns one fill credit, one cycle per credit
=============== ===== ===== ==========================================================

2.4 Abort queue
---------------

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
abt_valid      out   1     abort record valid
abt_ready      in    1     abort record accepted
abt_data       out   32    abort record (section 5)
============== ===== ===== ==========================================================

2.5 Register ring
-----------------

The ring link follows the SoCIN link described in "Uma Arquitetura de Roteador
Parametrizável para a Síntese de Redes-em-Chip" (Zeferino et al.), section
III, with credit-based flow control as in its section IV.A.1.

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
ring_in_data   in    8     incoming flit
ring_in_bop    in    1     first flit of a packet
ring_in_eop    in    1     last flit of a packet
ring_in_val    in    1     incoming flit valid; the sender needs a credit
ring_in_ret    out   1     returns one credit to the sender
ring_out_data  out   8     outgoing flit
ring_out_bop   out   1     first flit of a packet
ring_out_eop   out   1     last flit of a packet
ring_out_val   out   1     outgoing flit valid
ring_out_ret   in    1     credit returned by the next node
============== ===== ===== ==========================================================

3. Lookups
==========

3.1 Request format
------------------

The request word is laid out as follows. Reserved bits are ignored.

========= ====== ===================================================================
Bits      Field  Description
========= ====== ===================================================================
[63:60]   opcode operation (section 3.3)
[59:49]   handle login handle, 0 to 2047
[48:37]   xid    exchange ID, 0 to 4095
[36:21]   seq    sequence count of the frame
[20:5]    length frame payload length in bytes
[4:0]     --     reserved
========= ====== ===================================================================

3.2 Context and response format
-------------------------------

The response carries the exchange context in ``rsp_data[135:8]`` and the
status in ``rsp_data[7:0]``. The context layout is given below, with bit
numbers of the 128-bit context. Every response carries the request's exchange
ID and login handle in the context, so a requester can match responses that
return out of order.

========= ========== ===============================================================
Bits      Field      Description
========= ========== ===============================================================
[127:116] xid        exchange ID
[115:105] handle     login handle
[104:96]  --         reserved, zero
[95:64]   bytes      bytes transferred on the exchange
[63:32]   offset     relative offset of the next frame in its sequence
[31:16]   next_seq   next expected sequence count
[15:0]    frames     frames seen on the exchange
========= ========== ===============================================================

A response with a status other than DONE, FILLED, OPENED or CLOSED carries the
request's ``xid`` and ``handle`` and zeros in bits [104:0].

The context update applies to FRAME, FIRST, OPEN and CLOSE. All additions wrap
modulo their field width.

========== ================================================================
Field      Updated value
========== ================================================================
bytes      bytes + length
offset     length for FIRST and OPEN, else offset + length
next_seq   seq + 1
frames     frames + 1
========== ================================================================

An OPEN starts from a context of zeros, with its ``xid`` and ``handle``.

3.3 Opcodes
-----------

=========== ===== =============================================================
Opcode      Value Action
=========== ===== =============================================================
READ        0     return the context unchanged
FRAME       1     update the context
FIRST       2     update the context, first frame of a new sequence
OPEN        3     allocate the exchange to the login, then update as FIRST
CLOSE       4     update the context, return it, then free the exchange
LOGOUT      5     log the login out: its exchanges are aborted
others      6-15  answered BAD_OPCODE, no effect
=========== ===== =============================================================

A frame longer than the login's maximum frame length (section 4.4) is
answered TOO_LONG and leaves the context unchanged.

3.4 Status codes
----------------

====== =========== ================================================================
Value  Name        Meaning
====== =========== ================================================================
0x00   DONE        hit in the exchange cache, context returned
0x01   FILLED      context returned after a fetch from host memory, or after
                   waiting behind one
0x02   OPENED      exchange allocated, context returned
0x03   CLOSED      final context returned, exchange freed
0x04   LOGGED_OUT  logout taken; the sweep then aborts the login's exchanges
0x10   BUSY        login not resident and no login can be evicted; retry later
0x11   ABORTED     the exchange or its login was flushed by a logout or link-down
0x12   UNKNOWN     exchange not open for this login
0x13   EXISTS      OPEN of an exchange that is already open; no change
0x14   TOO_LONG    frame longer than the login's maximum; no change
0x15   BAD_OPCODE  opcode 6 to 15; no change
====== =========== ================================================================

DONE and FILLED carry the same context. Which of the two is returned depends
on the cache contents, so a checker should accept either unless the test
controls residency.

3.5 Transfer rules and ordering
-------------------------------

* A request is taken on a rising edge with ``req_valid`` and ``req_ready``
  both high. ``req_ready`` comes from a register. It is high only while the
  port's four-deep FIFO has room for every request that could still be taken,
  and only once the block is initialized, so with three requests held it can
  be low on alternate edges. ``req_valid`` may not fall before the transfer.
* Exactly one response is returned for every request taken.
* Responses of one exchange on one port leave in request order. A LOGOUT
  belongs to no exchange, so its response is ordered with no other.
* Responses of different exchanges on one port may pass each other, because a
  miss does not block the hits behind it.
* Requests on different ports to one exchange or login are served in the order
  of arbitration, which is free. Each is applied once, atomically: the contexts
  returned to the two requesters show the order that was taken.
* A hit is answered 7 cycles after the request is taken, when the pipeline is
  idle and the port's FIFO is empty (``FIGURE hit_latency_cycles``).
* The four FIFO heads are arbitrated round-robin. With all four ports
  saturated on hits, one lookup is answered per cycle.

3.6 Outcomes where requests meet
--------------------------------

The table below gives the outcome wherever two requests meet on one exchange,
login, set or resource.

============================================ ===============================================
Case                                         Outcome
============================================ ===============================================
two lookups of one exchange, back to back    the second sees the first's update
lookup of an exchange whose fetch is pending waits behind it; served in arrival order
OPEN and any lookup of the same free xid     arbitration order decides; the loser gets
                                             UNKNOWN (lookup first) or EXISTS (OPEN second)
CLOSE then lookup of the same exchange       the lookup is answered UNKNOWN
lookup of an exchange being evicted          waits until its write-back is accepted, then is
                                             fetched again
lookup during the logout of its login        a hit arbitrated before the LOGOUT is
                                             answered normally; a miss, or a lookup
                                             arbitrated after it, gets ABORTED or UNKNOWN
                                             (an OPEN that missed before the LOGOUT may
                                             also get EXISTS), except that an OPEN
                                             arbitrated after it gets ABORTED, or OPENED
                                             with the login's new generation; opcodes 6
                                             to 15 get BAD_OPCODE, or ABORTED where they
                                             waited for the bump
fetch in flight when its login is flushed    fill accepted and dropped, credit returned;
                                             its waiting lookups get ABORTED
login miss with every resident login pinned  BUSY at once; no fetch is issued
login fill with no evictable login left      fill dropped, credit returned; its waiting
                                             lookups get BUSY, a LOGOUT and opcodes 6 to
                                             15 included
two LOGOUTs or link-downs of one login       the second waits for the first sweep
OPEN of a new xid by a login being swept     allowed; the exchange takes the new generation
============================================ ===============================================

A LOGOUT waits for its bump, and every lookup of its login arbitrated after
it waits behind it. Where every miss entry is in use, the LOGOUT first waits
for a free one, and where a fetch of its login is in flight, it first waits
for that fetch. Its xid field is ignored.

A login counts as pinned while it has an open exchange or a lookup in flight.
The maximum number of outstanding fetches and write-backs is the parameter
``OUTSTANDING_MISSES``.

4. DMA interface
================

4.1 Miss requests
-----------------

``dma_mreq`` and ``dma_evict`` are valid/ready channels, as is ``abt``
(section 5). A valid request or record is held, unchanged, until it is
accepted.

========= ========= ====================================================================
Bits      Field     Description
========= ========= ====================================================================
[63:62]   kind      0 fetch exchange, 1 fetch login, 2 write back exchange, 3 not used
[61:57]   tag       miss entry; a fetch is answered with this fill_tag
[56:32]   slot      host slot of the exchange (kinds 0 and 2)
[42:32]   handle    login handle (kind 1; bits [56:43] are zero)
[31:20]   xid       exchange ID (kinds 0 and 2)
[19:0]    --        zero
========= ========= ====================================================================

Every write-back request (kind 2) is paired with one transfer on
``dma_evict``, which carries the context to be stored at the slot. The n-th
write-back request pairs with the n-th evict transfer. An evict transfer is
never offered before its write-back request has been accepted.

The host slot of an exchange is ``{2'b00, handle, xid}``, fixed when it is
opened.

4.2 Fills
---------

An exchange fetch is answered by one fill beat: the context last written back
to the slot. A login fetch is answered by two beats with the same tag, bits
[127:0] of the login context first, and no beat of another fill between them.
Fills of different entries may return in any order.

4.3 Fill credits
----------------

The engine keeps a credit count, which is 4 after a core reset. It sends a
fill beat only with a credit, and a beat uses one. Each cycle with
``dma_fill_ret`` high returns one credit.

4.4 Login context
-----------------

The login context is 256 bits. The block reads these fields and keeps the rest
unchanged.

========= =========== ==========================================================
Bits      Field       Description
========= =========== ==========================================================
[15:0]    max_length  maximum frame payload length in bytes
[16]      link        0 for link 0 (rx0, tx0), 1 for link 1 (rx1, tx1)
[255:17]  --          held for the host, not used
========= =========== ==========================================================

Login contexts are never written back.

5. Abort records
================

One record is posted for each exchange that a logout or link-down frees.

========= ========= ==============================================================
Bits      Field     Description
========= ========= ==============================================================
[31:20]   xid       exchange ID
[19:9]    handle    login handle
[8:7]     reason    0 logout by opcode, 1 logout by register, 2 link-down
[6:0]     --        zero
========= ========= ==============================================================

6. Registers
============

6.1 Ring packets
----------------

A packet is a run of flits from a bop flit to an eop flit. The first flit
names the destination node. The node ID of ``xcc`` is ``0x58``. Packets for
other nodes are forwarded unchanged from ``ring_in`` to ``ring_out``.

==== ========= =========================================================
Flit Request   Contents
==== ========= =========================================================
0    both      destination node (bop)
1    both      source node
2    both      command: 0x01 read, 0x02 write
3    both      register address
4-7  write     data, least significant byte first (eop on flit 7)
==== ========= =========================================================

A read has eop on flit 3. ``xcc`` answers each command with a packet to the
source node: flits destination (the source), source (0x58), response code
(0x81 read data, 0x82 write done, 0x8f no such register), the address, and for
0x81 four data flits. A packet with another length or command is answered 0x8f.

The ring link uses credits in both directions. ``xcc`` has a four-flit input
buffer, so the upstream node starts with four credits. ``xcc`` starts with
four credits for the next node.

6.2 Register map
----------------

The register map has two revisions. Revision 1 is the function of the base
``xcc`` and the ECO revision ``xcc_eco``. Revision 2 is the function of the
metal-only respin ``xcc_metal``, and adds the FREEZE bit of CONTROL. The revision is read from the low byte of ID. The following table
gives the registers of both revisions.

====== ========== ===== =============================================================
Addr   Name       Type  Description
====== ========== ===== =============================================================
0x00   ID         RO    0x58434301 (revision 1), 0x58434302 (revision 2)
0x01   CONTROL    WO    bit 0: link 0 down; bit 1: link 1 down (each a one-shot)
                  RW    revision 2 adds bit 2: FREEZE, which reads back
0x02   LOGOUT     WO    [10:0] handle of a login to log out; answered when the flush
                        engine takes the request, which waits for a running tag
                        sweep (about 1,700 cycles)
0x03   STATUS     RO    bit 0 initialized; bit 1 sweep running; [12:8] miss entries
                        in use; [22:16] resident logins; other bits read 0
0x04   HITS       RO    lookups answered DONE, wrapping
0x05   MISSES     RO    fetches issued, wrapping
0x06   ABORTS     RO    abort records posted, wrapping
0x07   BUSIES     RO    lookups answered BUSY, wrapping
====== ========== ===== =============================================================

A link-down bumps the generation of every resident login on that link, and
the sweep aborts their exchanges with reason 2. A link-down that arrives
during another sweep's bump scan can be taken for some of those logins in
that sweep and for the rest in the next. Writes to RO registers and
reads of WO registers answer 0x82 and 0x81 with zero data.

6.3 FREEZE (revision 2)
-----------------------

A write of CONTROL sets FREEZE to data bit 2, and pulses the link-down
outputs with data bits 1:0 as in revision 1. While FREEZE is 1, HITS,
MISSES, ABORTS and BUSIES hold their values and the events of that time are
not counted, so that software can read the four counters as one snapshot
and then write FREEZE back to 0. A read of CONTROL returns FREEZE in bit 2
and zero in the other bits. A core reset clears FREEZE. A ring reset does
not change it.

An event is at the block's outputs in cycle t: a fetch (kinds 0 and 1) in
the cycle in which ``dma_mreq`` transfers it, an abort record in the cycle in
which ``abt`` transfers it, and a DONE or BUSY answer in the cycle in which
its ``rsp_valid`` is high. Each event is registered once before it is
counted, so it is added at the end of cycle t + 1, and it is counted if
FREEZE is 0 in cycle t + 1. In revision 1, DONE and BUSY answers are added
at the end of cycle t. FREEZE takes its new value at the end of the cycle in
which the core domain executes the CONTROL write. A read returns the
register as it stands in its execution cycle e, so a counter read holds the
events at the outputs up to cycle e - 2, and in revision 1 the DONE and BUSY
answers up to cycle e - 1.

The execution cycle cannot be seen at the ports, because the command
crosses from ``ring_clk``. For every ring command, read or write, it lies in
a window that follows from the crossing ("Ameiva-XCC context cache: ports, register ring and crossings",
sections 2.1, 3.1, 3.2 and 4.1). Core cycles are numbered here by the core
edge that ends them, so the execution cycle carries the number of the edge
at which FREEZE takes its new value. Ring edge R is the edge that takes the
write's last flit from ``ring_in``, and ring edge A is the edge at which the
next node samples the first flit of the answer on ``ring_out``. The bounds
are given in the following table.

======== ================================================ ==============================================
Bound    Execution cycle                                  Derivation
======== ================================================ ==============================================
earliest two core edges after the first core edge at or   the flit is written into the input buffer at
         after ring edge R + 2                            R and consumed at R + 1 at the earliest; the
                                                          command toggle changes at least one ring cycle
                                                          after the last field is stored; the toggle's
                                                          two-flop synchronizer shows it after two core
                                                          edges, and the write executes in the cycle
                                                          that ends at the next edge
latest   the last core edge at or before ring edge A - 4  the answer toggle changes at the execution
                                                          edge; its synchronizer shows it after two ring
                                                          edges; the node captures the answer one ring
                                                          cycle later and loads the first flit into its
                                                          output flop at the next edge, which the next
                                                          node samples one edge after that
======== ================================================ ==============================================

A synchronizer that resolves one edge late moves the execution, or the
answer, one edge later, so both bounds still hold. With the ring clock of
4.83 core cycles and a credit ready for the answer, the window is about
three core cycles wide: the earliest cycle is about 12 core cycles after
ring edge R, and the latest about 19 core cycles before ring edge A.

7. Resets and initialization
============================

7.1 Core reset
--------------

``core_rst_n`` is registered once at the port. If it is first sampled low at
edge E, the core domain is in reset from edge E + 1 until the second edge at
which ``core_rst_n`` is sampled high. ``req_ready`` is low from edge E + 1,
because its register also samples ``core_rst_n``, so no request is taken in
reset, and only a request taken at edge E can be dropped, without a
response. ``rsp_valid``, ``dma_mreq_valid``, ``dma_evict_valid``,
``abt_valid`` and ``dma_fill_ret`` are cleared at edge E + 1 and are low from
edge E + 2. A transfer that one of them offers at edge E + 1 completes there.
From then on no response, miss request, evict, abort record or fill credit
is issued.

After the reset the block clears the exchange cache tags and the whole
directory. ``req_ready`` stays low, and ``dma_fill_ret`` returns no credit,
until this ends, at most 2,060 cycles after ``core_rst_n`` is seen high at
the port.
Then ``req_ready`` rises on every port whose FIFO is empty, and STATUS bit 0
reads 1.

A core reset drops every lookup, miss entry, fill and abort in flight. The
DMA engine, on the same clock and reset, must drop its outstanding requests
and fills and restore its four fill credits. Resident logins are forgotten.

A ring command is either executed and answered, or dropped with no answer
packet. It is never executed without an answer, or twice. A command that has
reached the core domain and is not yet executed when the core reset comes is
dropped. The ring side keeps its command toggle through a core reset and
waits for the core side's answer. After the reset the core side takes the
ring's toggle as answered, with a drop code, so that a core reset too short
for the ring clock to see cannot repeat a command. A command that the ring
side issues during or just after a short core reset is dropped if it reaches
the core side before this realignment ends, and executed and answered if it
arrives later.

7.2 Ring reset
--------------

From the second edge at which ``ring_rst_n`` is sampled low until the second
edge at which it is sampled high, the ring domain is in reset, and one edge
later ``ring_out_val`` and ``ring_in_ret`` are low, and flits on
``ring_in`` are ignored. A command in flight is dropped. The core domain sees
the ring reset through a synchronizer, drops any command it has not yet
answered, and restarts its half of the crossing. The ring node returns its
first credit only when both domains are out of reset, so the upstream node
must restore its four credits on a ring reset. The caches and lookups are not
affected by a ring reset.
