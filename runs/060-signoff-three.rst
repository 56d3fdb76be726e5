.. ==========================================================================
.. 060-signoff-three.rst : sign-off of release 1.6 from a fresh clone
.. ==========================================================================

Run 060: sign-off of the three revisions from a fresh clone of 24e2e21
======================================================================

``make signoff`` ran in a fresh clone of 24e2e21 with nothing else on the
machine until the pair of the base and ECO revision had ended, and then
with the CI script beside the metal revision's run alone. It built the
three layouts from the committed files, ran every own check and signed off
each revision with its own configuration:

::

    SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xcc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record, and the check lines of each
revision are in ``060-signoff-xcc.txt``, ``060-signoff-xcc_eco.txt`` and
``060-signoff-xcc_metal.txt``. The figures are given in the table below.

============================= =========== =========== ===========
Figure                        xcc         xcc_eco     xcc_metal
============================= =========== =========== ===========
setup slack, func, SS (ps)    +51.6       +49.5       +23.1
hold slack, FF (ps)           +7.1        +11.8       +11.2
standard-cell power, TT (mW)  14.57       14.58       14.59
synth_cells                   54,051      54,051      53,967
placed cells                  68,972      69,047      69,047
clock slew (ps)               37.5        37.4        37.4
static IR drop                1.81%       1.81%       1.81%
coverage lines, branches      99.86%,     99.86%,     99.86%,
                              99.83%      99.83%      99.83%
mutants, all and control      28/30,      28/30,      28/30,
                              20/20       20/20       20/20
ECO cells added or moved      --          0.59%       --
metal cells changed           --          --          0
============================= =========== =========== ===========

Two mutants of the sign-off draw survive at every revision. Survivor 25 (a
victim key bit on clean installs) is the one proved unobservable in run
050. Survivor 27 is new: bit 11 of the S3 generation stuck at 0 in the
logout entry's generation compare. It changes the key only for a logout
entry of a login at CAM index 32 or above, and the pipeline model found
that while the LOGOUT is held its own key already parks the same replays
(run 056), so the bench sees no difference. No better test was written in
this release, and no proof was run for it; it stays open.
