.. ==========================================================================
.. 057-layout-three.rst : three layouts of the mended RTL
.. ==========================================================================

Run 057: base, ECO and metal layouts of the mended RTL
======================================================

The keying mend (4e5a122) changes the netlist of both revisions, so the
three layouts were built again in the main checkout, each stage from the one
before it.

Base. The full flow ran from the mended RTL with the scripts unchanged,
because every later stage finds its objects in the new netlist by query.
Synthesis gives 54,064 cells (53,536 before) and placement 68,972 placed
standard cells (66,938 before): 985 more inverters, 598 more buffers and
347 more hold buffers come from the new structure of the S4 decision. The
ECO goal's cell bar follows the new base.

ECO. The ECO stage ran on the new base: 75 cells added, 333 moved, 82
resized (0.59% of the base), proved by the sign-off's equivalence. Its
route of the changed nets alone left two gcell edges one track over on M2
at (81.5, 238.3) um, beside the evict context flops under the north macro
row, where the moved dma_ port buffers' nets leave the flops. The router
keeps the wires of unchanged nets, so it could not move them:

::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    check_overflow: FAIL, the global route for detailing is 2 tracks over capacity

The stage now takes the wires off the routed signal nets whose guides cross
the reported edges or the gcells beside them, 115 nets, and routes them
again with the changed ones. The congestion table then shows no overflow on
any layer, and detailed routing ends with no violation. A route of every
net instead was not possible, since the router routes only nets without
wire.

Metal. The patch of release 1.5 stopped on the new netlist at each of four
structures in turn, and was taught each one (ef21e83):

=============================== ============================================
New netlist                     Patch
=============================== ============================================
CONTROL strobe split over three strobe formed from the shared terms with two
AND4 terms of both link_down    spare AND2s
gates
read data gates take the load   the even-parity candidate is the load
and its complement
cmd_addr[7:3] decode split      widest AND on the five QN nets (four bits)
                                and one spare AND2
hit register feeds its NAND2    NAND2 drives the register's old net, the
directly                        register moves to a new one
=============================== ============================================

The first complete wiring changed V4 to M7 (gds comparison), because seven
nets that gained loads had wire above M4 and no cut to join at: a reset, an
address bit, a data bit, two clock leaves and a scan enable. The spare
flops now join chains ahead of flops whose clock and scan-enable nets stay
at or below M4, and a new load takes a copy of its net behind buffers, or a
spare inverter on a complement behind one inverter, that stays at or below
M4. A net with none still joins the nearest point of its own M2 wire away
from vias and other cuts, with the taken wire blocked on M2 during the
route. Two earlier forms of that join left a short between a clock leaf and
a scan enable, then M2 end-of-line and short violations and a four-via
change on M5.

The result: 28 spares, 102 pin changes, 65 nets, 2 joins, 59 cut branches
held, 57 nets routed on M2 to M4, detailed routing with no violation, and
no M5 to M9 difference in the DEF. The figures of the three revisions are
those of the sign-off of run 058. The ECO route and the patch of release 1.5
stay in ``flow/release_1.5``, outside the build.
