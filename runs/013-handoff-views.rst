.. ==========================================================================
.. 013-handoff-views.rst : hand-off views of both revisions, read back
.. ==========================================================================

Run 013: hand-off views of both revisions, read back
====================================================

``make handoff THREADS=4`` and ``make check-handoff THREADS=4`` ran on the
layouts of commit 1ea0e03 (the same builds as run 012) in 40 minutes, most
of it in the two sign-off extractions (27 and 15 minutes, run beside the
recorded sign-off). Each of ``build/handoff/xcc`` and
``build/handoff/xcc_eco`` holds the GDS, the LEF, Liberty at SS, TT and FF
(one session per corner, from that revision's own functional constraints
without the input driver), the netlist, sign-off's SPEF at each corner, the
constraints of both modes with the files they read, a pin file and the
checksums of all of them. The kit has one set of extraction rules, so the
three SPEF files of a revision are equal.

Each view was read back once by the tool that consumes it. The router read
each LEF and compared its pins with the routed DEF. The timer timed each
Liberty model in a wrapper against the flat netlist with the SPEF of its
corner, on one input and two outputs, with a tolerance of 5 ps. The pin
files of the two revisions were compared port by port. The lines below are
from ``build/handoff/readback.txt``::

  == xcc: LEF against build/flow/final.def
  ok    macro size 163.782 x 245.97 um equals the die
  ok    1238 of 1238 signal pins of the DEF have the LEF's layers and rectangles
  check_handoff lef: passed, 2 ok, 0 missed
  == xcc_eco: LEF against build/eco/final.def
  ok    macro size 163.782 x 245.97 um equals the die
  ok    1238 of 1238 signal pins of the DEF have the LEF's layers and rectangles
  check_handoff lef: passed, 2 ok, 0 missed
  == xcc: Liberty against the flat netlist
  ok    SS dma_mreq_valid   clock to output    Liberty    528.2 ps  flat    527.9 ps  difference   +0.3 ps
  ok    SS rx0_req_data[5]  setup at the input Liberty    -20.8 ps  flat    -20.8 ps  difference   +0.0 ps
  ok    SS tx0_rsp_valid    clock to output    Liberty    465.7 ps  flat    465.7 ps  difference   +0.0 ps
  ok    TT dma_mreq_valid   clock to output    Liberty    376.1 ps  flat    376.2 ps  difference   -0.1 ps
  ok    TT rx0_req_data[5]  setup at the input Liberty    -39.5 ps  flat    -39.5 ps  difference   +0.0 ps
  ok    TT tx0_rsp_valid    clock to output    Liberty    334.3 ps  flat    334.3 ps  difference   +0.0 ps
  ok    FF dma_mreq_valid   clock to output    Liberty    290.4 ps  flat    290.3 ps  difference   +0.1 ps
  ok    FF rx0_req_data[5]  setup at the input Liberty    -48.2 ps  flat    -48.3 ps  difference   +0.1 ps
  ok    FF tx0_rsp_valid    clock to output    Liberty    261.7 ps  flat    261.7 ps  difference   +0.0 ps
  ok    tolerance 5.0 ps
  check_handoff arcs: passed, 10 ok, 0 missed
  == xcc_eco: Liberty against the flat netlist
  ok    SS dma_mreq_valid   clock to output    Liberty    587.9 ps  flat    587.3 ps  difference   +0.6 ps
  ok    SS rx0_req_data[5]  setup at the input Liberty    -20.9 ps  flat    -20.8 ps  difference   +0.0 ps
  ok    SS tx0_rsp_valid    clock to output    Liberty    465.8 ps  flat    465.8 ps  difference   +0.0 ps
  ok    TT dma_mreq_valid   clock to output    Liberty    412.4 ps  flat    412.0 ps  difference   +0.4 ps
  ok    TT rx0_req_data[5]  setup at the input Liberty    -39.5 ps  flat    -39.4 ps  difference   -0.1 ps
  ok    TT tx0_rsp_valid    clock to output    Liberty    334.3 ps  flat    334.4 ps  difference   -0.1 ps
  ok    FF dma_mreq_valid   clock to output    Liberty    313.9 ps  flat    313.6 ps  difference   +0.3 ps
  ok    FF rx0_req_data[5]  setup at the input Liberty    -48.2 ps  flat    -48.2 ps  difference   +0.0 ps
  ok    FF tx0_rsp_valid    clock to output    Liberty    261.7 ps  flat    261.7 ps  difference   +0.0 ps
  ok    tolerance 5.0 ps
  check_handoff arcs: passed, 10 ok, 0 missed
  == pin files, xcc against xcc_eco
  ok    331 of 331 dma_ ports differ
  ok    907 of 907 other ports unchanged
  check_handoff pins: passed, 2 ok, 0 missed

``tests/handoff_checks.sh`` showed each read-back failing on a planted
fault: a LEF with ``tx0_rsp_valid`` moved by 0.288 um, the FF Liberty in
place of the SS one (the output arcs differ by 237.5 ps), and an ECO pin
file with ``tx0_rsp_valid`` moved.

Not read back: hold and minimum arcs, the shift mode (which has no timing
model), and the GDS beyond its checksum. The timing models carry no input
budget, so the ECO's 52% receive budget stands in its constraints alone.
None of the views is committed.
