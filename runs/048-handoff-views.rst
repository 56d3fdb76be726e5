.. ==========================================================================
.. 048-handoff-views.rst : hand-off views of release 1.4, rebuilt and read back
.. ==========================================================================

Run 048: hand-off views of release 1.4, rebuilt and read back
=============================================================

``make handoff``, ``make check-handoff`` and ``make test-handoff-checks``
ran in the clone of runs 046 and 047 at commit d9155b4, from 19:44 to 19:57
UTC on 2026-12-22, eight threads, while the metal revision's release run
was ending. Each target exited 0. The timing views were written one corner
per session (SS, TT, FF), from the SPEF that sign-off's parasitics step
extracted for each revision. ``runs/048-handoff-sha256.txt`` lists the
SHA-256 of every file of the three folders.

Against run 043, the base's and the ECO revision's LEF, netlist, Liberty,
SDC and pin files are byte for byte the same. Their SPEF files differ, and
carry the time of writing in their ``*DATE`` line. Their GDS files differ
as well; they were not compared by content here, while sign-off's DRC and
LVS of run 046 passed on them. Every view of the metal revision is new,
since its layout is that of run 045.

Read-back
---------

``runs/048-handoff-readback.txt`` holds the read-back's output (build paths
shortened).

* LEF: 1238 of 1238 signal pins of each revision's DEF have the LEF's
  layers and rectangles, and each macro's size equals the die (163.782 x
  245.97 um).
* Liberty against the flat netlist with its SPEF, at SS, TT and FF, on one
  input and two output paths: every arc within 0.2 ps (tolerance 5.0 ps) in
  each revision.
* Pin files: the base against the ECO revision differ in the 331 ``dma_``
  ports and in no other of the 907; the ECO against the metal revision are
  identical, 1238 of 1238.
* Planted faults (``make test-handoff-checks``): 4 of 4 caught (a LEF pin
  moved, a Liberty of the wrong corner, a transmit pin moved, a metal pin
  moved).

Not run
-------

The views were read back by the project's own read-back only; no sign-off
check reads them.
