.. ==========================================================================
.. 046-signoff-three.rst : make signoff from a fresh clone, release 1.4
.. ==========================================================================

Run 046: make signoff from a fresh clone, release 1.4
=====================================================

``make signoff`` ran in a fresh clone of main at commit d9155b4, with build/
a link to an empty folder, from 18:10 to 19:15 UTC on 2026-12-22. It
synthesized the RTL at revision 1 and at revision 2, built the base with its
spare cells, wrote its views, built the ECO revision from the base's routed
database and the metal revision from the ECO revision's final database, and
ran the recorded sign-off of the three revisions two at a time
(``signoff run signoff/NAME.toml --record -j 7``): the base and the ECO
revision together, then the metal revision. The own checks of the three
followed. The target exited 0.

A first attempt, in a fresh clone of 3a3f395 from 17:24 UTC, ended the base's
and the ECO revision's sign-off with ``SIGNOFF FAIL``, on one item of the
design check (``fail bench/runs: 13 runs (at most 12)``). The bench then had
``freeze_read`` as a thirteenth run, and the locked limits allow twelve.
The attempt was stopped while the metal revision was being signed off, and
d9155b4 made the reads part of the freeze run (run 044).

Build
-----

The three final DEFs were written by 18:14. The base's and the ECO
revision's are byte for byte those of runs 040 and 041 (SHA-256 beginning
94e67c1f and 4a820855), and the metal revision's is that of the main
checkout's build of run 045 (9cff31f8). The synthesized netlist of
revision 1 is that of release 1.3 (f83d9575). The overflow check after each
route step printed no overflow on any layer.

Verdicts
--------

::

  SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record
  SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record
  SIGNOFF PASS xcc_metal: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

All three revisions are signed off. At the metal revision the bench (16 of
16 items, every run passing on the RTL at revision 2), the coverage, the
mutants, the equivalence of the routed netlist to the corrected RTL and
the netlist simulation of all 12 runs on the synthesized and the routed
netlists (24 of 24, with ``freeze``, ``freeze_cut`` and ``freeze_reset``
among them) passed, as did the frozen check with M5 to M9, V4 to V9 and Pad
unchanged and no cell added, removed, resized or moved.

The check lines are in ``runs/046-signoff-xcc.txt``,
``runs/046-signoff-xcc_eco.txt`` and ``runs/046-signoff-xcc_metal.txt``
(the clone's build path shortened to build/), and the figures of the three
in ``runs/signoff.csv``, committed from this run. The base's and the ECO
revision's rows equal run 041's. The following table gives the main
figures.

=================================== ============ ============ ============
Figure                              Base         ECO          Metal
=================================== ============ ============ ============
standard-cell power, TT (mW)        13.95        13.95        13.96
total power with the SRAMs (mW)     105.53       105.53       105.54
setup slack, func, SS (ps)          +47.5        +37.6        +22.2
hold slack, worst (ps)              +12.3 (FF)   +12.3 (FF)   +12.3 (FF)
clock slew at registers, TT (ps)    39.0         38.7         38.7
synthesized standard cells          52,155       52,155       52,012
placed cells                        65,680       65,743       65,743
cells added / moved / resized       --           63/332/74    0/0/0
nets rerouted                       --           799          66
static drop                         1.80%        1.80%        1.80%
DRC violations, LVS                 0, pass      0, pass      0, pass
line, branch coverage (%)           99.853,      99.853,      99.854,
                                    99.831       99.831       99.832
mutants caught (all, control)       29/30, 20/20 29/30, 20/20 29/30, 20/20
netlist runs                        24/24        24/24        24/24
=================================== ============ ============ ============

The survivor of the sign-off draw is mutant 24 at every revision, which the
verification document describes in section 6.2.

Own checks
----------

Every own check of the three passed. For the base: the floorplan, the
placed design, the clock tree (insertion and skew of ``core_clk`` 325.4 /
52.8 ps at SS, 243.8 / 41.3 at TT, 201.3 / 39.4 at FF, 13,759 pins), the
SLVT share (5.62% of 65,680 cells), the reset simulation and the scan shift
through all 16 chains. For the ECO revision: the ECO comparison, the
budgets, the clock tree, the SLVT share (5.64%), the reset simulation and
the scan shift. For the metal revision: the GDS comparison (``masks
changed: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0``), the clock
tree over 13,764 pins (325.4 / 52.8 ps at SS), the SLVT share (5.64%), the
reset simulation and the scan shift through all 16 chains with the metal
revision's chain order (1,175 cycles, the longest chain 919 flops).

Memory
------

A sampler wrote the machine's used memory every 20 seconds. The base's and
the ECO revision's sign-off, with the FREEZE mutant script of run 044
beside them, peaked at 37.7 GB (18:18). The
metal revision's sign-off beside the base's release run (run 047) peaked
at 32.5 GB.
