.. ==========================================================================
.. 023-single-bit-gates.rst : clock gates down to single bits, leaf slew
.. ==========================================================================

Run 023: clock gates down to single bits, and a looser leaf slew
================================================================

Two layouts were built side by side from run 022's flow, in two work trees
on eight threads each.

* **023a**: synthesis gates every register that loads under an enable, down
  to single bits (``set_clock_gating -min_bits 1``), and global route gets
  100 rounds of overflow removal in place of the stock 30. Run 020's
  figures are the reason for the bits: a gated flop that holds draws about
  0.02 uW against about 1.2 uW when clocked, and a gate 0.36 uW, so a gate
  pays for itself even on one quiet bit. Synthesis then built 1,532 gates
  for 5,320 bits, against 1,123 for 4,675; 1,404 bits in sets that it still
  found too small kept their multiplexers, 512 of them ``u_xpipe.dirty``.
* **023b**: the same, and the tree's leaves aim at 50 ps of slew at SS
  (``-max_slew 50``) in place of the libraries' 37.5 ps. Sign-off's limit
  on clock slew is 60 ps at TT.

Result
------

``signoff run --only power,slack,electrical`` passed every item on both.

=============================== =========== =========== ===========
Figure                          Run 022     Run 023a    Run 023b
=============================== =========== =========== ===========
standard-cell power (mW)        14.48       14.24       13.83
flops (mW)                      5.43        4.77        4.77
clock gates (mW)                0.40        0.59        0.60
clock tree (mW)                 5.31        5.58        5.26
free-running tree buffers       523         --          465
clock buffers made by the tree  1,620       1,790       1,393
hold buffers                    2,356       2,651       2,523
insertion / skew, SS (ps)       334.7/50.7  --          340.6/55.2
global-route overflow (tracks)  1           2           3
=============================== =========== =========== ===========

The single-bit gates took 0.66 mW off the flops for 0.19 mW more in the
gates. The looser leaf slew took 397 buffers out of the tree and 0.32 mW
off it. Together they bring the standard cells to 13.83 mW, 0.97 mW under
the goal. The latest clock pin at SS is a regfile's ``rclk``, 9.4 ps under
the 350 ps limit.

Global route did not end clean in either. After the first routes, the
edges over capacity lay in the two upper gaps of the east regfile column at
its pin edge (x = 66.7 to 72.9 um, y = 165 to 167 and 202 to 205), one or
two tracks over capacities of 19 to 29, and 100 rounds left 16 (023a) and
27 (023b) there. The repairs after global route moved the last 2 and 3
tracks elsewhere in the logic. The gaps were widened to 4 um in run 024.
