.. ==========================================================================
.. 002-placement-repair.rst : setup repair after placement, failing paths
.. ==========================================================================

Run 002: setup repair after placement
=====================================

Same RTL (commit 8c12132) and floorplan, now sized from the 51,382-cell
synthesis (core 156.546 by 234.9 um, die 160.65 by 241.38 um), with the
barred cells set before the floorplan's repair and one round of setup
repair after detailed placement. The placement passed both modes of
``flow/check_placed.tcl`` and every target of ``scripts/check_floorplan.tcl``
(starting utilization 54.17%, SLVT 11.1% of 63,599 cells), and the placed
netlist was proved equivalent to the RTL (run 003).

The repair's last line reads::

  final | 3715 | 20297 | 4029 | 0 | 83 | +0.3% | -281.091 | -257351.5 | 2466 |

Timing at SS in func, on the placement's wire estimates, with ideal clocks,
5% OCV, 10% on the SRAM views and 31 ps of uncertainty::

  worst slack max -255.4
  tns max -226809.6
  worst slack min 25.3

This misses the target of -52 ps by far, and the cause is logic depth in
the RTL, not the layout: 1,611 endpoints miss by more than 52 ps, and the
worst groups run through 40 and more cells. At SS one level of ASAP7 logic
costs 20 to 30 ps, so about 30 levels fit in the 850 ps that a stage leaves.
The failing paths, grouped by start and end register, are listed below with
the worst slack of each group, the number of failing endpoints, the cells on
the worst path and its logic depth (cells other than buffers and inverters).

====== ===== ====== ===== ============================================ ============================================
Slack  Ends  Cells  Depth Start                                        End
====== ===== ====== ===== ============================================ ============================================
-255.4 58    25     18    u_miss.flushed[*]                            u_login.open_count[*]
-253.4 82    24     18    u_miss.valid[*]                              u_login.open_count[*]
-230.9 7     45     41    u_login.open_count[*]                        u_login.s2_gen[*]
-225.2 8     26     20    u_miss.g_entry[*].stored_kind[*]             u_miss.stage_op[*]
-224.0 64    31     24    u_login.u_sram.u_macro                       u_login.held[*]
-223.1 58    26     23    u_miss.count[*]                              u_miss.stage_op[*]
-217.1 3     16     11    dma_fill_tag[*] (input, 50%)                 u_miss.credits[*]
-212.2 7     46     39    u_login.open_count[*]                        u_login.resident[*]
-208.4 360   44     37    u_login.open_count[*]                        u_login.epoch[*]
-193.5 671   45     38    u_login.open_count[*]                        u_login.open_count[*]
-190.1 354   45     38    u_login.open_count[*]                        u_login.inuse_count[*]
-185.8 39    41     36    u_login.open_count[*]                        u_flush.pending[*]
-158.4 27    43     38    u_login.open_count[*]                        u_login.valid[*]
-141.3 38    42     36    u_login.open_count[*]                        u_login.g_entry[*].u_icg (enable)
-131.4 192   27     21    u_login.u_sram.u_macro                       u_miss.slot_next[*]
-122.9 48    23     15    u_port_tx0.read_slot[*]                      u_arb.s1_op[*]
-104.7 44    17     12    dma_fill_tag[*] (input, 50%)                 u_miss.state[*]
-103.1 46    26     19    u_login.u_sram.u_macro                       u_miss.count[*]
-98.7  128   17     12    dma_fill_tag[*] (input, 50%)                 u_miss.head_status[*]
-44.5  5     31     25    u_xpipe.r5_bypass                            u_xpipe.r6_context[*]
====== ===== ====== ===== ============================================ ============================================

The login unit's open and in-use counts (``open_count`` into ``epoch``,
``inuse_count``, ``s2_gen`` and the counts themselves) hold most of the
failing endpoints: about 40 levels, from a choice over the 64 entries that
feeds the counts back in the same cycle. The miss buffer's entry state into
the login counts and into ``stage_op``, and the fill tag from the DMA input
into the credit and entry state, follow. The bypass of S6 (``r5_bypass``
into ``r6_context``) misses by 44.5 ps.

Before the setup repair the worst groups were the same, with two more that
the repair closed: ``dma_mreq_ready`` into the 32-bit ``u_csr.misses``
counter (-516.9 ps, 39 cells) and ``abt_ready`` into ``u_csr.aborts``
(-320.4 ps).

Not checked here: hold and clock skew (no tree yet), the fast corner, and
routing. The SRAM views are typical only, so their figures are estimates.
