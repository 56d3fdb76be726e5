.. ==========================================================================
.. 011-eco-rounds.rst : ECO rounds judged by sign-off's parasitics
.. ==========================================================================

Run 011: ECO rounds judged by sign-off's parasitics
===================================================

The ECO revision ``xcc_eco`` is built by ``make eco`` from the base's routed
database in three steps (``flow/eco_pins.tcl``, ``flow/eco_place.tcl``,
``flow/eco_route.tcl``), each writing a database of its own. Each round was
judged with ``signoff run signoff/xcc_eco.toml --only
slack,electrical,frozen``, which times the layout on sign-off's own
extraction at SS, TT and FF in both modes.

Step 2 times the design on the base's extracted SPEF, with the nets of the
moved pins and buffers dropped from a copy of it so that they keep the
placement estimate (``scripts/spef_without.py``). A first try on the
placement estimate of every net saw 30 ports failing by up to 78 ps that
met after routing, and repaired 2,793 cells; on the base's SPEF the repair
touches the moved nets alone.

The first round ran on the base of run 009. Its port buffers went back
outside the ``north_east`` region, 58 um from their pins, because the
legalizer keeps other cells out of a region; they now join the region's
group. Hold repair, held to endpoints that miss (margin 0), left the scan
path into ``u_miss.g_beat[1].stored_beat[116]`` at +1.8 ps at FF after
sign-off's extraction, which the flow had put at +2.0 ps after the setup
repair's resizing. Hold repair now works on endpoints under 10 ps.

The second round ran on the base of run 010 at commit f352fd3, and the
third on the base as released (commit 1ea0e03, M6 straps back over the
macros); its sign-off figures are those of the recorded run 012.

=============================================== ============= =============== ===============
Figure                                          Round 1       Round 2         Round 3
=============================================== ============= =============== ===============
base                                            run 009       f352fd3         1ea0e03
cells added / moved / resized                   106/337/122   79/332/79       74/331/79
added and moved, share of the base's cells      0.61%         0.58%           0.58% of 70,072
nets routed again                               1,005         843             834
router markers after detailed route             0             0               0
setup at SS, flow after step 2 (ps)             +5.3          +42.5           +54.9
setup at SS, sign-off (ps)                      +39.2         +52.0           +58.4
hold at FF, flow after step 2 (ps)              +2.0          +10.1           +10.7
hold at FF, sign-off (ps)                       +1.8          +11.6           +13.1
ECO's global route over capacity (tracks)       4, then 2     0, then 0       3, then 1
=============================================== ============= =============== ===============

The global-route row gives the tracks over capacity in the routes loaded
from the base's database and at the end of the ECO's incremental route.
In round 2 the flow's setup figure lay 9.5 ps under sign-off's and its hold
figure 1.5 ps under, and in round 3 3.5 ps and 2.4 ps under. The worst setup path of the base, from
``dma_evict_ready`` into ``u_miss.evict_room``, gained from the port buffer
beside its pin. The project's own checks of the ECO (``make eco-checks``)
passed on rounds 2 and 3, in round 2 with these figures: the 13 SRAMs in place, the same 14,031 flops, latches
and clock gates by name, the 331 ``dma_`` pins on the east edge from 173.86
to 241.97 um and the 907 others unchanged, the 52% receive budget in both
modes, insertion 314.8 ps and skew 35.5 ps at SS, SLVT 6.60%, and the reset
and scan shift simulations of the ECO netlist.

The whole sign-off of round 3 is the recorded run 012.
