.. ==========================================================================
.. 015-signoff-both.rst : make signoff from a fresh clone, both revisions
.. ==========================================================================

Run 015: make signoff from a fresh clone, both revisions
========================================================

``make signoff`` ran once in a fresh clone of main at commit 3b9ad35, with
build/ a link to an empty folder. It synthesized the frozen RTL (9e04d05),
built the base's final database with the global-route setting of run 014,
wrote the base's views, built the ECO's database from the base's, and then
ran the recorded sign-off of both revisions side by side (``signoff run
signoff/NAME.toml --record -j 7``), followed by the own checks of each. The
target exited 0 after 65.7 minutes: 12 for the builds, 53 for the two
sign-off runs, and the rest for the own checks. The base's final DEF and
the ECO's are byte for byte those of run 014's scratch build.

The base's global-route stage in this build ended with no overflow: the
router's table by layer shows 0 / 0 / 0 on every layer, no edge over
capacity was reported (GRT-9010) after any repair of the stage, and no
congestion report was written.

Base revision
-------------

The verdict line::

  SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

The check lines are in ``runs/015-signoff-xcc.txt`` and its figures in
``runs/signoff.csv``, committed from this run.

=================================== =========================================
Figure                              Base, run 015
=================================== =========================================
setup, func SS / TT / FF (ps)       +77.2 / +207.4 / +270.7
setup, shift SS / TT / FF (ns)      +4.56 / +4.69 / +4.75
hold, both modes SS / TT / FF (ps)  +23.3 / +12.1 / +3.9
clock latency / skew (sign-off, ps) 275.8 / 29.1
clock slew at TT (ps)               36.2
static drop (%)                     1.75 (12.2 mV)
power at TT on the workload (mW)    110.1, of which 91.6 in the macros
router markers, DRC, LVS            0, 0 beyond 45,767 stock markers, pass
mutants (all, control)              29 of 30, 20 of 20
coverage (lines, branches)          99.85%, 99.66%
placed cells, utilization           70,226, 57.3%
die area (um2)                      40,285.5 (goal at most 40,286)
wire length (um)                    737,590
=================================== =========================================

The worst hold slack at FF is 3.9 ps, against 8.0 ps in run 012. Sign-off's
hold report puts it on an input path: ``rx0_req_data[58]`` through a hold
buffer and the input buffer into ``u_port_rx0.g_slot[1].entry[58]``, a
receive slot flop behind its slot's clock gate, whose clock arrives 30 ps
after the port's reference flop. It is the figure nearest its limit in
this run.

The base's own checks passed:

* floorplan and scan: aspect 1.5018, starting utilization 54.07%, 13 macros
  with their pin edges to the logic, no row within 2 um of a macro, the
  pin sides, no pin or supply shape on the east upper third, 15 core
  chains of 916 to 917 flops and one ring chain of 147 (16 chains, 13,893
  flops), one scan enable tree;
* insertion delay and skew of ``core_clk`` over its 13,759 clock pins:
  304.8 / 35.1 ps at SS, 227.7 / 25.4 at TT, 184.4 / 21.9 at FF (at most
  350 / 80); ``ring_clk`` 113.9 / 1.8 ps at SS. (Corrected in run 019:
  this line first gave the skews of the ECO revision, 33.3 ps at SS and
  24.9 ps at TT. The base's own figures above were read again from the
  same script on a rebuild of this layout whose DEF is byte for byte the
  same.);
* SLVT share of the final netlist: 8.30% of 70,226 cells (at most 28%);
* the four-state reset simulation of the final netlist (14 control
  outputs over 256 core cycles) and the scan shift through all 16 chains
  (1,173 cycles).

ECO revision
------------

The verdict line::

  SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

The check lines are in ``runs/015-signoff-xcc_eco.txt``. The frozen check
compared the ECO's layout with the base's final DEF and kept the clock
tree, the logic, the outline and the pins, with the 331 ``dma_`` pins
excepted. The ECO added 81 cells, moved 334, resized 90 and removed none,
and routed 852 nets again. The 415 cells added or moved are 0.59% of the
base's 70,226 placed standard cells (taps, fill and SRAMs not counted),
under the goal of 3%.

=================================== =========================================
Figure                              ECO, run 015
=================================== =========================================
setup, func SS / TT / FF (ps)       +66.6 / +198.8 / +264.4
setup, shift SS / TT / FF (ns)      +4.47 / +4.57 / +4.63
hold, both modes SS / TT / FF (ps)  +29.9 / +20.1 / +12.5
clock latency / skew (sign-off, ps) 275.9 / 28.1
static drop (%)                     1.75
power at TT on the workload (mW)    110.1
router markers, DRC, LVS            0, 0 beyond 46,062 stock markers, pass
equivalence with the synthesized    pass (equiv and rtl)
netlist and the RTL
placed cells, utilization           70,307, 57.4%
=================================== =========================================

The ECO's own checks (``make eco-checks``) passed: the 13 SRAMs at the
base's origins and orientations, the same 14,031 flops, latches and clock
gates by name, the ``dma_`` pins on the upper third of the east edge and
the 909 other pins unchanged, the goal's count of 70,226 base cells equal
to the base's own count, the 52% receive budget on 130 inputs in the
functional and the shift constraints, insertion delay and skew of 304.8 /
33.3 ps at SS, 227.7 / 24.9 at TT and 184.4 / 21.9 at FF, an SLVT share of
8.31% of 70,307 cells, and the reset and scan shift simulations of the ECO
netlist.

The ECO's incremental global route reported the routes that it read 12
tracks over and ended 9 tracks over on 9 edges (run 014 gives the
details); its detailed route ended with no marker.
