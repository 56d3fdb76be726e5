.. ==========================================================================
.. 008-signoff-9e04d05.rst : whole sign-off of the frozen RTL's layout
.. ==========================================================================

Run 008: whole sign-off of the frozen RTL's layout
==================================================

The RTL of commit 9e04d05 was built to GDS by the flow of commit 744166b
(SRAM clock buffers, six rows of cuts in the M5 to M8 stacks, an M8/M9 mesh
at 10.8 um, kept port buffers, a hold margin of 15 ps), and ``signoff run``
was run whole on the synthesized netlist, the final DEF and the GDS. Every
check passed but two::

  FAIL  electrical   slew/func/SS: 4 pins over; worst _072448_/B2 0.3221 ns
                     (at most 0.32), _072358_/A2 0.3221 ns (at most 0.32)
                     slew/shift/SS: the same 4 pins
  ERROR record       runs/signoff.csv has no row for xcc: run once with
                     --record, and commit it

The slew misses are 2 ps over the library's limit, on nets that the flow's
repairs left at the limit because they ran with no slew margin. The run
record was not written, because this run was made without ``--record``.
Both stand in signoff/pending. The next layout adds a slew margin of 10% to
the repairs, and its whole run is to be made with ``--record``; neither was
run before this record was written.

The table gives the main figures of the run.

==================================== ==========================
Figure                               Run 008
==================================== ==========================
setup slack, func, SS / TT / FF (ps) +73.8 / +199.2 / +261.7
hold slack, func, SS / TT / FF (ps)  +10.1 / +6.7 / +2.4
setup slack, shift, SS (ps)          +4,560.6
hold slack, shift, SS / TT / FF (ps) +10.1 / +6.7 / +2.4
clock latency, skew (ps)             276.1, 30.9
DRC violations, LVS                  0, pass
static drop                          1.85%
power (TT, workload)                 110.1 mW, 91.6 mW of it in macros
die, core (um2)                      40,285.5, 38,241.3
utilization after routing            57.5%
synthesized cells, placed cells      57,512, 70,082
==================================== ==========================

The project's own checks on the same layout passed: insertion delay at SS
307.6 ps and skew 42.7 ps over every register and macro clock pin (185.5 ps
and 26.6 ps at FF), the four-state reset simulation and the scan shift
through all 16 chains. The kit has no antenna rules, so antenna was not
judged. The static drop was computed with every M9 strap of the block as a
supply point, as a partition is fed by the grid above it; no bump plan was
given.
