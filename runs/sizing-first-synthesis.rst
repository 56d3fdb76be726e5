.. ==========================================================================
.. sizing-first-synthesis.rst : first synthesis and OUTSTANDING_MISSES
.. ==========================================================================

First synthesis and the choice of OUTSTANDING_MISSES
=====================================================

The first synthesis of the complete RTL (commit 8c12132) ran with the
project's synthesis script at the slow corner, once for each of three values
of ``OUTSTANDING_MISSES``. The parameter was set on the synthesis command
line, and nothing else changed between the runs.

The cell counts include the 13 macros and the 138 clock gates.

==================== ========== ========== ============ ====================
OUTSTANDING_MISSES   Cells      Registers  Area um2     Estimated slack ps
==================== ========== ========== ============ ====================
8                    41,668     10,937     17,279.9     -845
16 (planned)         51,382     13,153     18,724.0     -632
24                   62,024     15,369     20,318.6     -735
==================== ========== ========== ============ ====================

Each step of eight entries adds about 10,300 cells, most of them in the miss
buffer and its parking slots (two slots per entry). The value 16 comes
nearest to 50,000 cells (1,382 over), so ``OUTSTANDING_MISSES`` stays at the
planned 16.

Synthesis estimated that the clock was missed by 632 ps with 16 entries
(tools/logs/first-synthesis.txt).

The slack figures are not yet meaningful for sizing. The worst paths ran
through the login CAM's generation allocator and count updates (about 40
levels), through event pulses from input ports into 32-bit counters, and
from the evict queue's mux to ``dma_evict_data``. Because one path missed by
far, synthesis relaxed the whole clock. These paths are being fixed in the
RTL, and the count is taken again after that round.

The macros take 10,977 um2 by their Liberty area, so the standard cells of
the 16-entry netlist take 7,747 um2. Swapping its 13,153 flip-flops for scan
flip-flops (DFFHQNx1 at 0.2916 um2 to SDFHx1 at 0.3645 um2) adds 959 um2. With
the macros at their LEF outlines (11,139 um2) that makes 19,845 um2, which at
54% starting utilization needs a core of 36,750 um2. At 3:2 the core is
156.5 um wide and 234.9 um tall, close to the plan's 157 by 235 um. The
floorplan of run 001 uses this core.
