.. ==========================================================================
.. 038-slvt-share.rst : where the base's SLVT cells come from
.. ==========================================================================

Run 038: the SLVT share of releases 1.1 and 1.2
===============================================

The SLVT share of the base rose from 2.77% in release 1.1 to 5.62% in
release 1.2, and that of the ECO revision from 2.80% to 5.64% (run 029).
This run finds the stage and the paths that took the added SLVT cells and
their cost in leakage, and tries one power recovery in a scratch build. It
changes no layout of the release. Both shares stay far inside the limit of
28%.

1. Builds
---------

Both bases were rebuilt from the RTL with ``make finish`` on eight threads:
release 1.1 in a clone at 505cccd, and release 1.2 at 8f4b442. Each came out
as recorded. Release 1.1 has 1,793 SLVT cells of 64,831 (2.77%). Release
1.2 has 3,693 of 65,680 (5.62%), and its final netlist is equal byte for
byte to that of the main checkout's build of 8f4b442. The stage databases of
both were read with ``make slvt-stages``, which counts the cells of each
threshold with taps, fill and decaps left out, as the SLVT share check
does.

2. SLVT cells after each stage
------------------------------

The table gives the SLVT cells in each stage's database. Detailed routing
and finishing change no cell's threshold.

================================= ================== ==================
Stage database                    Release 1.1        Release 1.2
================================= ================== ==================
synthesis                         2,320 (4.45%)      2,320 (4.45%)
floorplan                         981 (1.85%)        981 (1.85%)
global placement                  5,174 (8.55%)      5,106 (8.29%)
placement resizing                5,190 (8.57%)      5,115 (8.30%)
placement setup repair            4,840 (8.01%)      4,817 (7.84%)
clock tree and its repairs        4,673 (7.32%)      5,529 (8.54%)
global route and its repairs      1,793 (2.77%)      3,693 (5.62%)
detailed route, final             1,793 (2.77%)      3,693 (5.62%)
================================= ================== ==================

The floorplan stage leaves 981 of synthesis's 2,320 SLVT cells.
Timing-driven global placement brings both releases to about 5,100 and the
placement repair to about 4,800. The releases part in the two repairs that
follow. After the clock tree, release 1.2 has 712 SLVT cells more than
after placement, and release 1.1 has 167 fewer. After global routing, release
1.1 keeps 1,793 and release 1.2 keeps 3,693, so the share is set by the
global-route stage's repair.

The ECO revision was rebuilt in each clone with ``make eco``. Its stage
adds 21 SLVT cells to release 1.1's base (1,814 of 64,889, 2.80%) and 13
to release 1.2's (3,706 of 65,743, 5.64%), all in its placement step, and
its routing changes no threshold. The rise of the ECO revision's share is
therefore the base's.

3. Cause
--------

The setup repairs of the clock-tree stage (``flow/cts_repair.tcl``) and of
the global-route stage size every cell of the design for slack and area,
not only the cells of failing paths (the router's note, tools README). The
log lines of each give the endpoints that failed at the start and the
cells resized. The VT count of ``RSZ-0051`` counts threshold changes either
way::

    release 1.1, clock-tree stage
    [INFO RSZ-0094] Found 25 endpoints with setup violations.
    [INFO RSZ-0051] Resized 16991 instances: 3237 up, 0 up match, 1600 down, 12154 VT
    release 1.2, clock-tree stage
    [INFO RSZ-0094] Found 72 endpoints with setup violations.
    [INFO RSZ-0051] Resized 9761 instances: 2360 up, 0 up match, 968 down, 6433 VT
    release 1.1, global-route stage
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 14133 instances: 2834 up, 0 up match, 1460 down, 9839 VT
    release 1.2, global-route stage (no endpoint failed at the start)
    [INFO RSZ-0051] Resized 10385 instances: 2175 up, 0 up match, 1070 down, 7140 VT

Release 1.2 came out of placement slower: its setup repair after placement
started from 261 failing endpoints at -118.2 ps, against 91 at -64.8 ps.
The spare clusters and the 5/5/4/4 um gaps of the east regfile column are
the layout's changes between the two releases (run 029). The clock-tree
stage's repair then started from 72 failing endpoints at -35.7 ps, against
25 at -20.8 ps. The table gives the threshold changes into and out of SLVT
in the two stages (``scripts/vt_changes.py`` on the stage lists of
``make slvt-stages``).

=============================== =========== =========== =========== ===========
Change                          Clock tree  Clock tree  Global      Global
                                1.1         1.2         route 1.1   route 1.2
=============================== =========== =========== =========== ===========
LVT to SLVT                     845         1,278       46          198
RVT to SLVT                     300         513         16          69
new SLVT cells                  300         351         121         161
SLVT to LVT                     822         735         2,162       1,549
SLVT to RVT                     587         452         537         415
SLVT cells removed              203         243         364         300
SLVT cells after the stage      4,673       5,529       1,793       3,693
=============================== =========== =========== =========== ===========

The global-route stage's repair took 3,063 SLVT cells back in release 1.1
and 2,264 in release 1.2, which left 3,265 of release 1.2's 5,529 as they
were. Those cells had 32.7 ps or more of setup slack at SS (median 86.6 ps)
on the clock tree's database, with placement wires. A repair that sizes for
slack and area has no reason to take back a cell whose paths meet, and
nothing in the flow prices leakage, so they stayed. This is read from the
repair's own note and the slack figures; the repair's choice of each cell
was not traced.

4. Paths and units
------------------

``make slvt-paths`` times the worst setup path through each SLVT cell of
the final database at SS, with the SPEF of the flow and the functional
constraints, and counts the cell to the unit of the register at that
path's end (else at its start). The table gives the count of each unit.

============================= ============ ============ ============
Unit, by the worst path       Release 1.1  Release 1.2  Trial
============================= ============ ============ ============
``u_miss``                    587          1,439        1,041
``u_login``                   370          887          702
``u_xpipe``                   72           196          101
``u_dir``                     73           147          142
``u_flush``                   67           141          142
``u_arb``                     54           112          90
``u_csr``                     57           108          71
the four ``u_port_``          37           28           14
``u_sync``, ports, gates      4            13           8
``scan_en`` buffer tree       472          622          459
all                           1,793        3,693        2,770
============================= ============ ============ ============

``u_miss`` and ``u_login`` hold 1,369 of the 1,900 added cells. The
``scan_en`` buffer tree is untimed in sign-off's two modes, which hold
``scan_en`` constant. The flow reads the common constraints alone, with
``scan_en`` free, so it times that tree as a ``core_clk`` input at 40% of
the period to every SE pin; there its SLVT cells had 63.5 ps or more in
release 1.2.

The slack of the SLVT cells at SS is given in the next table. None lies on
a path within 25 ps of failing. The least equals the design's worst slack
in the flow's own final report (37.3 ps in release 1.2, 27.3 ps in release
1.1).

================================= ============ ============ ============
Worst setup slack through a cell  Release 1.1  Release 1.2  Trial
================================= ============ ============ ============
under 25 ps                       0            0            0
25 to 50 ps                       262          91           286
50 to 100 ps                      626          1,697        1,440
100 ps or more                    433          1,283        585
least, median (ps)                27.3, 68.5   37.3, 88.5   36.0, 70.9
================================= ============ ============ ============

Before the swap: the 986 cells of release 1.2 that were LVT (692) or RVT
(294) after placement and are SLVT at the end had 28.5 ps or more of setup
slack (median 113.3 ps) on the placed database, with placement wires and
ideal clocks (``make slvt-paths SLVT_STAGE=3_5_place_dp`` with their
names). Release 1.1's 251 such cells had 30.2 ps or more (median 131.3 ps).
None was on a failing path when it was swapped.

5. Leakage
----------

The leakage of the SLVT cells at TT is summed from the kit's typical
Liberty files, with each cell's state-independent VDD value (the mean over
its states), as SLVT and as the same function and size at LVT and RVT
(``make slvt-leakage``, ``scripts/vt_leakage.py``). The last row is the
standard cells' leakage in a power report at TT of the final database
(``scripts/leakage_tt.tcl``, in the same target).

================================== ============ ============ ============
Leakage at TT (uW)                 Release 1.1  Release 1.2  Trial
================================== ============ ============ ============
SLVT cells                         1,793        3,693        2,770
the SLVT cells as they are         30.9         56.4         38.7
the same cells at LVT              3.05         5.56         3.82
the same cells at RVT              0.31         0.57         0.39
all standard cells, power report   40.9         61.8         49.9
================================== ============ ============ ============

The 986 cells of release 1.2 that replaced LVT and RVT cells after
placement leak 12.2 uW, against 0.91 uW at their thresholds after
placement. Against release 1.1, the standard cells of release 1.2 leak
21.0 uW more at TT, 0.15% of the standard-cell power of 13.95 mW, which
stays under its goal of 14.8 mW.

6. Trial: power recovery after global routing
---------------------------------------------

The stock flow's ``RECOVER_POWER`` step of the global-route stage was tried
first with ``RECOVER_POWER=100``. It stopped at the power report that it
prints before the recovery, which asks for one corner where the flow loads
two (tools README). The trial then ran the recovery in a
``POST_GLOBAL_ROUTE_TCL`` hook of a scratch work tree, from release 1.2's
clock-tree database, with routing and finishing after it::

    global_route -start_incremental
    repair_timing -recover_power 100 -setup_margin 10 -hold_margin 15 -verbose
    detailed_placement
    global_route -end_incremental
    write_guides $::env(RESULTS_DIR)/route.guide

The margin of 10 ps lies under the 21.3 ps that the stage's repair ended
with; a scratch session on release 1.2's global-route database with a
margin of 40 ps changed no cell. The recovery resized 3,203 cells, 1,224 of
them to another threshold, and the stage's worst slack went from 21.3 to
21.6 ps. Detailed routing ended with no violation.
``signoff run signoff/xcc.toml --only slack`` ran on the trial's final DEF
and on release 1.2's rebuilt one, which gave run 031's figures again. The
table compares the two.

=============================== ================== ==================
Figure                          Release 1.2        Trial
=============================== ================== ==================
SLVT cells (share)              3,693 (5.62%)      2,770 (4.22%)
setup slack, func, SS (ps)      +47.5              +45.2
hold slack, func, FF (ps)       +12.3              +10.3
flow's final worst slack (ps)   37.3               36.0
standard-cell leakage, TT (uW)  61.8               49.9
detailed-route violations       0                  0
=============================== ================== ==================

The trial brings the share about half way back and saves 11.9 uW of
leakage at TT, but sign-off finds 2.4 ps less setup slack at SS (the worst
path now runs from the ``u_login`` SRAM's read data to ``u_miss.count``)
and 2.0 ps less hold slack at FF (``ring_in_data[7]`` to ``u_ring.buffer``).
So it does not meet the aim of keeping the setup room at SS, and it is not
proposed as it stands.

Keeping that room would take a recovery that spends only slack that
sign-off also sees. The margin works on the flow's own timing, whose final
worst slack fell 1.3 ps where sign-off's fell 2.4 ps. A margin between
10 ps and the stage's worst slack, or the cells of the worst paths held
with ``set_dont_touch`` during the recovery, was not tried. Most of the
added cells come from the clock-tree stage's pass, which could be kept
from taking them in the first place: OpenROAD's ``set_opt_config
-limit_sizing_leakage`` bars a new cell that leaks more than a given
multiple of the old one (SLVT leaks about ten times LVT), and the router
has an option that limits that pass to the cells of failing paths (tools
README). Either changes the clock-tree stage's repair, whose setup cost at
SS is unknown; neither was tried. This is a proposal only, and the release
keeps its 5.62%.

7. Commands
-----------

The figures come from these commands, in the clone of each release and in
the scratch work tree of the trial. ``SLVT_BUILD`` names another build's
flow folder from this checkout.

=========================================== ======================================
Figure                                      Command
=========================================== ======================================
builds of both releases                     ``make finish``, ``make eco``
SLVT cells of each stage                    ``make slvt-stages [SLVT_BUILD=..]``;
                                            for the ECO revision ``SLVT_BUILD=build/eco``
                                            and its stage names in ``SLVT_STAGES``
threshold changes of a stage                ``python3 scripts/vt_changes.py``
                                            on two stage lists of ``slvt/``
units and slack at the end                  ``make slvt-paths [SLVT_BUILD=..]``
slack before the swap                       ``make slvt-paths SLVT_STAGE=3_5_place_dp
                                            SLVT_NAMES=..``, and ``4_1_cts``
leakage at TT                               ``make slvt-leakage [SLVT_BUILD=..]``
setup and hold at sign-off                  ``signoff run signoff/xcc.toml --only slack``
log lines                                   ``4_1_cts.log`` and ``5_1_grt.log`` of
                                            each build; excerpts in tools/logs
=========================================== ======================================

8. Not checked
--------------

* The slack before the swap was timed on placement wires with ideal clocks,
  not on the global routes that the repairs saw.
* The share of the spare clusters and of the new column gaps in the slower
  placement was not separated.
* A cell is counted to one unit, that of its worst path's end.
* The trial ran once, with one margin, on the base alone. Its netlist was
  not checked for equivalence, and no whole sign-off, ECO stage or power
  run on the workload was made on it.
