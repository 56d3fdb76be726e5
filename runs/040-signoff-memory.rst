.. ==========================================================================
.. 040-signoff-memory.rst : make signoff from a fresh clone, three side by side
.. ==========================================================================

Run 040: make signoff from a fresh clone, three sign-off runs side by side
===========================================================================

``make signoff`` ran in a fresh clone of main at commit a5349ea, with
build/ a link to an empty folder, to give release 1.3 its figures and to
measure the memory that the target needs (review finding 3.3 of release
1.2). At that commit the target started the recorded sign-off runs of the
three revisions side by side, at five cores each. A sampler wrote the
machine's used memory every 20 seconds.

Build
-----

The synthesis of both revisions, the base's flow, its views, the ECO stage
and the metal wiring stage ran first. The three final DEFs were byte for
byte those of the main checkout at the same design commit (SHA-256
beginning 94e67c1f for the base, 4a820855 for the ECO revision and
e507eb8f for the metal revision).

Memory
------

The three sign-off runs together rose to 46.7 GB of the machine's 47 GB
about fifteen minutes after they started. The kernel's out-of-memory
killer then stopped the base's run; its log ends after the crossings
check, with no verdict. The other two runs went on, and the next sample
read 32.09 GB with those two alone.

The machine was shut down before the other two runs ended, so their
verdicts, the sampler's log and the build folder were lost with it; no
figure of this run other than those above is used anywhere. Release 1.2's
remark that three runs side by side used up to 38 GB (run 031) no longer
holds for this release's three revisions.

Change
------

Commit 8646265 makes ``make signoff`` and ``make release`` run two sign-off
runs at a time on seven cores each, and the third once one of the two has
ended (``SIGNOFF_JOBS`` and ``SIGNOFF_CORES`` in the Makefile). Run 041
repeats the fresh-clone ``make signoff`` at that commit and measures the
memory of two runs at a time with the sampler from start to end.
