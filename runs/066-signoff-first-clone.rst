.. ==========================================================================
.. 066-signoff-first-clone.rst : make signoff in a fresh clone of 380e6f0
.. ==========================================================================

Run 066: make signoff in a fresh clone of 380e6f0
=================================================

``make signoff`` rebuilt the three revisions in a fresh clone of 380e6f0 and
signed them off two at a time. The builds were byte for byte those of the
main checkout in run 065 (final DEFs 256b4761, a9a8d92d and cc3bbd70).

::

    SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xcc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks of the base and the ECO revision passed. The metal
revision's scan shift simulation failed, and ``make signoff`` stopped
there::

    ERROR: scripts/scan_shift_tb.sv:143: scan_shift: chain 5 of 919 flops: 53 of 260 bits wrong at scan_out
    scan_shift: 16 chains shifted for 1179 cycles, longest 923 flops

Cause. Chain 5's order was unchanged, and every SI of it traced back to the
previous flop's QN, but through an OR2 at one stage: the QN of
``u_csr.abort_seen`` reaches its counter logic through an inverter (a
repair's ``rebuffer5077``) that also drives an inverter pair to the SI of
``u_login.prev_epoch[9]``, the next flop of the chain. The patch's search
for the event's logic loads took any inverter as a logic load, so the
FREEZE OR2 went in ahead of it, and in scan shift that stage took the OR of
its predecessor and the FREEZE flop's shifted value: about one bit in four
wrong. Sign-off's checks passed, since the functional netlist is right with
scan enable low.

Mend (f654bc1): the load search leaves out buffers and inverters that lead
to scan inputs alone, and the scan branches behind an inverter that also
drives logic are driven from a spare inverter on the ungated event
(``abort_scan_n``). The metal revision then used 35 spares with 124 pin
changes on 77 nets, and its clock tree, SLVT, reset-X, scan shift and GDS
comparison checks passed in the main checkout.

Figures of this run, base / ECO / metal: setup at SS +57.4 / +41.6 / +5.5
ps; hold at FF +9.4 / +9.7 / +10.4 ps; standard-cell power at TT 14.52 /
14.53 / 14.55 mW; synth_cells 53,987 / 53,987 / 53,530; mutants 28 of 30 and
20 of 20 at each; lines and branches 99.86% and 99.83%. The whole sign-off
of the mended metal patch, with the other two, is run 067.
