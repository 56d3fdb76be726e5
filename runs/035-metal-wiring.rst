.. ==========================================================================
.. 035-metal-wiring.rst : the metal revision's wiring by layer, release 1.2
.. ==========================================================================

Run 035: the metal revision's wiring, layer by layer, and a trial route
=======================================================================

The release's issue asks for the set of changed masks to be as small as the
change allows. This run reads where the twelve masks of the metal revision
(M2 to M7, V1 to V6) come from, and tries one other way of routing the same
patch. It changes no layout of the release.

Wiring of the release
---------------------

``make metal-wiring`` (``scripts/metal_wiring.py``) compared the regular
nets' wiring of the ECO revision's final DEF with the metal revision's,
segment by segment, for the 61 nets that the patch changed and for every
other net. It read the DEFs of the main checkout's build at 3658a55, which
are byte for byte those of run 031's fresh clone (equal SHA-256). The
summary and each changed net's layers stand in
``runs/035-metal-wiring.txt``. The script stops with an error on a line of
a net that it does not understand; that was seen once, on a planted DEF
with an unknown line in a net.

=============================== ============================================================
Nets                            Segments removed and added (wires and vias)
=============================== ============================================================
61 changed nets (33 existed     removed and added on M2 to M7 and V1 to V6; none on M1,
before, 28 are new)             M8, M9 or V7 to V9
97 other nets that the router   removed and added on M2 to M7 and V1 to V6, most on M5 to
moved                           M7 (246, 265 and 113 segments removed there)
=============================== ============================================================

Four of the changed nets ran up to M7 before the change: the hit event
``_009250_``, the busy and miss events ``net9308`` and ``net9309`` (each
behind a buffer), and the clock leaf ``clknet_leaf_279_core_clk`` that a
FREEZE flop joins. The route stage destroys each changed net's wires and
routes it again whole, so their old wiring on M5 to M7 and V4 to V6 goes,
whatever the router does with other nets. The 97 other nets changed only
layers that the changed nets change too: they add no mask.

Trial: keep the wires, hold the low nets low
--------------------------------------------

``make metal-route-trial`` (``tools/metal_route_trial.tcl``) routed the
same patched database in another way, beside the route stage, writing
only a DEF. The changed nets keep their wires, so that the incremental
route goes on from what is left of them, and the 57 changed nets whose
wiring stayed at or below M4 are held to M2 to M4. The four nets above are
left free: held, a net with wire above its range is routed anew, whole,
which a scratch trial with all 61 held showed (the four lost all their
wiring on M5 to M7). The router ended with no violation and the wiring
check with no open, dead end or ring. Its report is
``runs/035-metal-route-trial.txt``; the trial ran twice, with equal
figures.

=============================== ================================ ================================
Figure                          Release (route stage)            Trial
=============================== ================================ ================================
other nets moved                97                               3, on M2 to M4 and V1 to V3
changed nets' segments on M5    removed 19 / 11 / 6,             removed 8 / 4 / 2,
to M7                           added 144 / 62 / 27              added 6 / 2 / 1
layers with any change          M2 to M7, V1 to V6               M2 to M7, V1 to V6
=============================== ================================ ================================

The trial leaves far fewer wires changed, but not fewer masks. The upper
changes left are all on three of the four nets, and each follows from the
patch's cut points (the list stands in the trial's report):

- ``net9308``: the three busy-counter loads move to the OR2's output, so
  the branch that reached them on M5, M6 and M7 has no pin left and goes.
- ``net9309``: the miss OR2's input joins the net at its M6 trunk, the
  nearest wire of the net, with a new M7 jog.
- ``_009250_``: the branch to the two hit-counter loads leaves the M5 wire
  by a VIA45 that goes with it, and the OR2's input takes a new VIA45.

Holding the masks above M4 would take wiring that the router does not make:
a cut branch kept as a dead end less its last via, and the new input joined
at a net's M4 landing rather than at its nearest wire. Neither was tried.
So, for this patch, M2 to M7 and V1 to V6 stays the set; the trial's way of
routing would cut the collateral change of a later metal revision from 97
nets to 3, and is not yet a stage of the flow. The GDS comparison of run
031 (``make check-metal-gds``) found the release's twelve masks changed and
every other layer unchanged.
