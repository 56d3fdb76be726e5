.. ==========================================================================
.. 039-freeze-cut.rst : FREEZE checked at the cycle, revision 2
.. ==========================================================================

Run 039: FREEZE checked at the cycle, and the RTL a cycle off for answers
=========================================================================

The bench of release 1.2 set FREEZE only with no event in flight, so the
cycle at which the four counters stop and resume was not checked. Two runs
were added, ``freeze_cut`` and ``freeze_reset``, with the window of a
CONTROL write now given in the interface document (section 6.3). The bench
derives, from the events that it logged at the ports and the value that
each counter froze at, the range of cut cycles that each counter admits,
and requires the four ranges and the window to share a cycle. The method,
the traffic and every figure stand in the verification document, section
9; this record gives the outcome.

Outcome
-------

At revision 1 both runs pass, and check that nothing is frozen. At
revision 2 ``freeze_reset`` passes and ``freeze_cut`` fails::

   ERROR [freeze_cut] cycle 19780: FREEZE set: the four counters and the window
   share no cycle (HITS 8071 to 8072, MISSES 8071 to 8071, ABORTS 8071 to 8071,
   BUSIES 8072 to 8073, window 8071 to 8073)

The RTL counts a DONE or BUSY answer through ``hit_seen`` and ``busy_seen``,
which load at the same edge as the port's ``rsp_valid``, so an answer at
the ports in cycle t counts if FREEZE is 0 in cycle t. The interface
counts an event of cycle t if FREEZE is 0 in cycle t + 1, as the fetches
and abort records are counted. The same ranges, ten cycles later, come from
the metal revision's routed netlist. The issue of this release asks for the
difference to be reported and for no RTL or layout change, so the run stays
in the bench as a listed miss, and ``signoff/pending`` holds it open with
the coverage and mutant checks of revision 2 that it stops.

The following table gives the runs of this record. Each was made in the
work tree of the bench's branch or in the main checkout, as named.

===================================================== ==============================================
Command                                               Result
===================================================== ==============================================
``signoff run signoff/xcc.toml --only                 ``SIGNOFF PARTIAL``, 4 passed (lock not
lock,design,bench,coverage,mutants`` (branch)         applicable there); 12 of 12 runs, 22.9 s;
                                                      lines 99.85%, branches 99.83%; mutants 29 of
                                                      30 and 20 of 20
``make bench-signoff`` (main checkout, bench of      ``SIGNOFF PARTIAL xcc (not signed off): 5
a5349ea)                                              passed``; bench 16 of 16, mutant 24 survives
                                                      as in section 6.2 of the verification document
``make bench-signoff-rev2`` (main checkout, bench of  ``SIGNOFF PARTIAL xcc_metal (not signed off):
a5349ea, with the pending rows)                       2 passed; open: bench, coverage, mutants``
``tests/freeze_mutants.sh`` (branch)                  20 of 20 mutants caught (M1 to M4, H1 to H16),
                                                      29 minutes; ``SURVIVED unchanged_rtl`` and
                                                      exit 1 on a patch that changes nothing
``make sim-bench-on NETLIST=build/metal/final.v``     11 of 12 runs pass, ``freeze_cut`` fails as on
(branch, the metal netlist of release 1.2)            the RTL; a copy with the MISSES flop a cycle
                                                      late changes the ranges, a copy whose BUSIES
                                                      flop takes no write fails three runs
===================================================== ==============================================

Mutant M1 (MISSES' FREEZE a cycle late) and the late netlist copy are
caught only because they change the ranges of a run that already fails;
with the RTL counting answers as the interface states, both would fail it
outright. The sign-off's gatesim check runs both new runs on the
synthesized and routed netlists in run 040.
