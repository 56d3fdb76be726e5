.. ==========================================================================
.. 019-power-release-1.0.rst : standard-cell power of release 1.0
.. ==========================================================================

Run 019: standard-cell power of release 1.0
===========================================

Release 1.0 (3b9ad35, layout of run 015) was rebuilt by ``make finish``
from the committed files at 0ece2ce on eight threads, and its DEF came out
byte for byte that of run 014 and 015 (md5 3ac6d4a4...). The sign-off power
check ran alone on it::

  signoff run signoff/xcc.toml --only power -j 4 --out build/signoff/power_1_0

It gave ``power_mw=110.14``, the figure of run 015, in seven minutes. The
workload is the testbench's ``+test=workload`` run on the final netlist
with extracted parasitics, at TT. The figures of the report are below.

========================== ==========
Figure                     mW
========================== ==========
power_mw                   110.14
macro_power_mw             91.59
standard cells (the rest)  18.55
sequential_power_mw        10.10
clock_power_mw             5.27
combinational_power_mw     3.19
internal_power_mw          72.38
switching_power_mw         5.97
leakage_power_mw           1.78
========================== ==========

Power by origin and unit
------------------------

``scripts/power_by_group.py`` sums the check's instance table
(``power/instances.tsv``) by the step that made each cell, which the
instance names tell, and counts a flop as clocked on every cycle when it
draws 0.8 uW or more. The flops split cleanly: 7,712 draw 1.06 uW or more
(up to 4.2 uW), and the other 6,181, behind the RTL's 138 clock gates or
on the slow ring clock, draw under 0.72 uW (5,793 of them under 0.4 uW).

=============================== ======== =======
Origin                          Cells    mW
=============================== ======== =======
flops (synthesis)               13,893   10.10
clock tree                      870      5.21
setup repair, rebuffering       6,615    1.63
logic (synthesis)               43,158   1.33
hold repair                     3,699    0.14
port buffers                    1,203    0.09
clock gates (RTL)               138      0.05
=============================== ======== =======

The flops that see every clock edge are listed by unit below.

========== ======== ===== ======== =====
Unit       Clocked  mW    Gated    mW
========== ======== ===== ======== =====
u_login    2,333    2.73  768      0.04
u_miss     2,254    2.62  3,778    0.39
u_xpipe    1,955    2.53  0        0.00
u_flush    474      0.56  0        0.00
u_dir      311      0.37  0        0.00
u_csr      190      0.22  0        0.00
u_arb      126      0.19  0        0.00
ports      64       0.08  1,488    0.31
========== ======== ===== ======== =====

Run 018 gives the cause: 12,909 of the 13,893 flops change on under 10% of
the workload's measured cycles, and 7,254 of those see every clock edge.
Their clock pins and the free-running tree that reaches them are most of
the standard-cell power.

Where the other cells come from
-------------------------------

``scripts/cell_census.py`` on the placed and final DEFs shows where the
flow adds cells:

* The 6,615 ``rebuffer`` cells are made at global placement, whose timing
  passes keep their last repair (``GPL-0100 ... virtual: false``), and by
  the setup repair after detailed placement. All but three are buffers and
  inverters (3,567 INVx1 and INVx2, 1,357 BUFx2 and BUFx3).
  ``scripts/rebuffer_trees.py`` walks each back to the net that synthesis
  made: they serve 2,851 nets, 1,564 of them with one cell, 1,032 with two
  or three and 234 with four to fifteen. The largest tree, 848 cells, is
  ``scan_en`` behind its port buffer, which does not switch in the
  workload (0.02 mW). They draw 1.63 mW, more than the synthesized logic,
  but most of it is the switching of the nets they drive, which stays
  without them; the trees of four to fifteen cells draw the most (0.61 mW).
* The 3,699 hold buffers draw 0.14 mW. ``scripts/hold_buffers.py``
  follows each chain to the register pin it protects: 2,840 buffers sit on
  scan-in (SI) pins, 120 on data pins and 570 on macro inputs and ports.
  Shift hold, where a chain crosses from one clock branch to another, is
  their cause, not the hold margin of the data paths.
* The clock tree's 870 LVT buffers (549 BUFx8, 229 BUFx12f, 92 BUFx4) draw
  5.21 mW. Most of it is the switching of their loads, 44 mm of clock wire
  and the clock pins of 7,700 flops.

Not checked here: the split of the 91.59 mW of the SRAMs, which come from
the macros' typical views and the check's own allowance, and which this
job leaves as they are.

Clock tree of release 1.0
-------------------------

``make check-clock-tree`` on the same rebuild gave the base's insertion
delay and skew of ``core_clk`` over its 13,759 clock pins as 304.8 / 35.1 ps
at SS, 227.7 / 25.4 ps at TT and 184.4 / 21.9 ps at FF. The record of run
015 and the README had given 33.3 ps at SS and 24.9 ps at TT for the base,
which are the ECO revision's skews (its tree is the base's, but its wires
around the tree are routed anew); run 015's record is corrected.
