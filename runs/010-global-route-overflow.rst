.. ==========================================================================
.. 010-global-route-overflow.rst : global-route overflow of the base
.. ==========================================================================

Run 010: global-route overflow of the base
==========================================

The layout of run 009 routed clean in detail, but its global route ended
with 1,122 tracks over the adjusted capacity on 1,066 gcell edges. The
router's report by layer put nearly all of it on M6::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
  M2        691214   109378     15.82%         1 /  0 /   19
  M4        748749   226395     30.24%         2 /  0 /   26
  M6        623134   244744     39.28%         3 /  0 / 1346
  [INFO GRT-9010] 1066 gcell edges exceed the adjusted capacity by 1122
                  tracks; all have free tracks.

Every overflowed edge but 49 lay over a macro: 655 tracks over the lower
third of the west directory SRAM and 723 over the east regfile column, the
rest along the strip under the directory SRAMs. The macros block M1 to M4,
so M6 is the only horizontal layer that crosses them below M7, and the M6
straps of the grid took an eighth of its tracks there. The picture of the
placement (``runs/010-congestion-before.png``, blue marks) showed the cause
of the traffic: the ``north_east`` region, one box over the whole north-east
quarter above the directory, held only its 724 ``dma_`` flops, packed along
its rim, because the placer and the legalizer keep every other cell out of
a region. It left 14% of the core empty, so the rest of the logic was
spread at a higher density over the channel between the directory SRAMs
and around the regfile columns, and the login CAM and miss buffer were
split across the macros.

Changes
-------

Each idea was judged at global route, from the same synthesized netlist
and floorplan script, on four threads. The overflow is the router's own
count (GRT-9010) at the end of the global-route stage, the slack the flow's
worst setup at SS after the clock tree.

=============================================================== ========== =========
Layout                                                          Overflow   Slack ps
=============================================================== ========== =========
run 009 flow, placement density 0.60                            1,122      +35.5
placement density 0.66                                          1,185      +23.2
placement density 0.72                                          1,365      +30.2
regfile columns with 3.5 um gaps, 4 um under the core top       509        +8.3
``north_east`` as an L of two 8 um bands                        289        +33.1
bands and a 25% density limit between the directory SRAMs       349        +38.5
bands and column gaps                                           119        +31.2
bands, gaps and placement density 0.56                          252        +31.4
bands, gaps and no M6 straps over the regfiles                  49         +32.7
the same with 16 um bands                                       48         +36.4
the same with M6 keeping a fifth for the detailed router        12         +42.3
the same with rows 3 um beside the macros                       6          +32.1
the same with no M6 straps over any macro                       1          +37.4
the same with the strap gaps over the halos too                 2          +27.8
bands, gaps, rows 3 um, M6 a fifth, straps kept (kept)          10         +43.2
=============================================================== ========== =========

A 25% density limit over the channel between the directory SRAMs, kept
through legalization, failed it (the taps and row ends lie under it), and
lower or higher placement density gave more overflow. The layout without
M6 straps over the macros then failed sign-off's static drop: 178% on VDD
and 182% on VSS at ``u_xpipe.g_bank[1].g_half[0].u_data.u_macro``. The M6
obstructions that kept the straps off had kept out the via stacks from M5
to M8 over the macros as well, so each macro reached the mesh only along
its M5 straps. The straps are back, and the changes kept are these:

* ``flow/regions.tcl``: the ``north_east`` region is an L of two 16 um
  bands, along the north edge's east half and beside the east edge's upper
  third. At 8 um the bands were full and crowded the routes to the ``dma_``
  pins.
* ``flow/macros.tcl``: the regfiles of each column stand 3.5 um apart, the
  only places where M2 and M4 cross a column, and the columns end 4 um under
  the core's top.
* ``flow/config.mk``: rows stop 3 um beside a macro, which leaves the gcells
  at a column's side to the wires that change layer there.
* ``flow/fastroute.tcl``: global routing keeps a fifth of M6 for the
  detailed router, and a quarter of the other layers as before. No cell or
  macro pin lies on M6, and over the macros it is the only horizontal layer.

Result
------

The rebuilt base (``make finish`` on eight threads, commit 1ea0e03) ends
the global-route stage with ten edges one track over each::

  M5        994291   220842     22.21%         0 /  1 /    1
  M6        705836   218128     30.90%         1 /  0 /    9
  [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10
                  tracks; all have free tracks.

Nine lie on M6 over the east regfile column and the west directory SRAM,
in gcells where the M6 straps and the via stacks leave one or two tracks,
and one on M5 in the open area east of the column
(``runs/010-congestion-after.png``). The same flow with the straps off
the macros ended with two tracks over, and a full route of the repaired
netlist and a second route of the nets on those edges did not clear them.
This is short of the target of no overflow, and the item stays open.

================================== ================== ==================
Figure                             Run 009 flow       This revision
================================== ================== ==================
overflow, end of stage (tracks)    1,122              10
M6 usage at global route           39.28%             30.90%
worst setup at SS, CTS (ps)        +35.5              +43.2
worst setup at SS, final (ps)      +31.4              +61.5
detailed-route markers             0                  0
placed cells (taps, fill aside)    72,315             70,072
utilization, final                 57.9%              57.3%
================================== ================== ==================

The slack figures are the flow's own. Sign-off's figures for this revision
are in the record of the sign-off run that follows.
