.. ==========================================================================
.. 065-layout-three.rst : three layouts of the pin mend
.. ==========================================================================

Run 065: base, ECO and metal layouts of the pin mend
====================================================

The pin mend (c947069) changes the miss logic of both revisions, so the
three layouts were built again in the main checkout, each stage from the one
before it, on eight threads.

Base
----

Synthesis gives 54,000 cells (13 of them SRAMs) with 13,927 registers. With
the flow unchanged, the global route that detailed routing follows ended
two tracks over on M2, on two gcell edges at x 82.7 um, y 230.3 and 234.3
um::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    check_overflow: FAIL, the global route for detailing is 2 tracks over capacity

The edges lie 1.8 um inside the west end of the north band of the
``north_east`` region, which started at the middle of the die (80.9 um). The
band's 712 ``dma_`` flops (fill beats and evict contexts) are drawn west to
their logic and piled up at that end: the cell area per 2 um column of the
band peaked at 75% at x 82 to 84 um, against about 55% further east. The
ECO route of run 057 overflowed at the same place. A full global route of
the same placement left 3 tracks over, so the router alone does not clear
it.

Four settings were judged at global route, each at two draws of the placer
(``-random_seed`` 1, the flow's own, and 2), by the overflow of the route
that detailing follows:

=========================================== ========== ========== ==============
Setting                                     draw 1     draw 2     where
=========================================== ========== ========== ==============
unchanged                                   2          2          north band end;
                                                                  channel x 90
north band from the east column's row       7          7          west column gap
halo (77.5 um)                                                    y 163 to 168;
                                                                  channel
one site of padding at global placement     0          2          channel
both                                        0          0          --
=========================================== ========== ========== ==============

With the band moved alone the pile at the middle went, but the west
regfile column's gap between y 163.5 and 168.6 um ran over: its M2 and M4
tracks carry the nets that cross the column, among them scan hops and logic
split by the column. One site of padding on each side of every cell at
global placement spreads the flop clusters whose pins fill M2. Both changes
together (648920d) gave no overflow at either draw, and were taken. Wire
length at global route rose from 958,803 to 995,520 um.

The chosen base: 68,720 placed standard cells (68,972 in release 1.6),
clock tree latency 281.3 to 317.6 ps and skew 36.4 ps by the tree builder's
estimate, no overflow after every route step, no detailed-route violation.
``signoff run --only parasitics,slack,frozen,routing,lvs,electrical,power``
passed every item: setup +57.4 ps, hold +9.4 ps.

ECO
---

The ECO stage ran on the new base with sizing and buffers only. Its first
global route had no overflow, and the router then writes no congestion
report, which the stage expected to read; it now takes a missing report as
no edge over (4cdf27b), and the overflow table after the stage still
judges the route. 331 port buffers moved, 40 cells added, 332 moved and 83
resized: 0.54% of the base's placed cells, against the bar of 3% (the
goal's cell count follows the new base). No overflow, no router violation.
The partial sign-off (parasitics, slack, equiv, frozen, routing, lvs,
electrical, power) passed every item: setup +41.6 ps, hold +9.7 ps,
standard-cell power 14.53 mW.

Metal
-----

The metal patch of release 1.6 stopped twice on this ECO revision, and was
mended each time (992be04):

- The wiring step refused a new load on a net above M4
  (``FLW-0979 metal_wire: _017084_ has wire above M4 and no cut to join``):
  the read decode took the address AND's own net, which this layout routes
  above M4. It now takes a low copy like the other address terms; here no
  copy stays low, so the AND's driver moves to a new net and a spare
  buffer drives the old one from its cut.
- Setup at SS then missed by 9.5 ps from the late BUSY flop to
  ``busies[31]``: the flop joined its chain 22 um ahead of its successor,
  and its QN drove that scan wire as well as the NAND2 to the counter
  (9.95 fF, a 165 ps edge). A successor more than 10 um away now takes its
  scan input from a spare buffer beside the flop.

The patch then used 34 spares of nine clusters, with 121 pin changes on 75
nets and two joins at cuts; the new flops join chain 6 (four), chain 8 and
chain 12. The partial sign-off passed every item (parasitics, slack,
equiv, frozen, routing, lvs, electrical, power).

The scripts of release 1.6 that this layout no longer runs are kept in
``flow/release_1.6`` (run at 24e2e21). The whole sign-off of the three
revisions from a fresh clone is run 066.
