.. ==========================================================================
.. 018-register-activity.rst : register activity of the workload
.. ==========================================================================

Run 018: register activity of the workload
==========================================

The workload test of the testbench (``+test=workload``) ran once on the
RTL of 9e04d05 and once on a synthesized netlist of the same RTL with
inferred clock gates, ``build/flow/synth/xcc.v`` of the synthesis script at
174d387 (byte for byte the netlist that the runs read), which holds 13,893
flops, the 138 instantiated gates of ``xcc_icg`` and 985 inferred gates
(``clockgate$_N``). Each run wrote a VCD, and
``scripts/register_activity.py`` counted, for every flop bit, the core_clk
edges at which it changes. The registers are the netlist's flop instances
with the cell suffix taken off (``u_login.valid[32]$_SDFFE_PP0P_`` is bit
32 of ``u_login.valid``). All 13,893 were found in both dumps. The targets come from
``tools/activity.mk`` and ran as below::

  make activity-rtl
  make activity-netlist NETLIST=build/flow/synth/xcc.v

The window is the bench's measured hit phase. It holds the 8,192 core_clk
edges that end at the cycle of the bench's ``hit phase`` line, which are
edges 4209 to 12400 (4351.6 ns to 12821.1 ns). In it the four ports are
saturated with hits, and ``u_csr.hits[0]`` changes on every one of the
8,192 edges, as the bench's ``FIGURE hit_lookups_per_kcycle 1000`` says it
should. A bit changes at an edge when its value just before the next edge
differs from its value just before this one, so a glitch between two edges
does not count. A bit is quiet when it changes on under 10% of the edges.

The lines below are from ``build/activity/rtl.txt`` and
``build/activity/netlist.txt``::

  register_activity: RTL VCD, window of edges 4209 to 12400
  register_activity: 8192 edges of core_clk from 4351.589 ns to 12821.083 ns
  register_activity: 13893 register bits, 12909 change on under 10% of the edges
  register_activity: 138 of the netlist's 1123 clock gates are in the VCD
  register_activity: netlist VCD, window of edges 4209 to 12400
  register_activity: 1123 of the netlist's 1123 clock gates are in the VCD

Of the 13,893 flops, 12,909 are quiet and 11,922 do not change at all in
the window. Of the quiet ones, 5,655 are already behind one of the 138
``xcc_icg`` gates and 7,254 are clocked on every edge of their clock in
the RTL. In the netlist the inferred gates take 4,391 of those 7,254, and
2,863 stay on the free-running clock. The RTL and the netlist give the
same change count for every one of the 13,893 bits, and the same enable
share for each of the 138 instantiated gates.

Results by unit
---------------

The table below gives each unit's figures. The quiet bits are split by
their clock in the RTL, and those clocked on every edge are split again by
their clock in the netlist. The enable share is the mean, over the unit's
gated bits, of the ENA-high share of the gate nearest to each bit. The
clocked share is the mean, over all the unit's bits, of the share of
core_clk edges at which the bit's clock pin rises. Both shares are from
the netlist run.

==========  =====  =======  =====  =======  ==========  ========  ========  ======  =======
Unit        Bits   Mean     Quiet  Quiet,   Quiet,      of which  of which  Enable  Clocked
                   change          behind   every edge  inferred  free-     share   share
                   rate            xcc_icg  in RTL      gate      running
==========  =====  =======  =====  =======  ==========  ========  ========  ======  =======
u_miss       6032  0.0037    5870     3620        2250      1558       692  0.0334   0.1449
u_login      3101  0.0021    3079      768        2311      2103       208  0.0042   0.0730
u_xpipe      1955  0.1101    1494        0        1494        20      1474  0.9928   0.9999
u_flush       474  0.0000     474        0         474       278       196  0.0216   0.4262
u_port_rx0    388  0.0414     319      317           2         0         2  0.1336   0.1514
u_port_rx1    388  0.0414     318      316           2         0         2  0.1336   0.1514
u_port_tx0    388  0.0412     319      317           2         0         2  0.1336   0.1514
u_port_tx1    388  0.0414     319      317           2         0         2  0.1336   0.1514
u_dir         311  0.0000     311        0         311       305         6  0.1016   0.1190
u_csr         190  0.0105     186        0         186         0       186  \-       1.0000
u_ring        142  0.0000     142        0         142       127        15  0.0000   0.0218
u_arb         126  0.2373      68        0          68         0        68  \-       1.0000
u_sync          8  0.0000       8        0           8         0         8  \-       0.6034
top             2  0.0000       2        0           2         0         2  \-       0.6034
all         13893  0.0245   12909     5655        7254      4391      2863
==========  =====  =======  =====  =======  ==========  ========  ========  ======  =======

Over all bits, the clock pin rises on 57.7% of the window's edges in the
RTL and on 27.7% in the netlist.

Largest banks
-------------

A bank is a register name without its bit and generate indices, within its
unit (``u_miss.g_slot[3].stored_req[17]`` is in ``g_slot.stored_req``). The
15 largest banks are listed below, with their clock in the RTL and in the
netlist and, for gated banks, the number of gates and the mean enable
share in the netlist. Where an inferred gate follows an ``xcc_icg`` gate,
the bank counts as ``xcc_icg`` and the share is the inferred gate's.

==========  ======================  =====  =======  ======  ========  ========  =====  ======
Unit        Bank                    Bits   Mean     Quiet   Clock in  Clock in  Gates  Enable
                                           change   share   RTL       netlist          share
                                           rate
==========  ======================  =====  =======  ======  ========  ========  =====  ======
u_miss      g_slot.stored_req        1888  0.0100   0.9227  xcc_icg   xcc_icg      32  0.0312
u_login     open_count                832  0.0000   1.0000  core_clk  inferred    192  0.0000
u_login     g_entry.stored_handle     704  0.0000   1.0000  xcc_icg   xcc_icg      64  0.0000
u_miss      g_beat.stored_beat        512  0.0000   1.0000  xcc_icg   xcc_icg       4  0.0000
u_xpipe     dirty                     512  0.0000   1.0000  core_clk  core_clk      0  \-
u_login     epoch                     384  0.0000   1.0000  core_clk  inferred     64  0.0000
u_login     inuse_count               384  0.0062   0.9792  core_clk  inferred    128  0.0274
u_login     prev_epoch                384  0.0000   1.0000  core_clk  inferred    128  0.0000
u_miss      g_slot.stored_gen         384  0.0040   0.9688  xcc_icg   xcc_icg      32  0.0312
u_xpipe     plru                      384  0.0009   1.0000  core_clk  core_clk      0  \-
u_miss      g_evict.stored_context    256  0.0000   1.0000  xcc_icg   xcc_icg       2  0.0000
u_port_rx0  g_slot.entry              236  0.0199   1.0000  xcc_icg   xcc_icg       4  0.0625
u_port_rx1  g_slot.entry              236  0.0200   1.0000  xcc_icg   xcc_icg       4  0.0625
u_port_tx0  g_slot.entry              236  0.0198   1.0000  xcc_icg   xcc_icg       4  0.0625
u_port_tx1  g_slot.entry              236  0.0199   1.0000  xcc_icg   xcc_icg       4  0.0625
==========  ======================  =====  =======  ======  ========  ========  =====  ======

The quiet bits that stay on the free-running clock in the netlist sit
mostly in a few banks, which the next table lists.

==========  ======================  =====  =======  ===========
Unit        Bank                    Bits   Mean     Quiet bits,
                                           change   free-running
                                           rate
==========  ======================  =====  =======  ===========
u_xpipe     dirty                     512  0.0000           512
u_xpipe     plru                      384  0.0009           384
u_flush     pending_reason            128  0.0000           128
u_miss      count                     102  0.0000           102
u_xpipe     r5_context                128  0.2280            64
u_xpipe     r7_context                128  0.2298            64
u_flush     pending                    64  0.0000            64
u_login     held                       64  0.0000            64
u_login     prev_valid                 64  0.0000            64
u_login     valid                      64  0.0000            64
==========  ======================  =====  =======  ===========

Clock gates
-----------

Of the 138 instantiated gates, 114 see ENA high on no edge of the window
and 130 on under 10%. The busiest are the response gates of the four ports
and the four ``u_miss.g_slot`` gates, each at 0.2500. Of the 985 inferred
gates, 927 see ENA high on no edge. 24 inferred gates are enabled on every
edge while none of their 135 registers changes (``u_dir.job*``,
``u_miss.dir_request*``, 42 bits of ``u_miss.mreq_data[63:20]`` and
``u_flush.scan``), so their enable is a load condition that holds while
the value stays the same. Per-gate figures, with the registers each gate
drives, are in ``build/activity/netlist/gates.tsv``.

Times
-----

Both simulations ran on 4 threads. The RTL run of 14,303 cycles took about
5 s and wrote a 112 MB VCD, which the analysis read in 8 to 15 s (17 s for
the whole target). The netlist run took 76 s and wrote a 1.48 GB VCD of
290 million lines, which the analysis read in 135 s in 0.44 GB of memory
(211 s for the whole target). ``tests/activity_checks.sh`` passes its 13
cases in about 5 s. Hand-written RTL and netlist dumps give the expected
counts and shares, a dump with one change planted a step early gives other
figures, and a cut dump, a missing clock, a missing register or an empty
window each end the script with exit 1.

Not covered
-----------

The window covers one test and one phase of it. During the hit phase
every lookup hits, and the whole run fetched 8 logins and wrote back,
flushed and aborted nothing, so the miss, flush, directory and ring logic
stood idle, and their quiet shares say little about other traffic. Over
the whole run after reset (14,273 edges, initialization included) 13,323
bits are quiet. Registers on ring_clk (``u_ring``, half of ``u_sync`` and
``ring_rst_q``) are counted against core_clk edges, so they cannot exceed
about 0.21.

Only register values were counted. Combinational toggles, the clock tree
and the gates themselves were not, and no power figure was made. Whether
gating the free-running banks above saves power depends on the enable
logic it needs, and this was not estimated. The netlist had no scan swap,
clock tree or hold buffers, so the routed design's enable shares were not
measured. The register list comes from the netlist, so a register that
synthesis had removed would be missing. Synthesis keeps every register by
name, which the 13,893 registers of its report suggest but this run did
not check against the RTL.

The simulator's dump option writes the whole design, testbench included,
and the script reads the DUT's scope alone. No compressed dump was made,
and the netlist's VCD is about three times the size that the script was
sized for. The Makefile does not include ``tools/activity.mk`` yet, and
``runs/runs.csv`` has no line for this run.
