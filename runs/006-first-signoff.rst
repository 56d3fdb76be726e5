.. ==========================================================================
.. 006-first-signoff.rst : first whole sign-off of a routed xcc
.. ==========================================================================

Run 006: first whole sign-off of a routed database
==================================================

The RTL of commit 42d8706, with its shortened paths, was taken through the
whole flow with the floorplan of run 005 (die 160.65 by 241.38 um), and
``signoff run`` was run on the routed database with the synthesized
netlist, the final DEF and the GDS. The router left no marker, setup was
met in every mode and corner, and 23 checks passed. Five failed for the
layout and one for the testbench::

  FAIL  structure    fail unread_input: 20 unread inputs not listed under
                     [[allow]] what = "unread_input": rx0_req_data[0], ...
  FAIL  drc          fail rule/M6.W.2: 159 of 'Max. vertical width of M6 :
                     640nm' at (50.95, 199.74) ...
                     fail rule/V7.M7.EN.1: 48 of 'Min. enclosure of V7 by M7
                     on at least two opposite sides : 11nm' ...
  FAIL  slack        fail hold/func/FF: -0.006926 ns, u_xpipe.r5_status[2]
                     to u_xpipe.r6_status[2]; 3 of 29076 endpoints miss
  FAIL  clocks       fail slew/func/TT: 105.11 ps (at most 60),
                     u_xpipe.r4[89]$_DFF_P_/CLK; 272 of 13886 pins over
  FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught

Hold and clock slew had one cause. Each SRAM clock pin takes 25 fF, as
much as 50 flops, and ``flow/cts_repair.tcl`` had hung every SRAM on the
leaf net of its nearest flop. Ten leaves then drove 50 to 80 fF, with
slews over 100 ps at their 282 flops, and they reached those flops about
50 ps after their neighbours::

  32   79.7526    0.0698    0.0361    0.1799 ^ clkbuf_leaf_88_core_clk/Y
                  0.0830    0.0163    0.1962 ^ u_xpipe.r6_status[2]$_DFF_P_/CLK

Each SRAM now gets a BUFx12f of its own, fed from the net that feeds its
nearest flop's leaf buffer, so it sits at leaf depth and loads no flop's
net. On the same netlist the tree's hold buffers fell from 2,774 to 1,809
and the skew at SS from 72.1 to 41.7 ps (``scripts/clock_tree.tcl``), and
no register clock pin was over 60 ps at TT.

The DRC markers lie on every crossing of the M5 straps with the M8 mesh.
The via stack from M5 to M8 filled the whole 1.6 um of the M8 strap with
20 rows of cuts, which left a 1.54 um tall landing on M6, and its V6 and V7
arrays (20 and 21 rows) were out of line, so that no M7 enclosed the V7
cuts. ``flow/pdn.tcl`` now limits that stack to six rows: the M6 landing
is 0.44 um tall, and V6 and V7 stand in line. The unread inputs are bits
4:0 of each request word, which the interface reserves, and need an
``[[allow]]`` entry in the sign-off configuration. The mutant score is the
testbench's.

The RTL had also grown from 51,382 to 57,125 cells, so the starting
utilization of this die was 56.2%, over the 54% of the target.
``flow/config.mk`` now sizes the core from the newer synthesis.

The table gives the figures before and after the SRAM clock buffers, both
on the RTL of 42d8706.

================================ ============ =============
Figure                           Run 006      SRAM buffers
================================ ============ =============
hold buffers at the tree         2,774        1,809
insertion at SS (ps)             325.9        288.3
skew at SS (ps)                  72.1         41.7
clock pins over 60 ps at TT      282          0
sign-off worst hold (ps)         -6.9         not signed off
sign-off worst setup, SS (ps)    +37.2        not signed off
================================ ============ =============

Not judged in this run: the run record (no row yet in runs/signoff.csv).
Sign-off's IR drop passed at 2.06%. The right-hand column comes from the
flow and the project's own scripts, not from sign-off; run 007 signs off
the layout that carries these fixes.
