.. ==========================================================================
.. 005-route-congestion.rst : first clock tree and routes of xcc
.. ==========================================================================

Run 005: first clock tree and routes
====================================

The placement of run 002 (RTL of commit 8c12132) was taken through the
clock tree, hold repair and global routing with the new hooks
``flow/cts_prepare.tcl`` and ``flow/cts_repair.tcl``. The tree itself came
out as planned, with the SRAM clock pins on the register tree::

  Clock net "core_clk" has 13006 sinks.  Created 927 clock buffers.
  Latency 262.3 - 315.5 ps, skew 53.1 ps, largest slew at a register 81.4 ps

Global routing then overflowed by 122,139 tracks, with 19% of the die over
what detailed routing can fill::

  7140 nets must cross the edge of the area from (72.4, 169.3) to
  (160.7, 241.4) um, but at these settings the router counts 4059 tracks
  across it, so the route can't finish.

That box is the north-east placement region of ``flow/regions.tcl``. It
held 5,447 flops, the miss buffer's own and those of the ``dma_`` ports,
which is 41% of all flops, fenced into about 6,000 um2 beside the directory
SRAMs. Their logic followed them in. The region now holds the 578 flops at
the ``dma_`` ports alone, which is what the ECO's pin move needs, and the
miss buffer is placed freely. Global routing then left 524 tracks over the
adjusted capacity, all on edges with free tracks, and the wire length fell
from 1,419 mm to 949 mm.

Detailed routing of that layout stopped after five rounds with 1,999
markers, 1,513 of them on M4 along one line, x = 64.8 um::

  Violations left: 855 Metal Spacing on M4, 389 Short on M4, 258
  Lef58EolKeepOut on M4, 120 Lef58EolKeepOut on M5, 96 Short on M6, ...
    32 at ( 64.79 95.09 ) - ( 64.90 96.41 ): more nets than tracks

That line is the pin edge of the east regfile column. Its origins lie on
the 0.432 um grid, which puts every pin centre on an M5 track
(0.012 + k 0.048 um). The router then reached each pin by a via from M5,
and the vias of neighbouring pins, all on one track, shorted. The mirrored
west column's pins fall between M5 tracks and were reached on M4 without a
marker. ``flow/macros.tcl`` now moves the east column by half an M5 pitch
(0.024 um), and the next run (006) routed to no marker.

The runs compare as follows, all on the same netlist and at SS.

====================================== ============ ============ ============
Figure                                 Run 005      Region cut   Run 006
====================================== ============ ============ ============
flops in the north-east region         5,447        578          578
east regfile column x offset (um)      0            0            0.024
global route overflow (tracks)         122,139      524          1,600
global route wire length (mm)          1,419        949          not read
worst slack after tree repair (ps)     -195.7       -190.6       -165.7
hold buffers at the tree               2,251        3,241        3,190
detailed route markers                 not run      1,999        0
====================================== ============ ============ ============

The overflow of run 006 is over the router's adjusted capacity only: the
router reported free tracks on every such edge, and detailed routing
closed. Setup slack is set by the RTL's logic depth (run 002) and was not
judged here.
