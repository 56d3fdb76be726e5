.. ==========================================================================
.. 032-release.rst : release runs of release 1.2
.. ==========================================================================

Run 032: release runs of the three revisions
============================================

The release runs (``signoff run signoff/NAME.toml --release -j 5``) ran in
the clone of run 031, against the ``runs/signoff.csv`` that run 031 had
recorded there: ``make release-xcc release-xcc_eco`` side by side from
21:57, and ``make release-xcc_metal`` from 22:04, once the metal revision's
recorded run had ended. The hand-off views of run 033 were built beside
them.

The verdict lines::

  SIGNOFF PASS xcc_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults
  SIGNOFF PASS xcc_metal: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

Both passed the release bars with nothing open, and their record checks
passed 19 of 19 and 19 of 19 items: every recorded figure within 2% of run
031's. The check lines are in ``runs/032-release-xcc_eco.txt`` and
``runs/032-release-xcc_metal.txt``.

The base's release run did not end. About 23 minutes in, while the
hand-off's parasitics run of the metal revision ran beside the three
release runs, the kernel's out-of-memory killer stopped it (its sign-off
process, 6.5 GB); its make target exited 2 with 13 checks passed and none
failed (``runs/032-release-xcc.txt``). It was not run again before this
release was handed over, so the base's release bar is not met and stays
open. The base's recorded run of run 031 passed every check with the same
build.
