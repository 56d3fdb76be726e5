.. ==========================================================================
.. 004-early-signoff.rst : early sign-off of the placed design
.. ==========================================================================

Run 004: early sign-off of the placed design
============================================

``signoff run signoff/xcc.toml --early build/flow/placed.def`` judged the
constraints and taps of the placement of run 002 (RTL of commit 8c12132).
With the sign-off configuration as it stood, with no ``[[mode]]`` entries,
only the functional SDC was read, and two checks failed::

  FAIL  constrained  11 of 12 items passed
        fail held: 1 resets or [[inserted]] enables keep one value in every
        mode (free them, or add the other [[mode]]): scan_en
  FAIL  sdc          11 of 12 items passed
        fail unmatched: [[timing.port]] shift matches no mode

A copy of the same configuration with the two modes added (``func`` with
``constraints/xcc_func.sdc`` and ``shift`` with ``constraints/xcc_shift.sdc``)
passed every check that an early run makes, in 4 min 24 s.

The two configurations gave the results below.

=============== ================= =================
Check           Without modes     func and shift
=============== ================= =================
lock            pass              pass
placement       pass (taps)       pass (taps)
exceptions      pass              pass
constrained     fail (scan_en)    pass
sdc             fail (shift)      pass
verdict         SIGNOFF FAIL      SIGNOFF PARTIAL
=============== ================= =================

An early run during the flow's bring-up failed the sdc check because an
early check derate of 0.90 on the SRAMs eased their hold checks. The SDC now
derates only their late checks, by 1.10.

Not judged by an early run: slack, clock tree, parasitics, routing and
everything after placement.
