.. ==========================================================================
.. 007-grid-drop-and-ports.rst : grid vias, static drop and port buffers
.. ==========================================================================

Run 007: grid vias, static drop and port buffers
================================================

The RTL of commit 9e04d05 was built by ``make finish`` with the fixes of
run 006 (SRAM clock buffers, six rows of cuts in the M5 to M8 stacks) and
the core resized to 54% for its 57,525 cells. Two whole sign-off runs
followed, each on a rebuilt layout.

The first run (M1) passed 27 checks, slack and clocks included, and failed
only the drop and the run record::

  FAIL  ir   fail drop/VDD: 3.2634 % (at most 3), 22.8 mV at
             u_xpipe.g_bank[1].g_half[1].u_data.u_macro (33.988, 115.872)
             fail drop/VSS: 3.2696 % (at most 3), 22.9 mV at
             u_xpipe.g_bank[0].g_half[0].u_data.u_macro (33.988, 217.728)

Run 006 had read 2.06% with 20 rows of cuts in every M5 to M8 stack. Six
rows raised the resistance of each stack more than threefold, and the
regfiles, which draw 2 mW each from M4 pins joined to the M5 straps, sit
far from the M8 pairs at a 21.6 um pitch. The M8 and M9 straps now come at
10.8 um, still in the gaps between M6 pairs, which doubles the stacks and
halves the mesh's spans. The drop fell to 1.85% and 1.79%, and the deck
stayed clean.

That second run (M2) found two new misses on its layout::

  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer
                     or pad between: dma_mreq_ready
  FAIL  slack        fail hold/func/FF: -0.000305 ns (at least 0),
                     rx0_req_data[27] to u_port_rx0.g_slot[3].entry[27]

The setup repair after placement had rebuilt the logic behind
``dma_mreq_ready`` and taken out its port buffer. ``flow/cts_prepare.tcl``
now gives each port without a buffer a new one, and marks every port
buffer so that later repairs keep it (1,200 kept, 36 added). The hold
miss was an input path at FF that the flow had closed with 10 ps of margin
on estimated wires. The margin is now 15 ps, which took the tree's hold
buffers from 1,663 to 2,736.

The table gives the figures of the three layouts.

================================== ============ ============ ============
Figure                             M1           M2           Run 008
================================== ============ ============ ============
M8 and M9 pitch (um)               21.6         10.8         10.8
hold margin of the repairs (ps)    10           10           15
static drop, sign-off (VDD, VSS)   3.26, 3.27   1.85, 1.79   see 008
drop by the flow's own analysis    5.30, 6.23   2.42, 2.39   2.43, 2.40
worst setup, sign-off (ps)         +33.5        not kept     see 008
worst hold, sign-off (ps)          +2.7         -0.3         see 008
ports without a buffer             0            1            0
================================== ============ ============ ============

M2 was stopped once drop and DRC had passed, before its clock, SDC and
exception checks, since the next layout replaced it. The flow's own drop
figure runs at the slow corner's supply without a workload, so it reads
higher than sign-off's, but it moved the same way.
