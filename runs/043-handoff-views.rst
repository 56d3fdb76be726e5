.. ==========================================================================
.. 043-handoff-views.rst : hand-off views of release 1.3, rebuilt and read back
.. ==========================================================================

Run 043: hand-off views of release 1.3, rebuilt and read back
=============================================================

``make handoff``, ``make check-handoff`` and ``make test-handoff-checks``
ran in a fresh clone of main at commit 22f851b (the design and flow of
8646265; the commits after it change run records only), with build/ a link
to an empty folder, from 14:12 to 14:38 UTC on 2026-12-22, eight threads.
The machine of runs 041 and 042 had been replaced, so the three revisions
were built again from the RTL before their views were written. Each
target exited 0.

Build
-----

The three final DEFs are byte for byte those of runs 040 and 041 (SHA-256
beginning 94e67c1f for the base, 4a820855 for the ECO revision and
e507eb8f for the metal revision). The base's and the ECO revision's layouts
are therefore release 1.2's; the metal revision's is the kept-route wiring
of run 037. The timing views were written one corner per session (SS, TT,
FF), from the SPEF that sign-off's parasitics step extracted for each
revision. ``runs/043-handoff-sha256.txt`` lists the SHA-256 of every file
of the three folders.

Read-back
---------

``runs/043-handoff-readback.txt`` holds the read-back's output (build paths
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
  moved), and the planted overflow table that is cut off fails the overflow
  check; the target ended ``7 passed, 0 failed``.

Not run
-------

The views were read back by the project's own read-back only; no sign-off
check reads them.
