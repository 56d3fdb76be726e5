.. ==========================================================================
.. 045-metal-patch.rst : corrected revision 2 patched onto spare cells
.. ==========================================================================

Run 045: the corrected revision 2 on spare cells
================================================

Run 044 corrected the RTL of revision 2, so that DONE and BUSY answers are
counted by the interface's FREEZE rule through a second register. This run
patches the same function onto spare cells of the ECO revision's final
database, with the kept-route wiring stage of run 037, in the main checkout
at d44ef97 (build started empty at 16:01 UTC on 2026-12-22). The base and
ECO databases were rebuilt from the RTL first, and their final DEFs were
byte for byte those of run 041 (SHA-256 94e67c1f... and 4a820855...).

Form of the change
------------------

Two forms were considered for the metal patch. The following table
compares them with release 1.3's patch.

============================ ============ ============================================
Form                         Spares       Timing at SS (routed layout of this run)
============================ ============ ============================================
release 1.3 (one cycle       28           setup +19.0 ps (run 041)
early)
gate from FREEZE's next      23           next value at the HITS copy's buffer
value                                     955.0 ps, counter logic from the gate
                                          742.8 ps, about 440 ps late
second register on DONE      26           setup through the spares +12.0 ps
and BUSY (chosen)                         (``make metal-paths``), design +22.2 ps
============================ ============ ============================================

FREEZE's next value comes from the CONTROL write strobe, which decodes the
ring's command registers and the core reset late in the cycle. The HITS and
BUSIES counters are 32-bit incrementers whose carry logic follows the event
gate, so a gate on the next value adds the strobe's delay to that of the
counter. The figures above are read from one path to the HITS copy's D pin
(from ``core_rst_q`` through the strobe, the AO22 and its buffer) and one
path from the HITS gate to ``hits[31]``, since that form was not built. A
metal revision cannot resize cells, so the form that saves three more
spares is not usable. The chosen form adds two flops but drops the two
inverters of the HITS and BUSIES copies of FREEZE. A first build with one
copy of FREEZE per counter, as in release 1.3, used 28 spares and missed
setup at SS by 22 ps (sign-off, ``spare_16_flop/QN`` to ``busies[31]``),
because the BUSIES copy, without its inverter, drove 66 um of wire. Each
counter now takes the nearest flop of FREEZE, either a free spare or a copy
that another counter already holds, and BUSIES shares the HITS copy, 9.6 um
from its logic. That saves two more spares, and the path met timing.

Patch
-----

``make metal`` logged::

   [INFO FLW-0991] metal_patch: the busy counter shares the hit counter's FREEZE flop, 9.6 um away
   [INFO FLW-0988] metal_patch: spare_10_flop joins chain 4 ahead of u_csr.hits\[30\]$_SDFF_PP0_, 2.6 um away
   [INFO FLW-0988] metal_patch: spare_15_flop joins chain 4 ahead of u_xpipe.r2\[50\]$_DFF_P_, 1.0 um away
   [INFO FLW-0988] metal_patch: spare_30_flop joins chain 10 ahead of u_miss.slot_parked\[9\]$_SDFFE_PP0P_, 2.0 um away
   [INFO FLW-0988] metal_patch: spare_16_flop joins chain 5 ahead of u_xpipe.r3_counted$_DFF_P_, 3.5 um away
   [INFO FLW-0988] metal_patch: spare_11_flop joins chain 3 ahead of u_xpipe.r3_tag\[10\]$_DFF_P_, 4.7 um away
   [INFO FLW-0990] metal_patch: 26 spares used, 101 pin changes, 62 nets changed
   [INFO FLW-0995] metal_wire: 3 joins, 57 cut branches held
   [INFO FLW-0994] metal_wire: 62 nets routed, 59 of them held to M2-M4

The spares come from clusters 10, 11, 15, 16 and 30. The following table
gives them by function.

======================== ============================================ =====
Function                 Spares                                       Count
======================== ============================================ =====
FREEZE copies            ``spare_10_flop`` (ABORTS, read logic),      5
                         ``spare_15_flop`` (HITS and BUSIES),
                         ``spare_30_flop`` (MISSES), INVx2 beside the
                         ABORTS and MISSES copies
next FREEZE              NOR2, INVx2, AO22, BUFx2 for two far copies  5
DONE and BUSY one cycle  ``spare_16_flop`` (``hit_late``),            2
later                    ``spare_11_flop`` (``busy_late``)
counting held            OR2 for MISSES and ABORTS, NAND2 for HITS    4
                         and BUSIES
ID and CONTROL read      AND2 x2, AO21, AO22, NAND2, INVx2 x2, NOR2,  10
                         OR2, AOI21
======================== ============================================ =====

``runs/045-metal-patch.txt`` lists every spare with its place and all 101
pin changes. The 62 changed nets and their layers before and after are in
``runs/045-metal-wiring.txt``.

Wiring
------

``make metal-wiring`` compared the DEF with the ECO revision's. The
following table gives the segments by layer, with run 037's for release
1.3.

=================================== ================================== ==================================
Figure                              Release 1.3 (run 037)              This run
=================================== ================================== ==================================
changed nets                        61                                 62
segments removed, changed nets      VIA12 74, M2 29, VIA23 32, M3 32,  VIA12 75, M2 33, VIA23 37, M3 35,
                                    VIA34 13, M4 9                     VIA34 14, M4 9
segments added, changed nets        VIA12 100, M2 193, VIA23 245, M3   VIA12 99, M2 211, VIA23 265, M3
                                    278, VIA34 265, M4 141             300, VIA34 288, M4 149
other nets that differ              4, on M2 to M4                     4, on M2 to M4
segments above M4, changed nets     none                               none
=================================== ================================== ==================================

The stage's three joins landed at cuts of the hit, busy and miss event
nets (``_009250_`` 35.3 um from ``spare_16_flop/D``, ``net9308`` 49.9 um
from ``spare_11_flop/D`` and ``net9309`` 16.3 um from ``spare_30_or2/A``).
The router's check of the merged wiring counted 36 faults: 35 dead ends,
which are the stubs, and one overlap of the hit event net with itself on
M2 at 23.193, 101.745 um, where the join's wire meets the landing. Sign-off's
DRC and LVS passed on the GDS (below).

Stubs
-----

The stub report first took wire that runs onto a flop's D pin for a stub,
because it took only M1 shapes for pins, and a scan flop's D pin has an M2
shape as well. It gave 56 um of M3 and M4 at the hit and busy joins. The
report now reads the pins' shapes from the cell library and removes, again
and again, every wire end that lies on no pin of the net; what is removed
is stub. It fails when a cell of a net is not in the library files given
(seen with only the low-threshold library: ``pin A of BUFx2_ASAP7_75t_R is
not in the LEF files``, exit 1). Release 1.3's figures (38 stubs, 10.6 um
of M2) came from the earlier report and were not measured again. The
following table gives the stubs of the event nets; the rest are 0.02 to
0.85 um of M2, with 0.04 to 0.07 um of M3 at three cuts, on the tie-low
nets of the five clusters (``runs/045-metal-stubs.txt``).

=========== ====== ============== =====================================
Net         Event  Cut (um)       Stub
=========== ====== ============== =====================================
_009250_    hit    22.977 101.601 M2 0.360, M3 0.144
_009251_    abort  18.225-18.495  M2 1.710, M3 0.162, M4 1.044, shared
            87.867                by three cuts
net9308     busy   22.221 99.279  M2 0.036, M3 0.003
net9308     busy   22.005 97.893  M2 0.023
net9309     miss   26.649 190.845 M2 0.023
=========== ====== ============== =====================================

In all, 20 of the 57 cuts leave a stub, with 6.40 um of M2, 0.42 um of M3
and 1.04 um of M4, each piece counted once. No stub reaches above M4.

Sign-off
--------

``signoff run signoff/xcc_metal.toml -j 7 --out build/signoff/metal_try2``
on this layout, with the bench of run 044's RTL commit (12 runs), ended::

   PASS  frozen       15 of 15 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 420, recorded as 424 (within 0.02)
   SIGNOFF FAIL xcc_metal (not signed off): 29 passed; failed: record

Every check but the record passed. The record compares with release 1.3's
``runs/signoff.csv``. The endpoints of the crossing constraints went from
424 to 420; the D pins of the FREEZE copies are among them, and there are
three copies now where there were four. The fresh-clone sign-off of the
release writes the record again (run 046). The following table compares
the figures with release 1.3's metal revision.

============================== ================ ================
Figure                         Run 041          This layout
============================== ================ ================
setup slack, func, SS          +19.0 ps         +22.2 ps
hold slack, FF                 +12.3 ps         +12.3 ps
standard-cell power, TT        13.96 mW         13.96 mW
clock slew at registers        38.7 ps          38.7 ps
static drop VDD / VSS          1.78 / 1.80%     1.78 / 1.80%
synthesized cells, rev. 2      51,951           52,012
lines / branches covered       not measured     99.854 / 99.832%
mutants (all, control)         not judged       29 of 30, 20 of 20
netlist runs                   22 of 24         24 of 24
============================== ================ ================

The worst setup path at SS now runs from ``miss_seen`` to ``misses[31]``.
The own checks of the metal revision passed (``make metal-checks``): the
GDS comparison (``masks changed: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3
35/0, M4 40/0``), the clock tree at SS, TT and FF (325.4, 243.8 and 201.3 ps
insertion, 13,764 pins, 35 unused spare flops tied low), the SLVT share
(5.64%), the reset simulation and the scan shift through all 16 chains
(1,175 cycles, the longest chain 919 flops).
