.. ==========================================================================
.. spec_ring.rst : port FIFOs, register ring node, crossings and registers
.. ==========================================================================

=============================================================
Ameiva-XCC context cache: ports, register ring and crossings
=============================================================

1. Lookup port
==============

1.1 Request FIFO
----------------

Each of the four lookup ports has its own ``xcc_port``, which holds up to
four requests for the arbiter. The FIFO is four slots of 64 flops. Every slot
is clocked through its own clock gate (``xcc_icg``, test enable from
``scan_en``), so ``req_data`` drives the slot flops with no gate in front of
them. ``req_valid`` is sampled into a flop on every edge. Nothing else reads
``req_valid`` or ``req_data``, so the whole input budget is left for the path
from the pin.

The slot after the last accepted request is written on every edge at which
``req_ready`` is high, whether or not a request is offered. The write pointer
advances one cycle later, when the sampled ``req_valid`` and the sampled
``req_ready`` show that the edge took a request. A write without a request
lands in a free slot and is overwritten at the next edge.

A request taken on edge 0 is at ``head_valid`` and ``head_data`` in the cycle
after edge 0, so the arbiter can register it at edge 1. ``head_valid`` is one
OR of two flops and ``head_data`` is a four-way AND-OR of the slots, selected
by a one-hot read pointer. The arbiter asserts ``head_pop`` in the cycle in
which it takes the head, and must not assert it while ``head_valid`` is low.

The signals between the port and the core are listed in the following table.

============== ===== ===== =====================================================
Signal         Dir   Width Description
============== ===== ===== =====================================================
init_done      in    1     initialization finished; ``req_ready`` waits for it
head_valid     out   1     a request is at the head
head_data      out   64    the request at the head
head_pop       in    1     the head is taken at the next edge
rsp_load       in    1     load the response register
rsp_in         in    136   response for the port
============== ===== ===== =====================================================

1.2 Ready rule
--------------

``req_ready`` comes straight from a flop. Because ``req_valid`` feeds no
logic, the port does not know at an edge whether that edge takes a request,
and it counts one whenever ``req_ready`` is high. The value for the next edge
is therefore::

    req_ready' = init_done and (held' + req_ready) < 4

where held' is the number of requests held after the edge, counting the
request taken at the edge before and the pop at this edge. This never lets a
fifth request in, and it lets the FIFO fill to four. With three requests held
and none offered, ``req_ready`` is low at every second edge. With a pop in
every cycle the port takes one request per cycle.

1.3 Response register
---------------------

``rsp_data`` is loaded from ``rsp_in`` through a clock gate enabled by
``rsp_load``, and ``rsp_valid`` follows ``rsp_load`` one cycle later. Each
load gives exactly one cycle of ``rsp_valid``. ``rsp_data`` holds its value
between loads.

1.4 Reset
---------

The ``req_ready`` register also takes ``core_rst_n`` ahead of the reset
register, so it falls at the edge that first samples ``core_rst_n`` low and
is low at the first edge in reset. A request taken at the edge before is
held when the reset comes. The first edge in reset clears the pointers, the
count and ``rsp_valid``, and the requests held are lost. ``rsp_valid`` is low
from the second edge in reset, and a response loaded before the reset is
still presented at the first. ``req_ready`` rises at the first edge at which
``init_done`` is seen high.

2. Register ring node
=====================

2.1 Input buffer and credits
----------------------------

``xcc_ring`` runs on ``ring_clk``. Incoming flits (data, bop, eop) are written
into a four-flit buffer on every cycle with ``ring_in_val`` high. The sender
must hold a credit for each flit. A flit leaves the buffer when the node
forwards, consumes or discards it, and each flit that leaves returns one
credit as a one-cycle pulse on ``ring_in_ret``.

Toward the next node the node keeps a credit count, which is 4 after a ring
reset. A flit is sent only with a credit, and each cycle with
``ring_out_ret`` high returns one. Every ring output comes from a flop.

2.2 Packet handling
-------------------

The node handles one packet at a time, in arrival order. It examines the bop
flit at the head of the buffer. A packet whose first flit is not the node ID
``0x58`` is forwarded flit by flit, unchanged, until its eop flit has left.
A packet for ``0x58`` is consumed. Its source, command, address and write data
are stored as they arrive, and the length and command are checked at its eop
flit. A well-formed read or write is passed to the core domain, and the node
waits for the answer before it takes the next packet. Flits that arrive
outside a packet (no bop while idle) are discarded.

The packets that the node accepts, and what it does with the others, are
given in the following table.

================================================== ==============================
Packet for 0x58                                     Outcome
================================================== ==============================
command 0x01, eop on flit 3                         read passed to the core
command 0x02, eop on flit 7                         write passed to the core
any other command or length, two flits or more      answered 0x8f by the node
a single flit (bop and eop together)                discarded, no answer
================================================== ==============================

The address field of a 0x8f answer is flit 3 of the request, or zero if the
request ended before flit 3.

2.3 Answer packets
------------------

Every answer goes to the source node of its request. Its flits are listed in
the following table.

==== ============================================== =========================
Flit Contents                                       Framing
==== ============================================== =========================
0    source node of the request                     bop
1    ``0x58``
2    answer code (0x81, 0x82 or 0x8f)
3    register address                               eop unless the code is 0x81
4-7  read data, least significant byte first        eop on flit 7
==== ============================================== =========================

The node does not pop its input buffer while an answer is being sent, so
answers and forwarded packets never interleave on ``ring_out``.

3. Clock-domain crossing
========================

3.1 Synchronizers
-----------------

The core and ring domains exchange one register command at a time through a
toggle handshake. Every signal that crosses alone goes through a two-flop
synchronizer (``xcc_sync2``) in ``xcc_sync``, which is listed in the following
table.

==================== ========== =========== ========== ==================================
Output               From       Into        Reset      Meaning
==================== ========== =========== ========== ==================================
cmd_toggle_core      ring       core        0          a new command when unlike ans_toggle
ans_toggle_ring      core       ring        0          an answer when like cmd_toggle
ring_reset_in_core   ring       core        1          ring domain in reset
core_reset_in_ring   core       ring        1          core domain in reset
==================== ========== =========== ========== ==================================

Each reset synchronizer carries the other domain's registered active-low
reset and is cleared by its own domain's reset. A domain therefore sees the
other as in reset until two of its own edges have passed with the other out of
reset. A change reaches the other domain after two or three of its edges.

3.2 Held data
-------------

``cmd_write``, ``cmd_addr`` and ``cmd_wdata`` are loaded while the command
packet arrives. The command toggle changes at least one ring cycle after the
last of them, and they stay unchanged until the answer has been seen. The core
reads them only while the toggles differ.

``ans_code`` and ``ans_rdata`` change at the same core edge as the answer
toggle and then hold until the next command. The ring node captures them one
ring cycle after the synchronized answer toggle shows the answer, so they have
been stable for at least one ring cycle.

4. Register unit
================

4.1 Commands
------------

``xcc_csr`` runs on ``core_clk``. A command is executed at the first edge at
which the toggles differ, and is answered at the same edge, except for LOGOUT
(section 4.2). The answer codes are 0x81 for a read of a mapped register, 0x82
for a write to one and 0x8f for any address of 0x08 and above. A read of a
write-only register returns zero, and a write to a read-only register has no
effect. Each command is executed once.

4.2 Register effects
--------------------

The effect of each register write, and the source of each read value, are
given in the following table.

====== ========== ======================================================================
Addr   Name       Implementation
====== ========== ======================================================================
0x00   ID         constant 0x58434301; revision 2: 0x58434302
0x01   CONTROL    ``link_down`` pulses for one cycle with write data [1:0]; revision 2:
                  FREEZE takes write data [2], and a read returns FREEZE in bit 2
0x02   LOGOUT     ``logout_valid`` with ``logout_handle`` = write data [10:0]
0x03   STATUS     ``init_done``, ``sweep_busy``, ``miss_in_use``, ``logins_resident``
0x04   HITS       32-bit counter of ``hit_event``
0x05   MISSES     32-bit counter of ``miss_event``
0x06   ABORTS     32-bit counter of ``abort_event``
0x07   BUSIES     32-bit counter of ``busy_event``
====== ========== ======================================================================

``logout_valid`` is held until ``logout_ready`` takes it, and the LOGOUT write
is answered at that edge. A LOGOUT write that arrives while an earlier
request is still offered waits until that one is taken. The counters count
one-cycle event pulses, wrap at 2^32 and are cleared only by a core reset.

In revision 2 (define ``XCC_REV2``) the register ``freeze`` holds CONTROL
bit 2. It is loaded by an executed CONTROL write and cleared by the core
reset, and a ring reset leaves it. Each counter adds its registered event
only while ``freeze`` is 0, so the four counters hold while it is 1 and the
events of that time are lost. In revision 1 ``freeze`` is the constant 0, and
a read of CONTROL returns zero.

5. Reset of one domain
======================

5.1 Core reset alone
--------------------

The core answer toggle, ``ans_code`` and ``ans_rdata`` have no reset. The ring
clock is 4.8 times slower than the core clock, so a core reset of a few cycles
can pass without the ring node seeing it. If the core half of the handshake
restarted at 0, the ring's last command would then run a second time.

After a core reset the register unit waits until the synchronizers have
refilled and ``ring_reset_in_core`` has been low for two cycles. In those two
cycles the answer toggle takes the value of the command toggle. A command that
was still unanswered is closed with answer code 0x00, which the ring node
drops without an answer packet. A command that was answered before the reset
stays answered and is not repeated. ``logout_valid``, ``link_down`` and the
counters are cleared. At power-up the answer toggle is set by the same
realignment after the first core reset, and ``ans_code`` and ``ans_rdata``
are unknown until the first answer, which is the only time the ring node reads
them.

In the ring domain, ``core_reset_in_ring`` holds the input buffer, so no
flit is taken and no credit is returned until the core domain is seen out of
reset. Up to four flits wait in the buffer and are handled after the reset.
A command waiting for its answer stays waiting through the reset, because the
register unit answers every command that it receives, with code 0x00 for one
that it drops. A node that is sending an answer finishes the packet from its
captured copy. A new command is passed to the core only when
``core_reset_in_ring`` is low and the answer toggle equals the command toggle.

A core reset shorter than a ring cycle may not be seen by the node at all,
and one that is seen is seen two to three ring edges late, so the node can
pass a command to the core during the reset or just after it. Such a command
is closed with code 0x00 if its toggle reaches the register unit before the
realignment ends, and executed and answered if it arrives later.

5.2 Ring reset alone
--------------------

A ring reset clears the buffer, the node state, the command toggle and the
output credit count, which restarts at 4. ``ring_out_val`` and
``ring_in_ret`` fall at the first edge of the reset. A packet that was being
forwarded is cut, so the other nodes of the ring are expected to be reset with
it, and the upstream node restores its four credits.

The register unit sees ``ring_reset_in_core``, executes nothing while it is
high, and drops a command it has not answered. Two cycles after it falls, the
answer toggle takes the command toggle, which is then 0. A LOGOUT request that
is already offered stays offered until it is taken, because the caches are not
affected by a ring reset. ``core_reset_in_ring`` is high in the ring reset and
for two ring edges after it, so the node returns its first credit only when
both domains are out of reset.

5.3 Outcomes
------------

The outcome of a command that meets a reset of either domain is given in the
following table.

================================================ ==============================================
Case                                             Outcome
================================================ ==============================================
core reset, command not yet executed             dropped, no answer packet
core reset just after the answer                 answer packet sent, and never executed twice
core reset, command passed to the core in the    dropped, no answer packet, if it reaches the
reset or just after it                           register unit before the realignment ends;
                                                 otherwise executed and answered
core reset, command packet still in the buffer   passed to the core after the reset, executed
                                                 and answered
ring reset, command in the core or answered      dropped, and the core does not repeat it
ring reset while an answer packet is sent        packet cut, and every node is reset with it
================================================ ==============================================

Flits that arrive in the first cycle after either reset ends are buffered.
After a core reset they wait until the ring node sees the core out of reset.
