.. ==========================================================================
.. 037-metal-wiring-kept.rst : the metal revision wired onto the kept routes
.. ==========================================================================

Run 037: the metal revision wired onto the kept routes, six masks
================================================================

Release 1.2's metal revision changed twelve masks (M2 to M7, V1 to V6), and
run 035 traced them to the route stage, which routed every changed net
again whole. Three of those nets, the hit, busy and miss events, run up to
M7 in the base. This run is the third attempt at fewer masks, the way a
metal ECO is normally wired: every existing wire is kept, a branch is cut
at its lowest via next to the load pin, and the router fills in only the
new connections. The patch (``flow/metal_patch.tcl``) is unchanged, with
the same 28 spares and 101 pin changes. Every try below started from the
same patched database of the main checkout's build at 8f4b442 and ran on
four or eight threads in about a minute.

Tries
-----

Each try added what the one before it showed to be missing. The following
table gives each, with the layers that it changed above M4.

=== ================================================ ============================================
Try What the stage did                               Result
=== ================================================ ============================================
1   via12 at each moved pin taken out, wires kept,   new nets of 30 to 120 um (``_008900_``,
    only nets with a new pin routed, global route    ``freeze_next_busy`` and others) routed on
    held to M2-M4                                    M5 to M7; the hit net's VIA45 moved
2   as 1, detailed route held to M2-M4               14,416 other nets routed anew, since the
                                                     router routes anew every net with wire
                                                     above its top layer; 245,305 violations
3   as 1, the 54 nets without wire above M4 held     only the hit, busy and miss nets changed
    to M2-M4 with the router's per-net layer range   above M4: their cut branches on M5 to M7
                                                     were removed and their new inputs joined
                                                     at M5 to M7
4   as 3, each new input of those three nets         the three nets' cut branches removed again,
    routed as a net of its own to a box at the M2    up to the driver for the miss net, although
    landing of the nearest cut, merged afterwards    none of the three was given to the router;
                                                     the joins then ended open (3 opens, 71 dead
                                                     ends in the router's check)
5   as 4, with a temporary block pin on each cut     nothing above M4 changed; the router's
    branch at its landing for the route, taken off   check found 28 dead ends, which are the
    after it                                         stubs, and nothing else
=== ================================================ ============================================

Tries 3 and 4 showed that the router removes, on every call, wire that ends
at no pin, on any net, and not only on the nets that it is given. A stub can
therefore only survive a route if it ends at a pin during it. Try 5 became
the stage ``flow/metal_wire.tcl``, with the router's layer range and checks
in ``tools/metal_wire_hooks.tcl``.

The stage
---------

``make metal`` ran the stage on the main checkout's ECO database at
8f4b442. Its log holds::

   [INFO FLW-0995] metal_wire: 3 joins, 58 cut branches held
   [INFO FLW-0994] metal_wire: 56 nets routed, 55 of them held to M2-M4
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO FLW-0996] metal_wire: wiring check 28 faults

The last detailed route ended with no violation. The check after the merge
counted 28 violations, all of type DeadEnd, on the hit, busy and abort
event nets and four spare clusters' tie-low nets, which are the stubs; the
router's wiring check counted the same 28. The three joins of the event
nets landed at their nearest cut.

=========== ============ =================== =============================
Net         Event        Join at (um)        New pin
=========== ============ =================== =============================
_009250_    hit          22.977, 101.601     spare_15_or2/A, 12.2 um away
net9308     busy         22.221, 99.279      spare_16_or2/A, 35.9 um away
net9309     miss         26.649, 190.845     spare_30_or2/A, 16.3 um away
=========== ============ =================== =============================

Masks
-----

``make check-metal-gds`` (``scripts/gds_xor.py``, with the project's list
of masks now M2, M3, M4, V1, V2 and V3) compared the revision's GDS with
the ECO revision's, 45 layers and datatypes, and passed::

   masks changed: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0
   gds_xor: passed

M1 and every layer from V4 up are unchanged. The following table compares
the wiring with release 1.2's (``make metal-wiring``).

=================================== =========================== ===========================
Figure                              Release 1.2 (whole nets)    This stage (kept routes)
=================================== =========================== ===========================
masks changed                       12: M2-M7, V1-V6            6: M2-M4, V1-V3
changed nets                        61                          61
other nets that differ              97, most on M5 to M7        4, on M2 to M4
segments removed, changed nets      on every layer M2 to M7     VIA12 74, M2 29, VIA23 32,
                                                                M3 32, VIA34 13, M4 9
segments added, changed nets        on every layer M2 to M7     VIA12 100, M2 193, VIA23
                                                                245, M3 278, VIA34 265, M4
                                                                141
segments above M4, changed nets     removed and added           none
=================================== =========================== ===========================

The full listing is ``runs/037-metal-wiring.txt``.

Stubs
-----

``scripts/metal_stubs.py`` follows each cut's landing up the net's wiring
to the first branch point or pin. Of the 58 cuts, 38 leave a stub; the
other 20 lie on a tie-low rail or landing that runs on to a pin, or carry a
join. The stubs hold 10.6 um of M2, 1.3 um of M3 and 1.0 um of M4, each
piece counted once. No stub reaches above M4. The list is
``runs/037-metal-stubs.txt``; the longest are the abort event's (M2 1.71,
M3 0.16, M4 1.04 um, shared by its three cuts) and the busy event's M3
stub of 1.15 um. The stubs are metal of driven nets and stand as they are
in sign-off's DRC and LVS; the kit has no antenna rules, so sign-off's
antenna check is not applicable.

The last detailed route of the stage ended with three violations on M2
(two end-of-line keep-outs and one end-of-line spacing) at 22.19, 99.27 um,
and the router warned that the call did not close the route. That place is
the busy net's join, where the temporary net met its own net's wire; after
the merge both are one net, and the check of the merged wiring found no
violation there.

Sign-off
--------

``signoff run signoff/xcc_metal.toml -j 5`` on this layout (main checkout,
without ``--record``, output ``build/signoff/metal_try1``) ended::

   PASS  frozen       15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS xcc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check held M5 to M9, V4 to V9 and Pad unchanged, with no cell
added, removed, resized or moved. The table compares the figures with
release 1.2's metal revision (run 031).

============================== ================ ================
Figure                         Run 031          This layout
============================== ================ ================
setup slack, func, SS          +18.5 ps         +19.0 ps
hold slack, FF                 +12.3 ps         +12.3 ps
standard-cell power, TT        13.96 mW         13.96 mW
clock slew at registers        38.7 ps          38.7 ps
DRC violations                 0                0
nets rerouted (sign-off)       --               65
============================== ================ ================

The own checks of the metal revision passed on it as well: the clock tree
at SS, TT and FF (325.4, 243.8 and 201.3 ps insertion, 13,763 pins), the
SLVT share (5.64%), the reset simulation of the netlist and the scan shift
through all 16 chains.

The stage replaces the whole-net reroute of release 1.2
(``flow/metal_route.tcl``), which is removed; git history keeps it at
8f4b442. Keeping both buildable would need a second metal folder and a
second set of own checks and sign-off configuration, so it was not kept.
