.. ==========================================================================
.. 022-chains-without-clones.rst : chains by clock gate, no gate clones
.. ==========================================================================

Run 022: chains by clock gate, without gate clones
==================================================

The flow of run 021 without the gate clones (533e01f): synthesis with
inferred gates, chains that keep a gate's flops together, and the further
detailed-route calls. It ran from placement to GDS on eight threads.

``signoff run --only power,slack,electrical`` passed every item, with
``power_mw=106.07``, setup slack +52.4 ps and hold slack +11.3 ps. The own
checks passed: insertion delay and skew of ``core_clk`` 334.7 / 50.7 ps at
SS, 251.9 / 41.0 at TT and 206.1 / 38.2 at FF, the latest pin being a
regfile's ``rclk``; SLVT share 6.9%; the reset and scan shift simulations.

=============================== =========== =========== ===========
Figure                          Run 020     Run 021     Run 022
=============================== =========== =========== ===========
standard-cell power (mW)        14.16       14.78       14.48
clock tree (mW)                 5.00        5.57        5.31
free-running tree (mW)          4.66        5.26        5.04
free-running tree buffers       398         415         523
hold buffers                    5,588       2,416       2,356
global-route overflow (tracks)  2           none        1
sign-off setup / hold (ps)      +44.7/+7.9  +24.2/+12.7 +52.4/+11.3
=============================== =========== =========== ===========

Without clones the free-running tree came back to 1,075 gate sinks, but it
had 523 buffers against 398 in run 020, for the same registers, and drew
0.38 mW more. The chain order changes the placement, and with it the tree;
the three layouts show that the tree's power moves by some 0.4 mW between
placements of the same netlist, which is most of the room left under the
goal of 14.8 mW.

The tree builder says why it has so many buffers (``LPN-0154``): where the
rows have room, its leaves aim at a slew of 37.5 ps at the registers, and
its fanout table is mostly leaves of four to six pins (359 of four, 304 of
five, 277 of six). The free-running tree's nets hold 1.96 pF of wire, and
their sinks are 3,408 flops, 1,075 gates, 522 buffers and 23 SRAM clock
pins; the buffers' own (internal) power is 1.8 of its 5.0 mW.

Global route ended one track over, on one edge in the gap between two
regfiles of the east column (66.7, 167.0 um; capacity 19, use 20), after
the stock 30 rounds of overflow removal, with the count still falling (105,
51, 25, 17, 16, 9, 7, 3, 2 by fives of rounds, then 1).

Runs 023 and 024 take these up: more rounds for global route, gates down to
single bits, and leaves with a looser slew aim.
