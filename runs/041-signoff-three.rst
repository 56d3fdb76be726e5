.. ==========================================================================
.. 041-signoff-three.rst : make signoff from a fresh clone, release 1.3
.. ==========================================================================

Run 041: make signoff from a fresh clone, release 1.3
=====================================================

``make signoff`` ran in a fresh clone of main at commit 8646265, with build/
a link to an empty folder, from 04:30 to 06:37 UTC on 2026-12-22. It
synthesized the RTL at revision 1 and at revision 2, built the base with
its spare cells, wrote its views, built the ECO revision from the base's
routed database and the metal revision from the ECO revision's final
database by the kept-route wiring stage, and ran the recorded sign-off of
the three revisions two at a time (``signoff run signoff/NAME.toml
--record -j 7``): the base and the ECO revision together, then the metal
revision. The own checks of the three followed. The target exited 0.

Build
-----

The three final DEFs are byte for byte those of run 040 and of the main
checkout (SHA-256 beginning 94e67c1f, 4a820855 and e507eb8f). The
overflow check after each route step printed no overflow on any layer, M1
to M7, for the routes that detailed routing follows in the base, the ECO
stage and the metal wiring stage.

Verdicts
--------

::

  SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record
  SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record
  SIGNOFF OPEN xcc_metal (not signed off): 25 passed; open: bench,
  coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels,
  faults, record

The base and the ECO revision are signed off. The metal revision is not:
the bench run ``freeze_cut`` fails on the RTL at revision 2, and on the
synthesized and routed netlists in the netlist simulation, with the same
ranges (HITS 8071 to 8072, MISSES 8071, ABORTS 8071, BUSIES 8072 to 8073,
window 8071 to 8073), as in run 039. The pending rows name the cause, the
one-cycle difference in how the RTL counts DONE and BUSY answers against
the interface's rule (verification document, section 9.5). The coverage
and mutant checks of revision 2 need every run to pass and were not
judged. Every other check of the metal revision passed, the frozen check
with M5 to M9, V4 to V9 and Pad unchanged among them. The sign-off command
exits 0 on an OPEN verdict, so the target's exit status does not show it;
the verdict lines do.

The check lines are in ``runs/041-signoff-xcc.txt``,
``runs/041-signoff-xcc_eco.txt`` and ``runs/041-signoff-xcc_metal.txt``
(the clone's build path shortened to build/), and the figures of the
three in ``runs/signoff.csv``, committed from this run. The base's and the
ECO revision's rows equal run 031's. The metal revision's rows are those
of its kept-route wiring (setup 0.019017 ns, hold 0.012291 ns, wire length
793,523 um, against 0.018533, 0.012289 and 793,361 for the whole-route
patch of release 1.2).

=================================== ============ ============ ============
Figure                              Base         ECO          Metal
=================================== ============ ============ ============
standard-cell power, TT (mW)        13.95        13.95        13.96
total power with the SRAMs (mW)     105.53       105.53       105.54
setup slack, func, SS (ps)          +47.5        +37.6        +19.0
hold slack, worst (ps)              +12.3 (FF)   +12.3 (FF)   +12.3 (FF)
clock slew at registers, TT (ps)    39.0         38.7         38.7
placed cells                        65,680       65,743       65,743
cells added / moved / resized       --           63/332/74    0/0/0
nets rerouted                       --           799          65
static drop                         1.80%        1.80%        1.80%
DRC violations, LVS                 0, pass      0, pass      0, pass
line, branch coverage               99.85, 99.83 99.85, 99.83 not measured
mutants caught (all, control)       29/30, 20/20 29/30, 20/20 not judged
=================================== ============ ============ ============

The coverage of revision 1 rose from 99.66% to 99.83% of branches with the
new bench runs; two lines and one branch of the ring node stay uncovered,
as in release 1.2.

Own checks
----------

Every own check of the three passed. For the base: the floorplan, the
placed design, the clock tree (insertion and skew of ``core_clk`` 325.3 /
52.8 ps at SS, 243.8 / 41.3 at TT, 201.3 / 39.4 at FF), the SLVT share
(5.62% of 65,680 cells), the reset simulation and the scan shift through
all 16 chains. For the ECO revision: the ECO comparison, the budgets, the
clock tree (325.4 / 52.8 ps at SS), the SLVT share (5.64%), the reset
simulation and the scan shift. For the metal revision: the GDS comparison
(``masks changed: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0``,
every other layer and every cell equal to the ECO revision's), the clock
tree over 13,763 pins with the four copies of FREEZE, the SLVT share
(5.64%), the reset simulation and the scan shift through all 16 chains
with the metal revision's chain order (the longest of 919 flops).

Memory
------

A sampler wrote the machine's used memory every 20 seconds, from the start
of this run to the end of the release runs (run 042). The continuous
integration script ran in another clone during this run's first 18
minutes.

=============================================== ==========
Runs on the machine                              Peak (GB)
=============================================== ==========
base and ECO sign-off, with the CI script        37.8
base and ECO sign-off alone                      30.1
metal sign-off and base release run              42.0
release runs of the ECO and metal revisions      32.6
=============================================== ==========

Two runs at a time stayed under 42.0 of the machine's 47 GB; the highest
figure came when both runs started within a minute of each other, so that
their heaviest steps met. Three at a time reached 46.7 GB and the kernel
stopped one (run 040).
