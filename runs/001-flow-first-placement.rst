.. ==========================================================================
.. 001-flow-first-placement.rst : first floorplan and placement of xcc
.. ==========================================================================

Run 001: first floorplan and placement
======================================

The flow took the RTL of commit 8c12132 through synthesis, floorplan, scan
replacement, stitching, global and detailed placement (``make place
check-floorplan``). Synthesis gave 51,382 cells and 18,724.0 um2, and the
floorplan was sized from that count at 54% starting utilization.

The first synthesis is made up as follows (macro area from the Liberty views).

==================== ======= ============
Cells                Count   Area um2
==================== ======= ============
flip-flops           13,153  3,836.6
clock gates          138     36.2
other cells          38,078  3,874.2
SRAM macros          13      10,977.0
total                51,382  18,724.0
==================== ======= ============

Every floorplan and scan target of ``scripts/check_floorplan.tcl`` was met:
aspect 1.5017, starting utilization 54.39%, 16 chains of 867 or 868 flops
(ring chain 147), pins on their edges, no pin and no supply metal in the
upper third of the east edge, SLVT 13.3% of 63,197 cells. Both modes passed
``flow/check_placed.tcl``.

Placed timing at SS in func was far from the target of -52 ps::

  worst slack max -516.9
  tns max -565594.2

Two things were wrong with the flow itself. The floorplan step of the stock
flow sizes and swaps cells before any step has read the barred cells. On the
RTL of a few minutes before that commit it had put in 5,030 of the
platform's narrow xp cells, of which 2,408 were still there after placement,
and the SLVT share was 17.1%. ``flow/dont_use.tcl`` now sets the list ahead
of that step, and run 001 had no xp cell.
The stock placement also repairs only slew and load, so a setup repair
after detailed placement was tried by hand on the placed database: in 16 s
it took the worst slack to -286.9 ps and the total to -223.7 ns, for no
added area. It became ``flow/place_repair.tcl`` (run 002).

During bring-up the first M8 straps of the power grid were centred over the
M6 pairs. The stacks from M5 to M8 then had no room at the M6 level, and
the grid check cut one supply off the M9 pins (PSM-9098). Each M8 pair now
lies in the gap between M6 pairs (offset 2.1 um, spacing 1.0 um, which the
wide-metal rule asks for at 1.6 um width), and the check is clean.

The table compares the run before the barred list was set, run 001 and
run 002.

======================== ============ ============ ============
Figure                   Earlier RTL  Run 001      Run 002
======================== ============ ============ ============
WNS at SS, func (ps)     -526.5       -516.9       -255.4
TNS at SS, func (ns)     -804.1       -565.6       -226.8
xp cells placed          2,408        0            0
SLVT share               17.1%        13.3%        11.1%
======================== ============ ============ ============

Not checked here: hold, which waits for the clock tree, and everything after
placement. Hold is reported at SS with ideal clocks only.
