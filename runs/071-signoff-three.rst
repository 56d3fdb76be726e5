.. ==========================================================================
.. 071-signoff-three.rst : make signoff with the bench of victim_refetch
.. ==========================================================================

Run 071: make signoff with the bench of victim_refetch
======================================================

The three revisions were built on a new machine in a fresh clone of
52d22d8 (release 1.7's RTL and flow), which was then brought to de4f4cb,
whose commits change the testbench, the fault tests and the documents
only, and ``make signoff`` ran there. The builds are byte for byte those of
run 067 (final DEFs 256b4761, a9a8d92d and 2b067d66), so no build step ran
again. The three revisions were signed off two at a time, each with
``--record``, followed by the own checks of each.

::

    SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xcc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed: the floorplan check, the clock tree at SS, TT and
FF, the SLVT share, the reset-X and scan shift simulations of each
revision, the ECO checks and budget, and the metal revision's GDS
comparison. The ``runs/signoff.csv`` that the run wrote is identical to the
committed one of run 067. The summary lines of each sign-off are in
``071-signoff-xcc.txt``, ``071-signoff-xcc_eco.txt`` and
``071-signoff-xcc_metal.txt``.

Every figure of the table of run 067 came out the same. The bench, now
with ``victim_refetch`` at the end of the misses run, passed 16 of 16
items at each revision, with mutants 28 of 30 and 20 of 20 (survivors 25
and 27, as before) and coverage of 99.86% of lines and 99.83% of
branches. The victim key kept after the evict is not a mutant of the
sign-off draw; run 070 shows that the bench catches it.
