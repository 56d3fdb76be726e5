.. ==========================================================================
.. 009-slew-margin-signoff.rst : slew margin and the recorded sign-off
.. ==========================================================================

Run 009: slew margin and the recorded sign-off
==============================================

Run 008 (the layout with port buffers kept and a 15 ps hold margin)
passed every check of substance but one::

  FAIL  electrical   fail slew/func/SS: 4 pins over; worst _072448_/B2
                     0.3221 ns (at most 0.32), _072358_/A2 0.3221 ns

The four pins hang on the QN outputs of two fill-beat flops in the miss
buffer (``u_miss.g_beat[0]`` and ``[1]``, ``stored_beat[21]``), SDFHx1
cells that each drive four or five gates. The flow's slew repair aimed at
Liberty's limit exactly, so nets that met it on global-route parasitics
could end a few ps over after extraction. ``flow/config.mk`` now sets
``SLEW_MARGIN = 10``, and the rebuilt layout was signed off with
``--record``, which wrote ``runs/signoff.csv``.

Every check passed on it. The run still ends in a failure, because
``signoff/pending`` lists the slew items and the record, under which
nothing fails any more::

  FAIL  electrical   fail pending/slew/func/SS: nothing fails under the
                     pending row xcc:electrical:slew/func/SS: remove the row
  FAIL  record       fail pending/*: nothing fails under the pending row
                     xcc:record: remove the row
  SIGNOFF FAIL xcc (not signed off): 27 passed; failed: electrical, record

The check lines are kept in ``runs/009-signoff-summary.txt``. The
configuration was a copy of ``signoff/xcc.toml`` with ``[files]`` and the
``[[allow]]`` entry of the 20 reserved request bits added.

The figures of runs 008 and 009 compare as follows, all from sign-off
except the last four rows, which come from the project's own scripts.

==================================== ======================== ========================
Figure                               Run 008                  Run 009
==================================== ======================== ========================
slew margin of the repairs           0                        10%
pins over the slew limit at SS       4                        0
worst setup, func SS / TT / FF (ps)  +73.8 / +199.2 / +261.7  +33.7 / +174.2 / +249.7
worst hold, func SS / TT / FF (ps)   +10.1 / +6.7 / +2.4      +35.3 / +23.2 / +8.6
clock latency / skew at SS (ps)      276.1 / 30.9             274.3 / 42.9
clock slew at TT (ps)                38.5                     50.1
static drop (%)                      1.85                     1.86
power at TT (mW)                     110.1                    110.0
placed cells                         70,082                   72,315
insertion / skew at SS, own (ps)     307.6 / 42.7             314.8 / 47.4
insertion / skew at FF, own (ps)     185.5 / 26.6             196.6 / 34.4
SLVT share of the final netlist      8.26%                    5.29%
reset and scan shift simulations     pass                     pass
==================================== ======================== ========================

Both runs had no router marker and no DRC marker beyond the stock ones.
The slack figures rest on the SRAMs' typical-only views, which sign-off
derates by 10%, so they are estimates. Not run: the ECO revision, which
starts from this database.
