.. ==========================================================================
.. 020-inferred-clock-gates.rst : clock gates inferred by synthesis
.. ==========================================================================

Run 020: clock gates inferred by synthesis
==========================================

Synthesis now turns the enable of every register bank that loads under
one into an ICGx1 clock gate (174d387). On the frozen RTL it built 985
gates for 4,675 bits, and left 2,049 bits whose enables cover fewer bits
each (per-bit writes such as ``u_xpipe.dirty`` and ``u_xpipe.plru``) on
their hold multiplexers::

  SEQ-011 module xcc: 985 clock gates for 4675 bits, of which 0 keep a
  multiplexer; no gate for 2049 bits in small sets and 0 with a late or
  untimed enable
  FLOW-040 52469 cells, 13893 of them registers, area 19201.5

The cell count fell from 57,525 to 52,469, since the hold multiplexers
went. Synthesis ties each new gate's SE pin low; the floorplan's scan swap
joins it to ``scan_en`` (63802f4), as the RTL's own gates are joined, so
that shift clocks every flop. The equivalence check of the placed netlist
reads the gates back as enables with the synthesis hints, and passed::

  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
  scan_en=0; the run starts from a reset

The rest of the flow was unchanged. It ran from synthesis to GDS in a work
tree of its own on eight threads, at 174d387 with the scan swap of
63802f4.

Result
------

``signoff run --only power,slack,electrical`` on the layout passed every
item (36 slack, 13 electrical), with ``power_mw=105.75``, setup slack
+44.7 ps and hold slack +7.9 ps. Standard-cell power fell from 18.55 to
14.16 mW.

=============================== =========== ===========
Figure                          Run 019     Run 020
=============================== =========== ===========
standard-cell power (mW)        18.55       14.16
flops (mW)                      10.10       5.43
clock tree (mW)                 5.21        5.00
clock gates (mW)                0.05        0.40
setup repair cells (mW)         1.63        1.63
logic (mW)                      1.33        1.37
hold buffers (mW)               0.14        0.20
flops seeing every clock edge   7,712       3,555
clock gates                     138         1,123
clock buffers, free / gated     870         398 / 1,502
hold buffers                    3,699       5,588
placed cells (taps, fill aside) 70,226      68,133
global-route overflow (tracks)  none        2 on 2 edges
sign-off setup / hold (ps)      +77.2/+3.9  +44.7/+7.9
=============================== =========== ===========

Three things in this layout decided the next run.

* The free-running tree still draws 4.66 mW in 398 buffers, and the 1,502
  buffers behind gates only 0.35 mW. A hundred and one of the gates drive
  registers that span over 50 um, up to 149 um for the 74 flops of one
  ``u_miss`` slot, so the free tree reaches them in one place and their
  gated branches cross the die.
* Hold buffers rose by half. ``scripts/hold_buffers.py`` put 4,058 of the
  5,588 on scan-in pins, 3,308 of them in front of gated flops: a chain
  ordered by location alone steps from one gate's branch to another's at
  almost every stage, and each such step sees the skew between them.
* Global route ended 2 tracks over on 2 edges (M3 at 92.9, 63.8 um and M7
  at 86.1, 72.4 um), each one track over a capacity of 27 in the logic
  area, where the specification allows none.

A second synthesis with a power weight (``synthesize -power 10``) and the
workload's activity (the RTL dump of run 018) was tried beside it. It gave
750 gates for 4,905 bits and 56,369 cells, and still no shared gate for the
small sets, so it was not taken.

Not checked on this layout: the whole sign-off, the own checks of the
clock tree, and the scan shift simulation. They run on the chosen layout.
