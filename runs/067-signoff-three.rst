.. ==========================================================================
.. 067-signoff-three.rst : make signoff in a fresh clone of f654bc1
.. ==========================================================================

Run 067: make signoff in a fresh clone of f654bc1
=================================================

``make signoff`` rebuilt the three revisions in a fresh clone of f654bc1
(the metal patch's scan-branch mend of run 066 on the flow of run 065) and
signed them off two at a time, each with ``--record``, followed by the own
checks of each. The base and ECO builds are byte for byte those of run 066
(final DEFs 256b4761 and a9a8d92d); the metal revision's final DEF is
2b067d66.

::

    SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xcc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed: the floorplan check, the clock tree at SS, TT and
FF, the SLVT share, the reset-X and scan shift simulations of each
revision, the ECO checks and budget, and the metal revision's GDS
comparison on M2 to M4 and V1 to V3. ``runs/signoff.csv`` is this run's.
The summary lines of each sign-off are in ``067-signoff-xcc.txt``,
``067-signoff-xcc_eco.txt`` and ``067-signoff-xcc_metal.txt``.

=============================== ============== ============== ==============
Figure                          xcc            xcc_eco        xcc_metal
=============================== ============== ============== ==============
setup slack, func, SS (ps)      +57.4          +41.6          +3.6
hold slack, both modes, FF (ps) +9.4           +9.7           +10.1
std-cell power, TT (mW)         14.52          14.53          14.55
synth_cells                     53,987         53,987         53,530
placed standard cells           68,720         68,760         68,760
ECO cells added or moved        --             0.54%          --
insertion / skew core_clk SS    324.7 / 53.8   324.7 / 53.7   325.1 / 54.1
insertion / skew core_clk TT    236.6 / 41.0   236.6 / 40.9   236.6 / 40.9
insertion / skew core_clk FF    192.2 / 36.8   192.2 / 36.7   192.2 / 36.7
clock slew at registers, TT     39.3 ps        39.1 ps        39.4 ps
SLVT share                      7.65%          7.75%          7.75%
static IR drop (worse rail)     1.77%          1.77%          1.77%
mutants (all, control)          28/30, 20/20   28/30, 20/20   28/30, 20/20
lines, branches                 99.86, 99.83%  99.86, 99.83%  99.86, 99.83%
netlist simulation              24/24          24/24          24/24
=============================== ============== ============== ==============

The two surviving mutants are those of release 1.6: 25 (a victim key bit on
clean installs) and 27 (bit 11 of the S3 generation in the logout entry's
generation compare). The metal revision's setup slack is the thinnest: the
late BUSY flop's path to ``busies[31]``.
