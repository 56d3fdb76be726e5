.. ==========================================================================
.. 017-handoff-views.rst : hand-off views of both revisions on the new base
.. ==========================================================================

Run 017: hand-off views of both revisions on the new base
=========================================================

The layouts of run 014 replace those of run 013, so ``make handoff`` and
``make check-handoff`` ran again, on eight threads, in the main work tree's
own build of the layouts (made by ``make finish views eco`` from commit
3b9ad35's files), whose base and ECO DEFs are byte for byte those that runs
015 and 016 signed off. They took 17.4 minutes, most of it in the
two sign-off extractions, run alone after the release runs. Each of
``build/handoff/xcc`` and ``build/handoff/xcc_eco`` holds the GDS, the LEF,
Liberty at SS, TT and FF (one session per corner, from that revision's own
functional constraints without the input driver), the netlist, sign-off's
SPEF at each corner, the constraints of both modes with the files they
read, a pin file and the checksums of all of them. The kit has one set of
extraction rules, so the three SPEF files of a revision are equal (one
checksum each).

Each view was read back once by the tool that consumes it, as in run 013.
The lines below are from ``build/handoff/readback.txt``::

  == xcc: LEF against build/flow/final.def
  ok    macro size 163.782 x 245.97 um equals the die
  ok    1238 of 1238 signal pins of the DEF have the LEF's layers and rectangles
  check_handoff lef: passed, 2 ok, 0 missed
  == xcc_eco: LEF against build/eco/final.def
  ok    macro size 163.782 x 245.97 um equals the die
  ok    1238 of 1238 signal pins of the DEF have the LEF's layers and rectangles
  check_handoff lef: passed, 2 ok, 0 missed
  == xcc: Liberty against the flat netlist
  ok    SS dma_mreq_valid   clock to output    Liberty    529.9 ps  flat    529.7 ps  difference   +0.2 ps
  ok    SS rx0_req_data[5]  setup at the input Liberty     -2.7 ps  flat     -2.7 ps  difference   +0.1 ps
  ok    SS tx0_rsp_valid    clock to output    Liberty    455.9 ps  flat    455.9 ps  difference   +0.0 ps
  ok    TT dma_mreq_valid   clock to output    Liberty    376.1 ps  flat    376.0 ps  difference   +0.1 ps
  ok    TT rx0_req_data[5]  setup at the input Liberty    -29.5 ps  flat    -29.6 ps  difference   +0.1 ps
  ok    TT tx0_rsp_valid    clock to output    Liberty    329.9 ps  flat    330.0 ps  difference   -0.1 ps
  ok    FF dma_mreq_valid   clock to output    Liberty    290.5 ps  flat    290.5 ps  difference   +0.0 ps
  ok    FF rx0_req_data[5]  setup at the input Liberty    -42.3 ps  flat    -42.3 ps  difference   +0.0 ps
  ok    FF tx0_rsp_valid    clock to output    Liberty    260.2 ps  flat    260.2 ps  difference   +0.0 ps
  ok    tolerance 5.0 ps
  check_handoff arcs: passed, 10 ok, 0 missed
  == xcc_eco: Liberty against the flat netlist
  ok    SS dma_mreq_valid   clock to output    Liberty    602.6 ps  flat    601.9 ps  difference   +0.7 ps
  ok    SS rx0_req_data[5]  setup at the input Liberty     -2.7 ps  flat     -2.6 ps  difference   +0.0 ps
  ok    SS tx0_rsp_valid    clock to output    Liberty    456.1 ps  flat    456.1 ps  difference   +0.0 ps
  ok    TT dma_mreq_valid   clock to output    Liberty    421.1 ps  flat    420.7 ps  difference   +0.4 ps
  ok    TT rx0_req_data[5]  setup at the input Liberty    -29.5 ps  flat    -29.5 ps  difference   +0.0 ps
  ok    TT tx0_rsp_valid    clock to output    Liberty    330.1 ps  flat    330.2 ps  difference   -0.1 ps
  ok    FF dma_mreq_valid   clock to output    Liberty    319.6 ps  flat    319.2 ps  difference   +0.4 ps
  ok    FF rx0_req_data[5]  setup at the input Liberty    -42.3 ps  flat    -42.3 ps  difference   +0.0 ps
  ok    FF tx0_rsp_valid    clock to output    Liberty    260.4 ps  flat    260.4 ps  difference   +0.0 ps
  ok    tolerance 5.0 ps
  check_handoff arcs: passed, 10 ok, 0 missed
  == pin files, xcc against xcc_eco
  ok    331 of 331 dma_ ports differ
  ok    907 of 907 other ports unchanged
  check_handoff pins: passed, 2 ok, 0 missed

``make test-handoff-checks`` then showed each read-back failing on its
planted fault on these views: a LEF with ``tx0_rsp_valid`` moved by 0.288
um, the FF Liberty in place of the SS one (the output arc differs by
-239.2 ps), and an ECO pin file with ``tx0_rsp_valid`` moved. On the same
builds, ``make test-own-checks`` saw the base's clock tree, SLVT, reset and
scan checks fail on their 4 planted faults, and ``make test-eco-checks``
saw the ECO's checks fail on all 10 of theirs, the goal's base count among
them.

Not read back: hold and minimum arcs, the shift mode (which has no timing
model), and the GDS beyond its checksum. The timing models carry no input
budget, so the ECO's 52% receive budget stands in its constraints alone.
None of the views is committed.
