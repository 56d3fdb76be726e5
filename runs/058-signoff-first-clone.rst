.. ==========================================================================
.. 058-signoff-first-clone.rst : first fresh-clone sign-off of the mend
.. ==========================================================================

Run 058: first sign-off from a fresh clone, and the metal revision's misses
============================================================================

``make signoff`` ran in a fresh clone of a4d7e42, the layouts of run 057.
The base was signed off; the metal revision was not, and the ECO revision's
run was stopped by the kernel for memory.

=========== ============================================================== 
Revision    Result
=========== ==============================================================
xcc         ``SIGNOFF PASS xcc: 28 passed``; setup +51.6 ps, hold +7.1 ps,
            synth_cells 54,051
xcc_eco     stopped by the kernel for memory at 17:52, when the CI script
            had been started beside the sign-off pair for five minutes;
            no verdict
xcc_metal   ``SIGNOFF FAIL xcc_metal (not signed off): 25 passed; failed:
            gatesim, equiv, rtl, slack``
=========== ==============================================================

The metal revision's lines:

::

    fail setup/func/SS: -0.054211 ns (at least 0), spare_16_flop/QN to u_csr.misses[31]$_SDFF_PP0_/D; 5 of 30631 endpoints miss
    fail registers: 32 of 13931 registers' next states differ from the synthesised netlist: u_csr.busies[0], u_csr.busies[10], ...
    fail final/test=freeze: fails from seed1, seed2, seed3, ones: ... register 07 read 00000004, expected 00000000

Equivalence. The BUSIES event register of the new netlist feeds its counter
logic directly and a hold buffer to the scan chain. The patch took that
buffer for the one ahead of the loads and put the NAND2 of the later
register and FREEZE in front of the scan path, so the counter saw the event
ungated and a cycle early, which the netlist runs of freeze, freeze_cut and
freeze_reset also caught. The buffer case now needs the loads behind the
buffer; otherwise the NAND2 drives the register's old net, and a buffer
that feeds only scan inputs moves with the register.

Setup. The MISSES counter shared the ABORTS counter's FREEZE copy 16.5 um
away, whose inverter had to come from a cluster 30 um further, since the
nearer clusters' inverters were in use: -54 ps at the top of the 32-bit
carry. The read load, late in the cycle, passed five spare gates from four
clusters: -12 ps. Trials on the main build with ``signoff --only
slack,equiv,electrical,frozen`` gave, in turn:

=================================================== ==========
Form                                                Setup, SS
=================================================== ==========
shared copy, inverter 30 um away (this run)         -54.2 ps
own copies, read terms apart                        -38.5 ps
copies load the complement (no inverter)            -49.6 ps
OR2 taken first, its copy in the same cluster       -51.1 ps
copies shared only within one polarity              +22.9 ps
=================================================== ==========

In the fourth form the MISSES counter shared a copy of the HITS counter,
which holds the other polarity, so its inverter came back.

Wiring. With the new spares the router moved the wires of unchanged nets
beside new routes in three trials, each time with a via45 jog on M5 (nets
net16862, _054797_ and net15639, _002727_), which the frozen check and the
GDS comparison caught. The stage now asks the router to keep the wires of
every net that it does not route, and holds those whose wire stays at or
below M4 there. The last form has no change above M4 in the DEF, and the GDS
comparison passes (760e16a). Run 059 signed off the base and the ECO
revision from a fresh clone of it, and run 060 all three after one more
mend.
