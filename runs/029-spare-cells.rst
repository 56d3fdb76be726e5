.. ==========================================================================
.. 029-spare-cells.rst : spare cells in the base of release 1.2
.. ==========================================================================

Run 029: spare cells in the base
================================

The base and ECO revision of release 1.1 were rebuilt with 640 spare cells
in 40 clusters (flow/spares.tcl, committed at b89213b), placed and fixed
before the first global placement. The RTL at revision 1 synthesizes to the
same netlist as release 1.1, byte for byte (52,168 cells with the 13
SRAMs). The flow ran from synthesis to GDS on eight threads in the main
checkout, the ECO stage on its routed database, and then one whole sign-off
of the base without ``--record`` (``build/signoff/base_try1``).

Global route
------------

The first layouts ran over capacity in the gaps of the east regfile column,
where the wires that cross the column are crowded, as in runs 022 to 024.
The following table gives each layout and what global routing left.

========================================= ====================================
Layout                                    Global route, tracks over capacity
========================================= ====================================
clusters at the nearest free row run      10 on 10 edges; a cluster stood at
                                          the east mouth of the top gap
clusters 8 um clear of a regfile's sides  2 on 2 edges, in the top gap
and 6 um clear of every macro's ends
the same, upper gaps 5 um, lower 4 um     1 on 1 edge after the first routes,
(4.5 um each before)                      0 on every layer for the routes
                                          that detailed routing follows
                                          (run 036; see the correction)
========================================= ====================================

The last layout was kept. The first routes of the stage left one track over
at the second gap (66.7, 168.2 um); after the repairs of the stage the
global route stored no congestion marker, and detailed routing, which
follows those routes, ended with no marker after its second call. The first
global route is therefore not entirely clean, and this is written down in
the README.

Correction (run 036): the "none after the stage's repairs" above rested on
a missing congestion marker, not on a printed figure. The repairs route
their own nets, so the incremental route after hold repair took 0 nets and
printed no final table; the 119 tracks that it named had been left by the
repairs' own routes and were rerouted without a figure. Every one of the
66,751 nets, the 4,361 nets of hold buffers among them, had a global route
before detailed routing. The routing stage now closes an empty incremental
session that prints the congestion table of the routes that detailed
routing follows, and an own check fails on a missing, cut-off or nonzero
table: the base gives 0 on every layer, M1 to M7 (runs 036 and 041).

Spares
------

The floorplan check's spare items passed: 640 cells in 40 clusters, fixed,
inputs on each cluster's tie-low net, outputs open, and every row within
25.6 um of a cluster (the farthest point at 99.7, 3.4 um, under the
directory SRAMs). The scan check left the 40 spare flops out of the 15 core
chains of 916 to 917 flops and the ring chain of 147. The placed check
counted 40 unused spare flops with their clock pins tied low.

New planted faults of the flow checks were caught: a spare input taken off
its tie-low net, a spare left free to move, and a functional flop with its
clock pin detached (``make test-flow-checks``, 9 of 9 caught).

Sign-off of the base
--------------------

``signoff run signoff/xcc.toml`` ended ``SIGNOFF PASS xcc: 29 passed``,
with its record check within 2% of release 1.1's figures. The spares drew
0.07 uW in all (leakage only) on the workload.

=============================== ============== ==============
Figure                          Release 1.1    This run
=============================== ============== ==============
standard-cell power (mW)        13.97          13.95
setup slack, func SS (ps)       +32.3          +47.5
hold slack, FF (ps)             +9.5           +12.3
static drop                     1.80%          1.80%
placed cells                    64,831         65,680
utilization                     56.8%          56.9%
DRC violations                  0              0
=============================== ============== ==============

The ECO stage on this base added 63 cells and moved 332 (0.60% of 65,680),
and its detailed route ended clean.
