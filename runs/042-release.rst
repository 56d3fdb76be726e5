.. ==========================================================================
.. 042-release.rst : release runs of the three revisions, release 1.3
.. ==========================================================================

Run 042: release runs of release 1.3
====================================

The release runs (``signoff run signoff/NAME.toml --release -j 7``) ran in
the clone of run 041 at commit 8646265, with no build step run again, and
compared with the ``runs/signoff.csv`` that run 041 had recorded there. To
keep two runs at a time on the machine, they were started by the targets
``make release-xcc``, ``make release-xcc_eco`` and ``make
release-xcc_metal`` rather than by ``make release``: the base's as soon as
run 041's base and ECO runs had ended (05:39 UTC, beside the metal
revision's recorded run), the ECO revision's after it, and the metal
revision's after ``make signoff`` had ended (06:37). All three had ended at
07:27.

The verdict lines::

  SIGNOFF PASS xcc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults
  SIGNOFF PASS xcc_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults
  SIGNOFF FAIL xcc_metal (not signed off): 26 passed; failed: bench,
  coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels,
  faults

The base and the ECO revision meet the release bars; their record checks
passed 18 of 18 and 19 of 19 items, with every figure equal to run 041's.
The metal revision does not: a release run takes the pending rows of
``freeze_cut`` as failures, so its bench, coverage, mutant and netlist
simulation checks failed on the same ranges as in run 041 (the RTL's
one-cycle difference in counting DONE and BUSY answers). Its other checks
passed, its record check 19 of 19 among them, and ``make release-xcc_metal``
exited 2. The metal revision therefore has no release in 1.3; its last
passing release run is that of release 1.2's whole-route patch (run 032).

The check lines stand in ``runs/042-release-xcc.txt``,
``runs/042-release-xcc_eco.txt`` and ``runs/042-release-xcc_metal.txt``
(the clone's build path shortened to build/). The memory of these runs is
given in run 041's record: the ECO and metal release runs together peaked
at 34.2 GB, the metal revision's recorded run beside the base's release
run at 42.0 GB.
