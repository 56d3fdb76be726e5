.. ==========================================================================
.. 034-release-base.rst : the base's release run of release 1.2
.. ==========================================================================

Run 034: the base's release run
===============================

Run 032 left the base's release run unfinished: the out-of-memory killer
stopped it 23 minutes in. It was run again alone, with no other sign-off,
hand-off or flow run on the machine: ``make release-xcc``
(``signoff run signoff/xcc.toml --release -j 5``) in the clone of runs 031
to 033, pulled to 07514ed. The commits since 3658a55 changed only the run
records, the README, the verification document and the make include's
hand-off variables, none of them an input of the base's sign-off, and no
build step ran again. It compared with the ``runs/signoff.csv`` that run
031 recorded in that clone. It took 60 minutes and exited 0.

The verdict line::

  SIGNOFF PASS xcc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

The record check passed 18 of 18 items, every recorded figure within 2%
of run 031's. Setup slack (0.047548 ns), hold slack (0.012287 ns),
standard-cell power (13.948 mW), cell area, wire length and
``synth_cells`` (52,155) equal run 031's recorded values to the digits
that both give. The
check lines stand in ``runs/034-release-xcc.txt``.

With runs 032 and 034, the release runs of the three revisions have passed:
``xcc`` (29 passed), ``xcc_eco`` (30 passed) and ``xcc_metal`` (30 passed).
The base freezes nothing, so its frozen check does not apply: it has one
check fewer than the other two.
