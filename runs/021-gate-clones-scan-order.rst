.. ==========================================================================
.. 021-gate-clones-scan-order.rst : gate clones and chains by clock gate
.. ==========================================================================

Run 021: gate clones and chains ordered by clock gate
=====================================================

Run 020 left two causes in its layout, and this run changed both at once
(e05460a and ce65853, on top of run 020's flow):

* Clock gates whose registers spread over more than 50 um (half
  perimeter) were cloned after placement. The registers were split at the
  median of the longer side until each part fit, and each part got its own
  gate at its centroid. It cloned 61 of the 1,123 gates and added 170.
* The scan chains keep their strips, counts and clocks, but the flops
  behind one gate now follow each other, in runs that stay within 50 um of
  their first flop, at the place where the run lies on average. A chain
  then crosses from one gate's branch to another far less often.

The first detailed route left 26 markers at the pin edge of the east
regfile column (x = 66.1 um); the router named a further call as the cure,
and one more call of 16 s cleared them, so the flow now makes up to three
more calls while markers remain (``flow/route_again.tcl``). Global route
ended with no overflow on every layer.

Result
------

``signoff run --only power,slack,electrical`` passed every item, with
``power_mw=106.37``, setup slack +24.2 ps and hold slack +12.7 ps. The own
checks of the tree, scan and floorplan passed (insertion delay and skew of
``core_clk`` 310.6 / 45.6 ps at SS, 232.4 / 38.0 at TT, 189.2 / 33.9 at
FF), as did the reset and scan shift simulations.

=============================== =========== ===========
Figure                          Run 020     Run 021
=============================== =========== ===========
standard-cell power (mW)        14.16       14.78
clock tree (mW)                 5.00        5.57
free-running tree (mW)          4.66        5.26
free-running tree buffers       398         415
clock gates                     1,123       1,293
clock wire at the tree (um)     44,307      36,572
hold buffers                    5,588       2,416
hold buffers on scan inputs     4,058       1,080
global-route overflow (tracks)  2           none
sign-off setup / hold (ps)      +44.7/+7.9  +24.2/+12.7
=============================== =========== ===========

The chain order did what it was for: the hold buffers on scan inputs fell
from 4,058 to 1,080, and all hold buffers from 5,588 to 2,416. The clones
did the opposite of what power needs. They shortened the gated branches,
which switch only when their gate opens, and lengthened the free-running
tree, which switches on every edge, by 170 sinks in new places: its power
rose by 0.60 mW, more than the gated branches could give back. Every gate
met the skew and insertion limits without clones in run 020. The clone
step was therefore taken out again, and the chain order kept (run 022).
