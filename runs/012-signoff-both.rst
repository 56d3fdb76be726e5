.. ==========================================================================
.. 012-signoff-both.rst : make signoff from a fresh clone, both revisions
.. ==========================================================================

Run 012: make signoff from a fresh clone, both revisions
========================================================

``make signoff`` ran in a fresh clone of main, with build/ a link to an
empty folder. Its first call, at commit 1ea0e03, built both revisions from
the RTL (synthesis to the base's final database, the base's views and the
ECO's database) and then stopped at the sign-off command, which refuses
``--release`` together with ``--record``. Commit 7aa8731 changed only the
target's recipe to ``--record``, and the second call in the same clone ran
the recorded sign-off of both revisions on those builds, and the own checks
of each. The ECO's run in that call found its output folder holding a file
of an aborted earlier run and refused to start; the folder was emptied and
the ECO's recorded run was started by hand with the same command line.

Base revision
-------------

The verdict line of the base's run::

  SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

The check lines are in ``runs/012-signoff-xcc.txt`` and its figures in
``runs/signoff.csv``. The following table gives the main ones.

=================================== =========================================
Figure                              Base, run 012
=================================== =========================================
setup, func SS / TT / FF (ps)       +71.5 / +197.1 / +262.1
setup, shift SS / TT / FF (ns)      +4.55 / +4.68 / +4.74
hold, both modes SS / TT / FF (ps)  +28.9 / +17.0 / +8.0
clock latency / skew (sign-off, ps) 278.0 / 31.5
clock slew at TT (ps)               30.6
static drop (%)                     1.75 (12.2 mV)
power at TT on the workload (mW)    110.0, of which 91.6 in the macros
router markers, DRC, LVS            0, 0 beyond 47,448 stock markers, pass
mutants (all, control)              29 of 30, 20 of 20
coverage (lines, branches)          99.85%, 99.66%
placed cells, utilization           70,072, 57.3%
die area (um2)                      40,285.5 (goal at most 40,286)
=================================== =========================================

The project's own checks passed on the base: the floorplan and scan checks
(aspect 1.502, starting utilization 54.07%, 15 core chains of 916 to 917
flops and one ring chain of 147), insertion delay and skew of ``core_clk`` at SS, TT and FF
of 304.9 / 30.0, 225.8 / 23.2 and 183.5 / 21.7 ps, an SLVT share of 6.55%,
the four-state reset simulation (14 control outputs over 256 cycles) and
the scan shift through all 16 chains.

ECO revision
------------

The verdict line of the ECO's run::

  SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

The check lines are in ``runs/012-signoff-xcc_eco.txt``. The frozen check
compared the ECO's layout with the base's final DEF and kept the clock
tree, the logic, the outline and the pins, with the 331 ``dma_`` pins
excepted. Its figures: 74 cells added, 331 moved, 79 resized and none
removed, 834 nets routed again. The 405 cells added or moved are 0.58% of
the base's 70,072 placed standard cells (taps and fill not counted), under
the goal of 3%.

=================================== =========================================
Figure                              ECO, run 012
=================================== =========================================
setup, func SS / TT / FF (ps)       +58.4 / +183.1 / +253.2
setup, shift SS / TT / FF (ns)      +4.43 / +4.55 / +4.61
hold, both modes SS / TT / FF (ps)  +29.1 / +20.7 / +13.1
static drop (%)                     1.75
power at TT on the workload (mW)    110.0
router markers, DRC, LVS            0, 0 beyond 47,751 stock markers, pass
equivalence with the synthesized    pass (equiv and rtl)
netlist and the RTL
placed cells, utilization           70,146, 57.3%
=================================== =========================================

The ECO's own checks, in ``make eco-checks``, passed: the 13 SRAMs at the
base's origins and orientations, the same 14,031 flops, latches and clock
gates by name, the ``dma_`` pins on the upper third of the east edge and the
907 other pins unchanged, the 52% receive budget in the functional and the
shift constraints, insertion delay and skew of 305.0 / 30.1 ps at SS,
225.9 / 23.3 at TT and 183.8 / 21.9 at FF, an SLVT share of 6.56%, and the
reset and scan shift simulations of the ECO netlist.

Not run
-------

The release runs (``make release``) were not made. The base's release run
was started twice beside the ECO's recorded run and was stopped both times
when free memory fell under 3.5 GB; every check it had finished had
passed. The hand-off views of run 013 were built from the same layouts.
