.. ==========================================================================
.. 014-global-route-no-overflow.rst : the base's global route without overflow
.. ==========================================================================

Run 014: the base's global route without overflow
=================================================

Run 010 left the base's global route ten tracks over the adjusted capacity,
on ten gcell edges (``runs/010-congestion-after.png``). Nine lay on M6 over
the east regfile column and the west directory SRAM, and one on M5. The
router's congestion report gave each edge's capacity and use: on eight of
the nine M6 edges the capacity was one or two tracks and the use one more,
in gcell rows that an M6 strap pair of the grid (two 0.288 um straps, 0.096
um apart, every 5.4 um) covers but for one or two tracks.

Cause
-----

Over the macros M1 to M4 are blocked, so M6 is the only horizontal layer
below M7 there. The router takes the straps and via stacks off a layer's
tracks first, and then keeps the layer adjustment's share of what is left
for the detailed router. Run 010's flow kept a fifth of M6. In a gcell row
under a strap pair, with one or two free tracks, the kept share rounds the
capacity down to one or none: the router's resource table showed M6 reduced
by 23.15% for an adjustment of 20%. The share is meant for pin access and
the vias that reach the pins, and no cell or macro pin lies on M6.

Change
------

``flow/fastroute.tcl`` keeps no share of M6 at global route; M2 to M5 and
M7 keep a quarter as before. The floorplan, grid, regions and placement
settings are those of run 010. The placer reads the same settings for its
routability passes, so the whole flow was rebuilt from synthesis (``make
finish`` on eight threads, commit e97d500, in a scratch work tree) and
judged at global route first.

Result
------

The global-route stage ended with no overflow, after its first routes, its
design repair and its timing repair; the router wrote no congestion report,
which it writes only for edges over capacity. Its table by layer::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
  M2        699679   106527     15.23%         0 /  0 /  0
  M3       1015786   309913     30.51%         0 /  0 /  0
  M4        749747   221644     29.56%         0 /  0 /  0
  M5        994291   220948     22.22%         0 /  0 /  0
  M6        918454   217225     23.65%         0 /  0 /  0
  M7        739468   204703     27.68%         0 /  0 /  0
  Total    5117425  1280960     25.03%         0 /  0 /  0

The first routes had 14,666 tracks over, and the router's extra passes
cleared them in four. The demand on M6 hardly changed (217,225 against
218,128): the routes moved off the partly covered rows rather than off the
layer. The router's own estimate of the tightest area put 1.3% of the die
above what detailed routing can fill, against 0.6% in run 010, over the
west regfile column. The detailed route ended with no
marker after the same number of passes as run 010.

================================== ================== ==================
Figure                             Run 010            Run 014
================================== ================== ==================
overflow, end of stage (tracks)    10 on 10 edges     none
M6 reduction at global route       23.15%             0.00%
M6 usage at global route           30.90%             23.65%
worst setup at SS, CTS (ps)        +43.2              +36.2
worst setup at SS, final (ps)      +61.5              +75.0
detailed-route markers             0                  0
placed cells (taps, fill aside)    70,072             70,226
================================== ================== ==================

Slack figures are the flow's own estimates. ``signoff run --only
slack,electrical`` on this layout passed every item; the whole sign-off of
this layout is run 015.

The ECO on this base
--------------------

The ECO stage, unchanged, ran on the new base: 81 cells added, 334 moved
(0.59% of 70,226) and 90 resized, and its detailed route ended with no
marker. ``signoff run --only slack,electrical,frozen`` passed, with setup
+66.6 ps at SS and hold +12.5 ps at FF. The ECO's incremental global route
begins from the base's global routes as the database holds them, with the
ECO's moved pins and cells; it reported those routes 12 tracks over on
reading them and ended with 9 over (3 and 1 on the base of run 010). An
incremental session that read the base's final database alone found no
overflow, and one that read the ECO's placed database found one track. The
ECO has no overflow target; its figures are given here as measured.
