.. ==========================================================================
.. 026-signoff-both.rst : make signoff from a fresh clone, release 1.1
.. ==========================================================================

Run 026: make signoff from a fresh clone, release 1.1
=====================================================

``make signoff`` ran once in a fresh clone of main at commit 505cccd, with
build/ a link to an empty folder. It synthesized the frozen RTL (9e04d05)
with clock gates down to single bits, built the base's final database,
wrote its views, built the ECO's database from the base's, ran the
recorded sign-off of both revisions side by side (``signoff run
signoff/NAME.toml --record -j 7``) and then the own checks of each. The
target exited 0 after 70 minutes. The base's final DEF and the ECO's are
byte for byte those of run 025. Global route ended with no overflow after
every repair of its stage; the ECO's incremental global route named no
edge over capacity.

Base revision
-------------

The verdict line::

  SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

The check lines are in ``runs/026-signoff-xcc.txt`` and the figures of
both revisions in ``runs/signoff.csv``, committed from this run.

=================================== ==================================
Figure                              Base, run 026
=================================== ==================================
standard-cell power, TT (mW)        13.97 (goal at most 14.8)
power at TT on the workload (mW)    105.5, of which 91.6 in the macros
setup, func SS / TT / FF (ps)       +32.3 / +190.7 / +261.8
setup, shift SS / TT / FF (ns)      +4.54 / +4.67 / +4.74
hold, both modes SS / TT / FF (ps)  +26.3 / +17.1 / +9.5
clock latency / skew (sign-off, ps) 287.9 / 46.3
clock slew at TT (ps)               38.7
static drop (%)                     1.80 (12.6 mV)
router markers, DRC, LVS            0, 0 beyond 49,167 stock markers, pass
mutants (all, control)              29 of 30, 20 of 20
coverage (lines, branches)          99.85%, 99.66%
synthesized cells                   52,155 and 13 SRAMs
placed cells, utilization           64,831, 56.8%
die area (um2)                      40,285.5 (goal at most 40,286)
wire length (um)                    768,014
=================================== ==================================

The worst hold slack is +9.5 ps at FF, on ``tx0_req_data[12]`` into
``u_port_tx0.g_slot[1].entry[12]``, a transmit slot flop behind its RTL
gate, whose clock arrives 34.5 ps after the port's reference flop. The
setup slack at SS is lower than release 1.0's (+77.2 ps): the clock gates'
enables end at gates whose clock arrives earlier than the flops', and
synthesis built the netlist of single-bit gates with an estimate of 1 ps to
spare.

The base's own checks passed: the floorplan and scan targets (aspect
1.5018, starting utilization 53.52%, 15 core chains of 916 to 917 flops and
one ring chain of 147, 13,893 scan enables and 1,670 gate test enables behind ``scan_en``),
insertion delay and skew of ``core_clk`` 319.8 / 46.7 ps at SS, 240.3 /
38.5 at TT and 197.2 / 36.2 at FF (the latest pin a regfile's ``rclk``),
an SLVT share of 2.77% of 64,831 cells, the four-state reset simulation
(14 control outputs over 256 cycles) and the scan shift through all 16
chains (1,173 cycles).

ECO revision
------------

The verdict line::

  SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

The frozen check kept the clock tree, the logic, the outline and the pins,
with the 331 ``dma_`` pins excepted. The ECO added 58 cells, moved 333,
resized 72 and removed none, and routed 788 nets again: 391 cells added or
moved, 0.60% of the base's 64,831.

=================================== ==================================
Figure                              ECO, run 026
=================================== ==================================
standard-cell power, TT (mW)        13.98 (goal at most 14.8)
setup, func SS / TT / FF (ps)       +32.8 / +173.9 / +249.0
setup, shift SS / TT / FF (ns)      +4.44 / +4.55 / +4.61
hold, both modes SS / TT / FF (ps)  +28.2 / +19.7 / +10.7
clock latency / skew (sign-off, ps) 288.0 / 46.3
static drop (%)                     1.80
router markers, DRC, LVS            0, 0 beyond 49,380 stock markers, pass
equivalence                         pass (equiv and rtl)
placed cells, utilization           64,889, 56.8%
=================================== ==================================

The ECO's own checks passed: the 13 SRAMs in place, the same 15,563
flops, latches and clock gates by name, the ``dma_`` pins on the upper
third of the east edge and the 909 other pins unchanged, the goal's count
of 64,831 base cells equal to the base's own, the 52% receive budget on
130 inputs in both modes, the tree's insertion delay and skew as the
base's, an SLVT share of 2.80% of 64,889 cells, and the reset and scan
shift simulations of the ECO netlist.
