.. ==========================================================================
.. 025-chosen-layout.rst : the chosen layout of release 1.1
.. ==========================================================================

Run 025: the chosen layout of release 1.1
=========================================

The flow of f01ddf7: synthesis with clock gates down to single bits, chains
kept by gate, leaves aiming at 50 ps, 100 rounds of global route and 4.5 um
gaps in the regfile columns. It ran from the floorplan to GDS on eight
threads in a work tree, and the ECO stage ran on its routed database,
unchanged but for its goal's count of base cells (64,831).

Global route ended with no overflow after its first routes and after every
repair of the stage, and the detailed route with no marker on its first
call. The ECO's incremental global route wrote no congestion report and
named no edge over capacity, and its detailed route ended clean.

Sign-off of the layout
----------------------

``signoff run --only power,slack,electrical,clocks`` on the base and
``--only power,slack,electrical,frozen`` on the ECO passed every item they
ran:

=============================== ============ ============
Figure                          Base         ECO
=============================== ============ ============
standard-cell power (mW)        13.97        13.98
setup slack (ps)                see run 026  +32.8
hold slack (ps)                 see run 026  +10.7
cells added / moved / resized   --           58 / 333 / 72
=============================== ============ ============

The own checks passed on both: the floorplan and scan targets (16 chains,
13,893 flops, 1,670 gate test enables behind ``scan_en``), insertion delay
and skew of ``core_clk`` 319.8 / 46.7 ps at SS, 240.3 / 38.5 at TT and
197.2 / 36.2 at FF, SLVT 2.77% of 64,831 cells (ECO 2.80%), the reset and
scan shift simulations, and for the ECO the layout comparison, the 52%
receive budget and the goal's base count.

Standard-cell power by group, from the sign-off check's instance table:

=============================== =========== ===========
Group (mW)                      Run 019     Run 025
=============================== =========== ===========
flops                           10.10       4.77
clock tree                      5.21        5.35
clock gates                     0.05        0.60
setup repair cells              1.63        1.59
logic                           1.33        1.35
hold buffers                    0.14        0.21
port buffers                    0.09        0.09
standard cells                  18.55       13.97
=============================== =========== ===========

The flow's own estimate
-----------------------

The router's power estimate was run once on the clock-tree database of
release 1.0 and of this layout, on the workload's ports from the RTL run of
run 018 (``report_power_profile -input_vcd``, slow corner, placement
parasitics). It gave 15.11 mW and 11.74 mW for the standard cells, a fall
of 22%, against 25% at sign-off (TT, extracted). The attempts of runs 020
to 025 were judged on their routed layouts with the sign-off power check,
since a layout took about twelve minutes to route on eight threads; the
flow's estimate was not run on them.

What stays
----------

The free-running tree is the largest group left, 5.09 of the 5.35 mW of the
tree, for 2,763 flops, 1,622 gates and the 23 SRAM clock pins. The flops
that still see every clock edge are mostly the pipeline registers of S1 to
S7, which load on every cycle of the workload, and three sets that only an
RTL change can gate (run 018):

* ``u_xpipe.dirty`` (512 bits) is written one bit at a time under a
  decoded enable, and synthesis keeps its multiplexers. A write enable per
  set, or the bits in a regfile, would put about 0.6 mW of flop clock
  power behind gates.
* 24 inferred gates on ``u_dir.job*``, ``u_miss.dir_request*``, part of
  ``u_miss.mreq_data`` and ``u_flush.scan`` open on every cycle while their
  135 registers never change in the workload, because the RTL loads them
  unconditionally. Loading them only on a change of state would close
  those gates, worth about 0.15 mW.
* The SRAM clock pins (23, about 25 fF each) switch on every cycle; a gate
  on each SRAM's clock while it is neither read nor written would need its
  enable from the RTL.

These are proposals; the RTL stays frozen at 9e04d05.
