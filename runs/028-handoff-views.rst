.. ==========================================================================
.. 028-handoff-views.rst : hand-off views of release 1.1
.. ==========================================================================

Run 028: hand-off views of release 1.1
======================================

``make handoff check-handoff test-handoff-checks`` ran in the fresh clone
of runs 026 and 027 (commit 505cccd), on its builds, after the release
runs, and exited 0 after 16 minutes. Each of ``build/handoff/xcc`` and
``build/handoff/xcc_eco`` holds the GDS, the LEF, Liberty at SS, TT and FF
(one session per corner, from that revision's own functional constraints
without the input driver), the netlist, sign-off's SPEF at each corner,
the constraints of both modes with the files they read, a pin file and the
checksums of all of them. The kit has one set of extraction rules, so the
three SPEF files of a revision are equal.

Each view was read back by the tool that consumes it, with these results:

* LEF against the final DEF: the macro size equals the die, and 1,238 of
  1,238 signal pins have the LEF's layers and rectangles, in both
  revisions.
* Liberty against flat timing of the netlist with its SPEF, at SS, TT and
  FF, on a clock-to-output arc of the DMA and transmit ports and a setup
  arc of a receive input: every arc within 0.4 ps (tolerance 5 ps). The
  base's SS arcs::

    ok    SS dma_mreq_valid   clock to output    Liberty    565.1 ps  flat    565.1 ps  difference   +0.0 ps
    ok    SS rx0_req_data[5]  setup at the input Liberty    -55.2 ps  flat    -55.2 ps  difference   +0.0 ps
    ok    SS tx0_rsp_valid    clock to output    Liberty    615.3 ps  flat    615.2 ps  difference   +0.1 ps

* Pin files: the 331 ``dma_`` ports differ between the revisions and the
  907 other ports are unchanged.

``make test-handoff-checks`` planted one fault for each read-back, and each
was caught: a LEF pin moved, the fast corner's Liberty given as the slow
one (the clock-to-output arc off by 259.6 ps), and a transmit pin moved in
the ECO's pin file.

The clock-to-output arcs are longer than release 1.0's (565 against 530 ps
at SS on ``dma_mreq_valid``), because the tree's latency grew with the
gates in front of the registers; the ports' budgets are met at sign-off
(runs 026 and 027).
