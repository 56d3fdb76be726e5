.. ==========================================================================
.. 062-handoff-views.rst : hand-off views of release 1.6, read back
.. ==========================================================================

Run 062: hand-off views of the three revisions, read back
=========================================================

``make handoff test-handoff-checks`` and ``make check-handoff`` ran in the
clone of run 060 (24e2e21), beside the metal revision's release run. The
views of each revision (GDS, LEF, netlist, Liberty and SPEF at SS, TT and
FF, pin table, constraints) were built from the final databases of run
060, whose DEFs are byte for byte those of the main checkout's build
(SHA-256 b1217161, fdaf6922, 85218463 for base, ECO and metal).

The read-back gave, for each revision: LEF pins 1238 of 1238 with the
DEF's layers and rectangles and the macro size equal to the die; Liberty
arcs within 0.7 ps of flat timing at SS, TT and FF (tolerance 5 ps); the
pin tables of base and ECO differ in the ``dma_`` ports only, and those of
ECO and metal are identical. The four planted faults (a moved LEF pin, a
Liberty of the wrong corner, a moved tx pin, a moved metal-revision pin)
were each caught. The lines are in ``062-handoff-readback.txt``.
