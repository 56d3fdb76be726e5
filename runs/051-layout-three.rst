.. ==========================================================================
.. 051-layout-three.rst : the three layouts of release 1.5
.. ==========================================================================

Run 051: the base, ECO and metal layouts of the mended RTL
==========================================================

The mended RTL (commits 158191a to 2b4a29f) is the frozen RTL of release
1.5, and the three revisions were laid out again from it in the main
checkout on 2026-12-23 (``make metal``, from an empty build folder). The
route taken for each step and its reason are given below.

Base
----

Route: the full flow from synthesis, with the scripts of release 1.4.
Reason: the mends change five modules, so the netlist of revision 1 is new,
and the floorplan, macro, pin, grid, spare and scan scripts find their
objects by query, so they took the new netlist unchanged.

Synthesis gave 53,536 cells with 13,911 registers, against 52,168 cells
before. The growth was not split by unit here. The largest logic that the
mends add is the key of held LOGOUTs in the miss unit, a compare of the
login handle at each of the 32 parking slots with its correction for the S4
operation. The placed design has 66,938 standard
cells (65,680 before), SLVT 10.01% (5.62%). Global routing had no overflow
on any layer, and detailed routing ended with 0 violations. The flow's
final report gave a worst setup slack of +56.2 ps at its slow corner. The
16 chains hold 918 flops (chains 0 to 8), 917 (9 to 14) and 147 (15). The
picture of the README is this base.

ECO revision
------------

Route: the ECO stage of release 1.4 on the new base's routed database,
unchanged. Reason: it is a script on the base's database that moves the
``dma_`` pins, retimes the receive inputs to the 52% budget and repairs
with sizing and buffers alone; nothing in it names a cell of the old
netlist. It reported::

   [INFO FLW-0954] eco_place: 62 cells added, 337 moved, 70 resized

(0.60% of the base's placed cells), no overflow after its route, and a
worst setup slack of +38.2 ps in the flow's final report. The cell bar of
``signoff/xcc_eco.toml`` now counts the new base's 66,938 cells.

Metal revision
--------------

Route: revision 2 on spare cells of the new ECO revision's final database,
with the kept-route wiring stage, under the rules of release 1.4: every
cell and fill keeps master and place, and no wire above M4 changes.
Reason: the metal revision is a respin of the ECO revision's base layers.

Release 1.4's patch stopped at once on the new netlist::

   [ERROR FLW-0984] metal_patch: link_down[0] is loaded by AND2x2_ASAP7_75t_R, not NOR2 of wdata[0]

The new netlist builds the link-down write as AND2(data, strobe), reaches
``ans_rdata[1]`` only through the read load's complement, and decodes
``cmd_addr[7:3] == 0`` in one AND5. The patch was changed to find these
(commit 87205fd): the strobe shared by both ``link_down`` bits, with its
complement on a spare inverter; the read load searched forward from
``cmd_write``'s QN as the one net that reaches the data gates of
``ans_rdata[2:0]``, taking the load from the complement's inverter; and
``cmd_addr[7:2] == 0`` from the AND5 and bit 2. Release 1.4's patch stays
in ``flow/release_1.4``, outside the build, and runs at d9155b4.

A spare flop then went into a chain ahead of an SDFHx2, whose scan input
had no access point with its neighbours' wires kept::

   [ERROR DRT-0073] No access point for u_xpipe.r2\[90\]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R).

A successor is now an SDFHx1, like the spares. The first complete build
joined the inputs of the later DONE and BUSY registers to the event nets
at cuts among the counters' logic. The router found more nets than tracks
there and ended with 14 violations after 30 rounds, and it had moved wires
of the two event nets and two neighbours on M5 to M7::

   segments removed: ... VIA45:8 M5:19 VIA56:10 M6:7 VIA67:2 M7:2

so the change reached twelve masks. Sign-off's drc and lvs passed on that
layout, but its frozen layers would not have held. The later register and
its NAND2 now stand beside the event register, at the head of the long
wire to the counter (commit 8254f6e). For BUSIES, whose register's own net
stays on M2 and feeds one buffer, the NAND2 drives the buffer and the scan
input behind it moves to the register's net. For HITS, whose register's
net is the long wire, the register and its scan successor move to a new
net and the NAND2 drives the long wire, joined at the register's landing.
The comparison of the two attempts is given in the following table.

=================================== ======================= =======================
Figure                              joins at the counters   registers at the head
=================================== ======================= =======================
spares, pin changes, nets changed   29, 109, 69             29, 108, 71 (31, 112,
                                                            74 with the buffers
                                                            below)
joins                               2                       1
router violations left              14                      0
wiring check of the merged wiring   42 (40 dead ends)       28 (all dead ends)
segments above M4 changed           M5 to M7, on 4 nets     none
other nets that differ              12, up to M6            4, on M2 to M4
=================================== ======================= =======================

``signoff run signoff/xcc_metal.toml --only frozen,drc,lvs,slack -j 8`` on
this layout (output ``build/signoff/metal_try``) passed every item: frozen
15 of 15, lvs 7 of 7, drc 3 of 3 and slack 36 of 36, with setup +16.1 ps
at SS and hold +9.8 ps at FF in the functional mode. The first fresh-clone
sign-off of it (the attempt of run 052) then failed its electrical check on
one pin::

   fail slew/func/SS: 1 pins over; worst spare_33_flop/D 0.3397 ns (at most 0.32)

That is the MISSES copy of FREEZE, 185 um from the AO22 of the next value,
driven by one BUFx2 beside the AO22 over M2 to M4. A copy more than 100 um
away now takes a second buffer halfway (commit 10856f6), which gave the
HITS and MISSES copies one more buffer each.

The patch record is ``runs/051-metal-patch.txt``: 31 spares in clusters 6,
10, 11, 17, 21, 22, 26, 27 and 33, among them four FREEZE copies (one per
counter; no counter found an existing copy nearer than a free flop), four
buffers of the next value and two later registers, which joined chains 6
and 8. The wiring report (``runs/051-metal-wiring.txt``) gives the changed
segments, all on M2 to M4, and the stub report
(``runs/051-metal-stubs.txt``) 58 cuts, 16 with a stub, 7.33 um of M2 and
0.38 um of M3 in all. ``signoff run signoff/xcc_metal.toml --only
frozen,electrical,slack,lvs,drc -j 6`` on this layout (output
``build/signoff/metal_try2``) passed every item: frozen 15 of 15, lvs 7 of
7, electrical 13 of 13, slack 36 of 36 (setup +16.1 ps at SS, hold +9.8 ps
at FF) and drc 3 of 3.

Final DEFs of this build: base 3cbc37fa, ECO 71ecf90b, metal 1c22c4bb
(first eight hex digits of SHA-256); synthesized netlist of revision 1
5bd8c4ee.
