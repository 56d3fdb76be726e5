.. ==========================================================================
.. 003-equivalence-reset.rst : equivalence of the placed netlist to the RTL
.. ==========================================================================

Run 003: equivalence of the placed netlist
==========================================

The placed and stitched netlist of run 001 was compared with the RTL of
commit 8c12132, with ``scan_en`` held low, the scan outputs taken off both
sides and both clocks listed (so ``control_rule: off``). The first job used
``golden_x: free`` and named no reset. After 17 minutes it gave up::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
  was found; name the reset, which may be core_rst_n=0

The reference's findings also list values that the RTL leaves as x (in
``u_dir`` and ``u_miss``), which the netlist may fill as it likes. The job
now names both resets (``core_rst_n`` and ``ring_rst_n`` low for 4 ticks)
and gives ``golden_x: dont_care``. The same netlist was then proved in
35 s, and the placed netlist of run 002 in 26 s. The checker's verdict is
kept in tools/logs/003-equivalence.txt.

The two jobs differ as follows.

======================== ================ ================
Job                      Before           After
======================== ================ ================
reset named              none             both, 4 ticks
golden_x                 free             dont_care
verdict                  inconclusive     equivalent
time                     17 min           35 s
======================== ================ ================

What the proof leaves out: the scan path (scan_en held low), glitches on
clocks and resets (control_rule off), and states that the resets don't
reach. The SRAMs and the clock gate are compared at their pins.
