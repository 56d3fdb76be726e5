.. ==========================================================================
.. 052-signoff-three.rst : make signoff from a fresh clone, release 1.5
.. ==========================================================================

Run 052: make signoff from a fresh clone, release 1.5
=====================================================

``make signoff`` ran in a fresh clone of main at commit 10856f6, with build/
a link to an empty folder, on 2026-12-23. It synthesized the RTL at both
revisions, built the base with its spare cells, wrote its views, built the
ECO revision from the base's routed database and the metal revision from
the ECO revision's final database, and ran the recorded sign-off of the
three revisions two at a time (``signoff run signoff/NAME.toml --record -j
7``), followed by the own checks of the three. The final invocation ran
from 08:35 to 09:48 UTC and exited 0.

Attempts
--------

A first clone, of c4679f0, signed off the base and the ECO revision
(``SIGNOFF PASS``, 28 and 29 passed), and its metal revision failed the
electrical check on the slew at one FREEZE copy's D pin (339.7 ps against
320, run 051). The clone's mutant draw also left control mutant 96 alive,
for which af4fdd5 added a test (run 050). Commit 10856f6 mends the slew.

In the clone of 10856f6 the first ``make signoff`` built all three layouts,
and then the kernel stopped its base and ECO sign-off runs for memory: the
first clone's metal sign-off was still running, as was a check run of the
metal revision in the main checkout. Those were stopped, and ``make
signoff`` was run again in the same clone. It rebuilt nothing, since every
built file was in place, and ran the three sign-offs and the own checks.

Build
-----

The final DEFs are byte for byte those of the main checkout's build of run
051 (SHA-256 beginning 3cbc37fa, 71ecf90b and 1c22c4bb), and so is the
synthesized netlist of revision 1 (5bd8c4ee); that of revision 2 is
23d87f68. The overflow check after each route step printed no overflow on
any layer.

Verdicts
--------

::

  SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record
  SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record
  SIGNOFF PASS xcc_metal: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

All three revisions are signed off. The check lines are in
``runs/052-signoff-xcc.txt``, ``runs/052-signoff-xcc_eco.txt`` and
``runs/052-signoff-xcc_metal.txt`` (the clone's build path shortened to
build/), and the figures of the three in ``runs/signoff.csv``, committed
from this run. The following table gives the main figures.

=================================== ============ ============ ============
Figure                              Base         ECO          Metal
=================================== ============ ============ ============
standard-cell power, TT (mW)        14.39        14.39        14.40
total power with the SRAMs (mW)     105.97       105.98       105.99
setup slack, func, SS (ps)          +59.8        +59.7        +16.1
hold slack, worst (ps)              +11.6 (FF)   +11.6 (FF)   +9.8 (FF)
clock slew at registers, TT (ps)    38.1         38.0         38.0
synthesized standard cells          53,523       53,523       54,074
placed cells                        66,938       67,000       67,000
cells added / moved / resized       --           62/337/70    0/0/0
nets rerouted                       --           819          80
static drop                         1.78%        1.78%        1.78%
DRC violations, LVS                 0, pass      0, pass      0, pass
line, branch coverage (%)           99.855,      99.855,      99.856,
                                    99.832       99.832       99.832
mutants caught (all, control)       29/30, 20/20 29/30, 20/20 29/30, 20/20
netlist runs                        24/24        24/24        24/24
=================================== ============ ============ ============

The survivor of the draw is mutant 25 at every revision, the victim key bit
of the verification document, section 6.2. The frozen check of the metal
revision passed with M5 to M9, V4 to V9 and Pad unchanged and no cell
added, removed, resized or moved.

Own checks
----------

Every own check of the three passed. For the base: the floorplan (aspect
1.5018, starting utilization 53.93%, 16 chains of 917 to 918 flops and
147), the clock tree (insertion and skew of ``core_clk`` 333.5 / 44.2 ps at
SS, 252.5 / 36.6 at TT, 208.5 / 35.3 at FF, 13,777 pins), the SLVT share
(10.01% of 66,938 cells), the reset simulation (14 control outputs over 256
cycles) and the scan shift through all 16 chains (1,174 cycles, longest
918). For the ECO revision: the ECO comparison, the budgets (130 receive
inputs at 52%), the clock tree, the SLVT share (10.05% of 67,000 cells), the
reset simulation and the scan shift. For the metal revision: the GDS
comparison, in which only M2, V1, V2, M3, V3 and M4 differ, the clock tree
over 13,783 pins (333.5 / 44.2 ps at SS), the SLVT share (10.05%), the reset
simulation and the scan shift with the metal revision's chain order (1,175
cycles, longest chain 919 flops).

The SLVT share rose from 5.62% in release 1.4 to 10.01%, and the
standard-cell power from 13.95 to 14.39 mW, which stays under the goal of
14.8 mW. The base has 1,258 more placed cells than in release 1.4. Neither
rise was split by cause.
