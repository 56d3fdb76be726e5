.. ==========================================================================
.. 031-signoff-three.rst : make signoff from a fresh clone, release 1.2
.. ==========================================================================

Run 031: make signoff from a fresh clone, release 1.2
=====================================================

``make signoff`` ran in a fresh clone of main at commit 3658a55, with build/
a link to an empty folder. It synthesized the RTL at revision 1 and at
revision 2, built the base with its spare cells, wrote its views, built the
ECO revision from the base's routed database and the metal revision from
the ECO revision's final database, and started the recorded sign-off of the
three revisions side by side (``signoff run signoff/NAME.toml --record -j
5``). The base's, the ECO's and the metal revision's final DEFs are byte for
byte those built in the main checkout at the same commit.

Forty minutes in, the kernel's out-of-memory killer stopped the metal
revision's sign-off run, when an early sign-off run of the main checkout
was started beside the three; the target therefore exited 2. The other two
runs and every own check went on. ``make signoff-xcc_metal`` then ran the
metal revision's recorded sign-off alone in the same clone, beside the
other two, and passed. No source file of the clone changed between the two.

The verdict lines::

  SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record
  SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record
  SIGNOFF PASS xcc_metal: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

The check lines are in ``runs/031-signoff-xcc.txt``,
``runs/031-signoff-xcc_eco.txt`` and ``runs/031-signoff-xcc_metal.txt``,
and the figures of the three in ``runs/signoff.csv``, committed from this
run. The main figures are given in the following table.

=================================== ============ ============ ============
Figure                              Base         ECO          Metal
=================================== ============ ============ ============
standard-cell power, TT (mW)        13.95        13.95        13.96
total power with the SRAMs (mW)     105.53       105.53       105.54
setup slack, func, SS (ps)          +47.5        +37.6        +18.5
hold slack, worst (ps)              +12.3 (FF)   +12.3 (FF)   +12.3 (FF)
placed cells                        65,680       65,743       65,743
utilization                         56.9%        56.9%        56.9%
cells added / moved / resized       --           63/332/74    0/0/0
nets rerouted                       --           799          156
static drop                         1.80%        1.80%        1.80%
DRC violations, LVS                 0, pass      0, pass      0, pass
=================================== ============ ============ ============

The metal revision's frozen check passed with the base layers, outline and
pins kept and M8, M9 and V7 to V9 unchanged; 61 nets changed their pins,
and the router moved 95 neighbouring nets as well (156 rerouted). Its
goal of no changed cell passed.

Own checks
----------

Every own check of the three passed: for the base and the ECO revision as
in run 029; for the metal revision the GDS comparison (``masks changed: M2,
V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7``; every other layer and every
cell equal to the ECO revision's), insertion delay and skew of ``core_clk``
325.4 / 52.8 ps at SS, 243.8 / 41.3 at TT and 201.3 / 39.4 at FF over
13,763 clock pins (the four copies of FREEZE among them, 36 unused spare
flops counted apart), the SLVT share (5.64%), the reset simulation and the
scan shift through all 16 chains with the metal revision's chain order
(the longest of 919 flops).

The worst paths through the spares (``runs/031-metal-paths.txt``, the
router's timer on the flow's SPEF) are +11.6 ps of setup at SS into
``misses[31]``, through the counter's OR2, and +25.5 ps of hold at FF into
a copy of FREEZE's scan input; sign-off's own worst setup of the metal
revision is +18.5 ps.
