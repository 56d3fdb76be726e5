.. ==========================================================================
.. integration.rst : integration notes of xcc, both revisions
.. ==========================================================================

==========================================
Ameiva-XCC context cache: integration
==========================================

1. Block and revisions
======================

``xcc`` is delivered as one flat hard block in ASAP7. The die is 163.782 um
wide and 245.97 um tall, with the core from (2.052, 3.24) to
(161.730, 242.73) um. It contains 13 SRAM macros, 1,238 signal pins and the
supply pins ``VDD`` and ``VSS``. Coordinates in this document are in um from
the south-west corner of the die.

Three revisions are built from the same repository, and all ship. The base
revision ``xcc`` is built by the full flow from the RTL. The ECO revision
``xcc_eco`` is built from the base's routed database by
``flow/eco_pins.tcl``, ``flow/eco_place.tcl`` and ``flow/eco_route.tcl``,
because the DMA engine moves to the east side of the block in the next
stepping. The metal-only revision ``xcc_metal`` is built from the ECO
revision's final database by ``flow/metal_patch.tcl`` and
``flow/metal_wire.tcl``, and carries revision 2 of the function on the ECO
revision's base layers (section 11). The differences are given in the
following table.

======================== ================================= ================================= ==================================
Item                     Base (``xcc``)                    ECO (``xcc_eco``)                 Metal (``xcc_metal``)
======================== ================================= ================================= ==================================
sign-off configuration   ``signoff/xcc.toml``              ``signoff/xcc_eco.toml``          ``signoff/xcc_metal.toml``
constraints, func        ``constraints/xcc_func.sdc``      ``constraints/xcc_eco_func.sdc``  as ECO
constraints, shift       ``constraints/xcc_shift.sdc``     ``constraints/xcc_eco_shift.sdc`` as ECO
function                 revision 1                        revision 1                        revision 2 (FREEZE, ID 0x58434302)
source                   RTL at commit 9e04d05             routed database of the base       final database of the ECO
rx request input budget  42% of the core period (434.4 ps) 52% of the core period (537.8 ps) as ECO
                                                           awaiting approval (section 12)
``dma_`` pins            north edge, east half, M5 and M7  east edge, upper third, M4 and M6 as ECO
``dma_`` port buffers    under the north-edge pins         beside the east-edge pins         as ECO
timing repair            placement, clock tree and routing sizing and buffers only           none: spare cells and wires only
cells added or moved     --                                at most 3% of the base's placed   none; masks M2 to M4 and V1 to V3
                                                           standard cells                    change
======================== ================================= ================================= ==================================

The ECO keeps the base's clock tree, SRAM placement, outline and every pin
other than ``dma_``. Its netlist must stay equivalent to the frozen RTL
(commit 9e04d05), and its sign-off configuration compares it with the base's
synthesized netlist. Because no flop is added or renamed, the scan chains of
section 7 are the same in the base and the ECO revision. The metal-only
revision keeps every cell of the ECO revision, fill included, and its
netlist is compared with the synthesized revision-2 RTL. It puts four spare
flops on the clock tree and into the core chains (section 11.2).

2. Pins
=======

2.1 Pins by interface
---------------------

Both revisions have the same ports. The following table gives the pin count
of each interface, as counted in the pin files of both final layouts.

==================== ====== ======= =====
Interface            Inputs Outputs Total
==================== ====== ======= =====
rx0                  65     138     203
rx1                  65     138     203
tx0                  65     138     203
tx1                  65     138     203
dma                  136    195     331
abt                  1      33      34
ring                 12     12      24
scan                 17     16      33
clocks and resets    4      0       4
total                495    743     1,238
==================== ====== ======= =====

The ``scan`` interface is ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. The ports and their widths are defined in "Ameiva-XCC
context cache: interface", section 2.

2.2 Base revision
-----------------

The pins are placed by ``flow/pins.tcl``. Each group is spread evenly over
its stretch of the edge, from south to north on the west and east edges and
from west to east on the north and south edges. Every group except the clocks
and resets is in dictionary order of the port names. The following table gives the edge, the layer and the range of pin
centres along the edge.

=============================== ====== ============ ===================
Pins                            Edge   Layer        Pin centres (um)
=============================== ====== ============ ===================
rx0                             west   M4           y 4.284 to 121.692
rx1                             west   M4           y 124.284 to 241.692
tx0                             east   M6           y 4.176 to 80.784
tx1                             east   M6           y 83.216 to 162.768
dma                             north  M5, M7       x 81.996 to 159.660
scan_en, scan_in[15:0]          south  M5           x 5.292 to 17.628
abt                             south  M5           x 21.756 to 51.948
ring                            south  M5           x 54.492 to 74.892
clocks and resets               south  M5           x 79.452 to 84.348
scan_out[15:0]                  south  M5           x 88.812 to 99.564
=============================== ====== ============ ===================

The ``dma_`` pins alternate between M5 and M7, starting on M5 with
``dma_evict_data[0]`` at the west end (166 on M5, 165 on M7). The clock and
reset pins are, from west to east, ``core_clk``, ``core_rst_n``,
``ring_rst_n`` and ``ring_clk``. The ``tx`` pins use M6 because the directory
SRAMs along the east edge block M1 to M4. The upper third of the east edge
carries no pin and no supply metal on M4 or M6.

The pins per edge are summarized in the following table.

====== ========== ================================= =====
Edge   Layers     Interfaces                        Pins
====== ========== ================================= =====
west   M4         rx0, rx1                          406
east   M6         tx0, tx1                          406
north  M5, M7     dma                               331
south  M5         scan, abt, ring, clocks, resets   95
====== ========== ================================= =====

2.3 ECO revision
----------------

``flow/eco_pins.tcl`` moves the 331 ``dma_`` pins onto the east edge and
leaves every other pin as in section 2.2. The span runs from 173.86 um,
which is 2 um above the halo of the directory SRAMs, to 241.97 um, which is
4 um below the north-east corner. The pins are in dictionary order from south
to north and alternate between M4 and M6, starting on M4 with
``dma_evict_data[0]`` (166 on M4, 165 on M6). ``dma_mreq_valid`` is the pin
nearest the north-east corner in both revisions. The pin centres lie from
y = 173.964 um to y = 241.884 um.

The pins per edge of the ECO are summarized in the following table.

====== ============== ================================= =====
Edge   Layers         Interfaces                        Pins
====== ============== ================================= =====
west   M4             rx0, rx1                          406
east   M4, M6         tx0, tx1 (M6), dma (M4 and M6)    737
north  --             --                                0
south  M5             scan, abt, ring, clocks, resets   95
====== ============== ================================= =====

2.4 Pin file
------------

The exact location of every pin is given in the pin file in the hand-off
folder of each revision, which ``scripts/pin_file.py`` writes from the final
DEF. The file is tab-separated, with one row per signal port and the columns
below. Supply pins are left out.

========== ==================================================================
Column     Contents
========== ==================================================================
name       port name, with the bit index
direction  INPUT or OUTPUT
edge       west, east, north or south
layer      metal layer of the pin shape
x_um       x of the pin shape's centre
y_um       y of the pin shape's centre
========== ==================================================================

3. Clocks
=========

The block has two clocks, which are asynchronous to each other. Their
constraints are given in the following table.

========== =========== ============ ============= ============= ====================
Clock      Frequency   Period func  Period shift  Uncertainty   Ports timed on it
========== =========== ============ ============= ============= ====================
core_clk   966.8 MHz   1,034.3 ps   10,000 ps     31 ps setup,  every port except
                                                  8 ps hold     those of ring_clk
ring_clk   200 MHz     5,000 ps     10,000 ps     31 ps setup,  ring, ring_rst_n,
                                                  8 ps hold     scan_in[15],
                                                                scan_out[15]
========== =========== ============ ============= ============= ====================

No port crosses between the clocks. Inside the block, the core and ring
domains exchange one register command at a time through a toggle handshake
with two-flop synchronizers, and the data words are held stable until the
toggle has been seen ("Ameiva-XCC context cache: ports, register ring and
crossings", section 3). Each path between the domains is bounded by one core
period, with clock latency ignored and no hold check, in both directions.
The top therefore needs no constraint of its own for these crossings, and it
must not time ``core_clk`` and ``ring_clk`` as related clocks.

The block's clock tree is built to an insertion delay of at most 350 ps and
a skew of at most 80 ps at every corner, over every register and SRAM clock
pin, those behind clock gates included, with the SRAM clock pins on the
register tree. The Liberty views carry this latency inside their arcs, with
the source latency set to zero, so the top adds only its own tree up to the
clock pins.

Most registers are clocked through clock gates (ICGx1), as given in the
following table. The RTL instantiates 138 of them; synthesis infers the
rest from the enables of the RTL, down to single bits. Each gate takes its
test enable from ``scan_en``. A gate that holds its registers stops their
clock pins and the branch of the tree behind it, so the block's clock power
follows its activity.

=================================== ==========
Clock gates                         Count
=================================== ==========
instantiated in the RTL             138
inferred by synthesis               1,532
registers behind a gate             11,130
registers on the free-running clock 2,763
=================================== ==========

4. Port budgets
===============

4.1 Budgets by interface
------------------------

Each budget is a share of the period of the port's clock. It counts from
the mean clock arrival at the block's registers, not from the clock pin. The
constraints take as reference the register whose clock arrival is nearest
that mean at every corner. An input budget is the time that the logic outside
may take after that clock edge, and an output budget is the time left to the
logic outside before the next edge. The shares are given in the following
table.

========================================================= ========= ============== =======
Ports                                                     Clock     Input          Output
========================================================= ========= ============== =======
rx0, rx1 (``req_valid``, ``req_data`` in, the rest out)   core_clk  42%, ECO 52%   40%
tx0, tx1                                                  core_clk  45%            45%
dma                                                       core_clk  50%            50%
abt, core_rst_n, scan_en, scan_in[14:0], scan_out[14:0]   core_clk  40%            40%
ring, ring_rst_n, scan_in[15], scan_out[15]               ring_clk  40%            40%
========================================================= ========= ============== =======

The maximum delays that follow from these shares are given in the next table
for each mode and revision. Only the rx input row differs between the
revisions.

===================== ============ ============= ============= ==============
Ports                 Input func   Output func   Input shift   Output shift
===================== ============ ============= ============= ==============
rx, base              434.4 ps     413.7 ps      4,200 ps      4,000 ps
rx, ECO               537.8 ps     413.7 ps      5,200 ps      4,000 ps
tx                    465.4 ps     465.4 ps      4,500 ps      4,500 ps
dma                   517.2 ps     517.2 ps      5,000 ps      5,000 ps
40% on core_clk       413.7 ps     413.7 ps      4,000 ps      4,000 ps
40% on ring_clk       2,000 ps     2,000 ps      4,000 ps      4,000 ps
===================== ============ ============= ============= ==============

Every minimum input and output delay is zero, so hold at the ports is
checked as if the logic outside were of zero delay.

4.2 Drivers, loads and derates
------------------------------

The constraints assume the conditions in the following table at every port
and corner.

=================== ==================================================================
Item                Assumption
=================== ==================================================================
input driver        ``BUFx4_ASAP7_75t_R`` on every input, clocks included
output load         5 fF on every output
derate, cells       0.95 early, 1.05 late on cell and net delays
derate, SRAMs       0.90 early, 1.10 late on the SRAM arcs, and 1.10 on their setup
                    checks (section 9)
=================== ==================================================================

The Liberty views are written without the input driver, because the model
would otherwise count the driver of the clock port into every arc. The top
applies its own drivers to the block's pins.

Every output is driven from a flop. Every input passes at most a few gates
before a flop. The ``rx`` request inputs meet no logic but their port
buffers before the first flops, which sit in a placement region along the
west edge.

5. Resets and initialization
============================

5.1 Reset ports
---------------

Both resets are active low and synchronous to their own clock. Each is
registered once at the port and then used as the synchronous reset of its
domain. The following table gives the reset of each domain.

============ ========== ================================================================
Port         Clock      Domain reset
============ ========== ================================================================
core_rst_n   core_clk   lookup ports, caches, directory, miss buffer, flush engine,
                        register unit
ring_rst_n   ring_clk   register ring node and its half of the crossing
============ ========== ================================================================

The top must drive each reset from a register on the reset's own clock,
because each is timed as data on that clock with the 40% budget of
section 4. A domain is in reset from the second edge at which its reset is
sampled low until the second edge at which it is sampled high, so the reset
must be held low over at least two edges and its clock must run meanwhile.
Both resets must be applied at power-up. While a domain is in reset, none of
its ports accepts a transfer.

5.2 Core reset
--------------

A core reset drops every lookup, miss entry, fill, evict and abort record in
flight, and the resident logins are forgotten. ``req_ready`` is low, every
valid output is low and ``dma_fill_ret`` returns no credit
("Ameiva-XCC context cache: interface", section 7.1).

The DMA engine must be reset with ``core_rst_n``, on ``core_clk``. It must
drop its outstanding requests and fills and restore its four fill credits.
A DMA engine that kept its state over a core reset could return a fill beat
to a miss entry that waits for none ("Ameiva-XCC context cache: protocol
models", section 4.3).

A register command that meets a core reset is either executed and answered
or dropped without an answer, and is never executed twice
("Ameiva-XCC context cache: ports, register ring and crossings", section 5.3).

5.3 Ring reset
--------------

A ring reset stops the ring node and drops any command in flight. The caches
and lookups are not affected. The node returns its first credit only when
both domains are out of reset, so the upstream ring node must restore its
four credits on a ring reset. A packet being forwarded is cut, so the other
nodes of the ring are expected to be reset with it
("Ameiva-XCC context cache: interface", section 7.2).

5.4 Initialization
------------------

After a core reset the block clears the cache tags and the whole directory
before it takes a request. ``req_ready`` rises, ``dma_fill_ret`` starts to
return credits and STATUS bit 0 reads 1 at most 2,060 core cycles (2.13 us)
after ``core_rst_n`` is first sampled high at the port. The design reaches
this point after 2,049 cycles ("Ameiva-XCC context cache: specification",
section 7). The end of initialization can also be read over the ring as
STATUS bit 0.

6. Power
========

6.1 Grid and supply pins
------------------------

The grid is built by ``flow/pdn.tcl``, and its layers are given in the
following table. Signals are routed on M2 to M7. M7 carries no supply.

======= ======================== ============= ============ ================================
Layer   Use                      Width (um)    Pitch (um)   Note
======= ======================== ============= ============ ================================
M1, M2  rails                    0.018         row pitch    along every cell row
M4      SRAM supply pins         --            --           joined from the M5 straps
M5      straps                   0.12          5.4          vertical
M6      straps                   0.288         5.4          horizontal
M8      mesh                     1.6           10.8         joined down to the M5 straps
M9      mesh, supply pins        1.6           10.8         the block's ``VDD`` and ``VSS``
======= ======================== ============= ============ ================================

The supply pins are the M9 straps, 15 for ``VDD`` and 15 for ``VSS``,
vertical and spanning the core height from y = 3.231 um to y = 242.739 um.
Each ``VSS`` strap lies 2.6 um west of a ``VDD`` strap. The top connects its
own grid to these straps. The abstract obstructs M1 to M9 over the whole
outline, so the top routes no signal across the block.

6.2 Static drop
---------------

The specification limits the static IR drop to 3% per rail, and that limit
is split between the block and the top, because their drops add. The
block's static drop figure ("Ameiva-XCC exchange and login context cache
(xcc)", section 1) is computed with every M9 strap taken as a supply point,
as for a partition fed by the grid above it, because no bump plan was
given. The drop at the chip's bumps will therefore be higher than that
figure, and the top must budget for the block's share.

The SRAMs have no power model. The drop analysis assumes 4 mW for each
``fakeram7_64x256``, 2 mW for each ``fakeregfile_128x64`` and 3 mW for each
``fakeram7_2048x39``.

6.3 Power
---------

The block's power is measured at TT on the testbench's workload run, four
ports saturated with lookups, with extracted parasitics. The standard cells
of release 1.1 draw about 14 mW there, against 18.55 mW in release 1.0,
because most registers hold on most cycles and their clocks are gated
(section 3). The figures of each revision, by group, are given in "Ameiva-
XCC exchange and login context cache (xcc)", section 1. The SRAMs' share,
about 92 mW, rests on their typical views and the assumptions of section
6.2, so it is an estimate. Power on traffic with many misses, flushes or
register accesses is higher than on the workload, since the miss, flush,
directory and ring logic then loads on more cycles.

7. Scan
=======

7.1 Modes
---------

The block has full scan, with a functional and a shift mode. ``scan_en`` is
held by case analysis in each mode's constraints, as given in the following
table. Every clock gate, instantiated or inferred, takes its test enable
from ``scan_en``, so all gates pass the clock in shift.

====== ========= ==================== ==================== ============================
Mode   scan_en   core_clk period      ring_clk period      Constraints (base, ECO)
====== ========= ==================== ==================== ============================
func   0         1,034.3 ps           5,000 ps             ``xcc_func.sdc``,
                                                           ``xcc_eco_func.sdc``
shift  1         10,000 ps            10,000 ps            ``xcc_shift.sdc``,
                                                           ``xcc_eco_shift.sdc``
====== ========= ==================== ==================== ============================

No separate capture mode is constrained.

7.2 Chains
----------

There are 16 chains, each from ``scan_in[n]`` to ``scan_out[n]``, and no
chain mixes clocks. The lengths are given in the following table.

========= ========= ================ ===========
Chains    Clock     Flops per chain  Total
========= ========= ================ ===========
0 to 9    core_clk  919              9,190
10 to 14  core_clk  918              4,590
15        ring_clk  147              147
total                                13,927
========= ========= ================ ===========

The chains are stitched by location after the first placement, each in a
horizontal strip of the core, and within a strip the flops behind one clock
gate follow each other in runs of up to 50 um, so that a chain seldom
crosses from one branch of the tree to another. The order of the flops in
each chain is recorded in
``build/flow/orfs/reports/asap7/xcc/base/scan_chains.txt``, one line per flop
with its chain number. A full load of the longest chain takes 919 shift
cycles, 9.19 us at 100 MHz.

The kit's SDFH scan flops have only a QN output, and each stage drives the
next SI from QN, so every stage inverts. A chain of n flops returns at
``scan_out`` the value shifted into ``scan_in`` n cycles earlier, inverted
when n is odd. Chains 9 to 15 therefore return the complement, and chains
0 to 8 the true value. Each flop holds the complement of the value in
the flop before it.

8. Views
========

8.1 Hand-off views
------------------

``make handoff`` writes the views of both revisions into
``build/handoff/xcc`` and ``build/handoff/xcc_eco``, and ``make
check-handoff`` reads each one back. The following table lists them.

=========== ============================================================================
View        Contents
=========== ============================================================================
GDS         final layout, with the SRAMs as empty cells of their master's name, because
            the kit has no layout for them
LEF         abstract with the pins, the supply straps and obstruction of M1 to M9
Liberty     timing model of the functional mode at SS, TT and FF, one corner per timing
            session, from the constraints of its revision without the input driver
netlist     final Verilog netlist
SPEF        parasitics of the final layout from the sign-off extraction, one file per
            corner; the kit has one set of extraction rules, so the three files are equal
SDC         constraints of each mode, func and shift, with the common file they read
pin file    table of section 2.4
=========== ============================================================================

The constraints read the SDC procedures that come with the sign-off
command (``/opt/signoff/sdc.tcl``), which find the reference register of
each budget (section 4.1). They also read each other by their repository
paths, so they are loaded from the repository root or from the hand-off
folder. No timing view is written for the shift mode. The Liberty models
carry no input budget, so the two revisions' models have the same arcs on
the ``rx`` inputs, and the 52% budget of the ECO stands in its constraints
alone. The delay arcs of a model are written without the block's 5%
derate, so a top that derates cells must derate the block's cell too.

8.2 Corners
-----------

The corners of the views are those of the kit's Liberty, given in the
following table.

======= ========= ============= ===============================================
Corner  Voltage   Temperature   Use
======= ========= ============= ===============================================
SS      0.63 V    100 C         setup and hold
TT      0.70 V    25 C          power and clock slew
FF      0.77 V    0 C           hold
======= ========= ============= ===============================================

9. Typical-only SRAM views
==========================

The kit's Liberty of ``fakeram7_64x256``, ``fakeregfile_128x64`` and
``fakeram7_2048x39`` exists at the typical corner only (0.7 V, 25 C). The
same view is used at every corner, with the 10% derate of section 4.2 in
place of the 5% of the other cells.

Every timing figure of a path that starts or ends at an SRAM pin is
therefore an estimate, most of all at SS and FF. This covers the setup of the S3 and S4
paths, which start at the 240 ps read data of the SRAMs at SS
("Ameiva-XCC context cache: specification", section 3.1), and the hold into
the SRAM inputs at FF. The SRAM power of section 6.2 is an assumption too,
so the static drop figure is an estimate as well. Port paths start or end at
flops and never at an SRAM, so the port timing does not rest on the SRAM
views.

10. Spare cells
===============

The base carries spare cells for late functional changes that reach the
chip on a metal-only respin. They are a general provision, sized before any
such change was designed, and every revision built on the base carries them
unchanged.

10.1 Mix
--------

The spares stand in 40 clusters of 16 cells each. The mix follows the
synthesized logic of release 1.1 (run 026), which is inverters (13,059) and
buffers (7,972) first, then AND2 (3,285), AND-OR and OR-AND gates of two to
three levels, XOR2 and XNOR2 (2,178), OR2 and NOR2 (2,186) and NAND2 (446).
A cluster gives one small gate of each common kind, two inverters and two
buffers (which also serve as hold delay), and one scan flop for a new state
bit. AO22 with an inverter makes a 2-to-1 multiplexer, and AO21 or AO22 with
their other inputs left low make further AND gates. The following table
gives the cells of one cluster, in row order.

=========== ================ ===== ==================================
Name        Cell             Count Use
=========== ================ ===== ==================================
``tielo``   TIELOx1          1     drives every spare input low
``tiehi``   TIEHIx1          1     a constant 1 for an ECO, output open
``inv0/1``  INVx2            2     inversion
``buf0/1``  BUFx2            2     buffering, hold delay
``nand2``   NAND2x1          1
``nor2``    NOR2x1           1
``and2``    AND2x2           1
``or2``     OR2x2            1
``ao21``    AO21x1           1     also AND2 with B low
``aoi21``   AOI21x1          1
``oai21``   OAI21x1          1
``ao22``    AO22x1           1     multiplexer with an inverter
``xor2``    XOR2x1           1     compares, parity
``flop``    SDFHx1           1     a new state bit, with scan
=========== ================ ===== ==================================

All are RVT cells of the kit. Every instance is named
``spare_NN_KIND`` (cluster NN from 00 to 39), and the tie-low net of a
cluster is ``spare_NN_low``.

10.2 Count
----------

The 640 spares are 1.0% of the 64,831 placed standard cells of release 1.1,
the usual provision. With one scan flop and about 14 gates in each cluster,
a change of up to a few tens of gates and a few new state bits can be wired
from the two or three clusters nearest to it. The spares take 67.7 um2, 0.2%
of the core.

10.3 Placement
--------------

The clusters stand on a grid of 5 columns by 8 rows over the core, 31.9 um
and 29.9 um apart. Each cluster is placed in the free run of a row nearest
to its grid point, one site clear of taps and other spares. Clusters keep
8 um clear of the sides of a regfile and 6 um clear of the ends of every
macro, so that none stands in a gap of a regfile column or at its mouth,
where the wires that cross the column are most crowded. Beside the
directory and login SRAMs the clearance is 3 um, because their channels are
narrower. Where a grid point falls on a macro, its cluster moves to the
nearest channel. Every standard-cell row lies within 30 um of the centre of
a cluster.

The spares are placed at the start of placement, before the first global
placement, and are fixed there. The cells other than the flops are marked
dont_touch, which keeps them out of every repair, resizing and buffering
step. The flops are left unmarked, since the clock tree builder stops at a
flop that is marked. They have no path to time, so no step changes them.

10.4 Connections
----------------

Every spare input, the flops' D, SI, SE and CLK included, is on the
cluster's tie-low net, and every spare output is open. The spare flops are
on no scan chain and no clock. The project's own checks count the spares as
follows.

- The floorplan check requires 640 spares in 40 clusters, fixed, with their
  inputs tied low and their outputs open, and measures the distance from
  every row to the nearest cluster.
- The scan chain check and the scan shift simulation leave the unused spare
  flops out of the chains and say how many.
- The clock tree check counts the clock pins of unused spare flops that are
  tied low, and requires every other register clock pin to have a clock.
  A spare flop that an ECO puts on the tree is judged with the other flops.
- The SLVT share counts the spares among all cells; all are RVT.

11. Metal-only changes
======================

11.1 Procedure
--------------

A metal-only change starts from the final database of the revision that
goes to the chip, ``xcc_eco``, and is a scripted stage (``make metal``) in
three steps.

1. The new function goes into the RTL behind a revision define, and is
   synthesized for the equivalence check (``make synth-rev2``). The
   register map and the testbench gain the revision.
2. ``flow/metal_patch.tcl`` finds the nets of the present function that the
   change reads, by the names of their registers and the structure of the
   gates between them, and stops where that structure is not as expected.
   It takes spare cells from the nearest clusters, takes their inputs off
   the tie-low net, connects them, and moves loads to the new nets. No cell
   is added, removed, moved or resized. A new register is a spare flop:
   its clock joins the leaf net of a free-running flop beside it, and it
   goes into that flop's scan chain, ahead of it, with that flop's scan
   enable. The step writes the spares used, every pin change, the changed
   nets and the new chain order.
3. ``flow/metal_wire.tcl`` keeps every wire of ``xcc_eco`` and routes only
   the new connections. Cells and fill stay as they are. The stock flow's
   final report and GDS merge then write the revision's database, netlist,
   SPEF and GDS.

Step 3 edits the wires of the changed nets in the database before the
router sees them.

- A cut is made at the lowest via: the via12 that lands on a pin which the
  patch moved off its net is taken out, and the branch above it stays on
  the net as a stub of metal. Nothing else of the branch changes.
- A new pin of a net whose wiring stays at or below M4 is routed on M2 to
  M4 with the router's per-net layer range, and joins the net's wire
  wherever the router finds it nearest within those layers.
- A new pin of a net with wire above M4 joins that net at the M2 landing of
  its nearest cut, so the stub of that cut carries it. For the route it
  goes to a temporary net whose second pin is a box where the landing was,
  the taken M2 wire is blocked on M2 but for 0.1 um at its ends, and the
  two nets are merged afterwards. A net with wire above M4 and no cut
  stops the stage, since taking a segment of its wire for the route opens
  the net (run 059).
- The router moves sound wires to make way for new ones. Every net that
  the stage does not route is given to the router to keep its wires where
  it can, and those whose wire stays at or below M4 are held there, so a
  wire that moves takes no jog above M4 (run 058).
- The router removes, on every call, wire that ends at no pin. Each cut
  branch therefore holds a temporary block pin at its landing during the
  route, which is taken off after it.

After the merge the router's check of the wiring must find only dead ends,
which are the stubs, and ``scripts/metal_stubs.py`` lists each stub's
layers and length. The change then touches M2 to M4 and V1 to V3 alone,
and M1 keeps its mask because a new via12 lands inside a cell's pin.

Sign-off's frozen check (``signoff/xcc_metal.toml``) requires the same cells
in the same places as in ``xcc_eco``, fill included, the same outline and
pins, and no change on the layers that it names, which are those that the
change leaves alone. The foundry receives GDS, so the project compares the
GDS as well: ``make check-metal-gds`` XORs every layer of the two files,
flattened, and fails if a layer other than the change's own masks differs
(``scripts/gds_xor.py``). Text labels are compared too, and every library
cell must be the same in both files unless all its layers are among the
named ones. The check takes about 80 s on four processes and 1.1 GB. It
compares merged geometry, so a shape that is only split or duplicated
passes. GDS properties, text fonts and timestamps are not compared.
``make test-gds-checks`` shows it failing on a moved cell, a swapped cell, a
changed label and shapes on layers that are not named.

Which masks change follows from the nets that the patch cuts and joins and
from the way they are wired, not from the patch's size. Routing each
changed net again whole, as release 1.2 did, changed every layer that such
a net used, so three event nets and a clock leaf that run up to M7 took
the change to twelve masks (runs 035 and 037). With cuts at the lowest via
and joins at a cut's landing, no wire above M4 is touched. For a later
change, choose spares near the loads that move, since a join at a cut's
landing then stays short; join new inputs of high nets at a cut of the
same net where one exists, and otherwise at a landing that reaches M2;
and keep long new nets, which the router would otherwise lift to M5 and
above, to M2 to M4.

11.2 Revision 2
---------------

Revision 2 (``xcc_metal``) adds CONTROL bit 2, FREEZE, and reads 0x58434302
from ID ("Ameiva-XCC context cache: interface", section 6.3). Its constraints,
budgets and pins are those of ``xcc_eco``. The change uses 35 spares of
nine clusters, and the patch record
(``build/metal/orfs/reports/asap7/xcc/base/metal_patch.txt``) lists each
spare with its place and every pin that moved. The following table gives
the logic.

=============================== ==================================================
Function                        Spares
=============================== ==================================================
FREEZE                          SDFHx1 in the cluster nearest to each counter's
                                logic or event register, shared only by two
                                counters of one polarity within 5 um of it (none
                                in this layout); the HITS and BUSIES copies load
                                the next value, the MISSES and ABORTS copies, in
                                the cluster of their OR2, its complement, so
                                that their QN is FREEZE
next FREEZE                     AND2s that form the CONTROL write strobe from
                                the terms that the link_down gates share (one
                                in this layout, which needs none), INVx2 (the strobe's
                                complement), NOR2 (FREEZE and not reset), INVx2
                                (write data bit 2), AO22 (the strobe selects),
                                a BUFx2 (INVx2 for a complement copy) beside the
                                AO22 for each far copy, and a
                                second BUFx2 halfway to a copy more than 100 um
                                away
DONE and BUSY one cycle later   one SDFHx1 for each, beside the event register
counting held                   OR2 of the event register's net and FREEZE for
                                MISSES and ABORTS, taken first beside their
                                counters, and an INVx2 on the ungated event for
                                the scan branches behind an inverter that the
                                OR2 drives (one in this layout); NAND2 of
                                the later register and FREEZE's complement for
                                HITS and BUSIES, at the head of the long wire to
                                the counter
ID revision byte, CONTROL read  AO21, AO22, two AND2s and NOR2 on the address
                                and FREEZE, then NAND2, AND2, OR2, AOI21 and two
                                INVx2s on the load behind the load multiplexers
                                of ``ans_rdata[2:0]``, an AND2 for each bit of
                                ``cmd_addr[7:3]`` that the netlist's decode
                                leaves out (none in this layout), and an INVx2
                                for an address bit whose net runs above M4
scan                            a BUFx2 beside a new flop whose chain
                                successor is more than 10 um away, driving the
                                successor's SI
=============================== ==================================================

The patch finds the CONTROL write strobe as the terms that both
``link_down`` gates share beside their data bits, the read load from
``cmd_write``'s QN as the net of even parity that reaches the data gates of
``ans_rdata[2:0]`` (or its complement, whose inverter then gives the load),
and the register map's range from the widest AND gate on the QN nets of
``cmd_addr[7:3]``. It stops where one of these is not found. A new load of
a net with wire above M4 takes a copy of that net behind buffers or an
inverter pair, or a spare inverter on a complement behind one inverter,
whose wire stays at or below M4, or else the net's driver moves to a new
net for the new load, with a spare BUFx2 beside it driving the old net
from the driver's cut (run 059), and a new flop joins a chain ahead of a
flop whose clock and scan-enable nets stay at or below M4 (run 057). The
read load arrives late in the cycle, so the address terms are formed
apart and the load passes three gates at most before the read data flops
(run 058).

The counters lie up to 120 um apart, and one flop of FREEZE for all of them
missed setup at SS by 87 ps. Each counter therefore takes the nearest flop,
either a free spare or a copy that another counter already holds. A DONE or
BUSY answer is taken from the pipeline's last stage, one cycle before it
reaches the ports, so the later register makes all four counters follow the
interface's rule. Gating those two events with FREEZE's next value instead
would save three spares, but the next value is late in the cycle and the
counters' carry logic follows it, so that form misses setup at SS by about
440 ps (run 045).

The HITS and BUSIES events reach their counters over wires up to M7. The
later register and its NAND2 go in at the head of that wire, beside the
event register, so the wire and its loads are not changed. Where the event
register's own net is short and feeds one buffer, the NAND2 drives that
buffer, and the scan input behind the buffer moves to the register's net.
Where the register's net is itself the long wire, the register and its scan
successor move to a new net, and the NAND2 drives the long wire, which
joins it at the register's former landing. A join among the counters' logic
made the router move wires on M5 to M7 of the joined nets and their
neighbours (run 051).

Each new flop is clocked from the leaf net of the chain flop that follows
it, and joins the core chains: four in chain 6 and one each in chains 8
and 12. A successor more than 10 um away takes its scan input from a spare
buffer beside the new flop, so that the scan wire does not load the flop's
output, which also drives a counter (run 065). Those chains hold that many
flops more in revision 2 than section 7.2 gives, and the
chain order file of the revision is ``build/metal/scan_chains.txt``.

Releases 1.2 and 1.3 of the metal revision used 28 spares and counted DONE
and BUSY answers if FREEZE was 0 in the cycle in which they reached the
ports, one cycle before the interface's rule. Release 1.4 used 26 spares
on the layout of that release, release 1.5 used 31 and release 1.6 33.
Release 1.7 replaces them all.

12. Revision status
===================

The 52% input budget of the ECO's receive request ports awaits the approval
of the receive parser's owner, whose revised VLAN handling adds delay ahead
of the ports. Until it is approved, the ECO's receive budget is provisional.
The base revision keeps 42%. The state of sign-off of both revisions, with
the measured timing and power figures, is given in "Ameiva-XCC exchange and
login context cache (xcc)", section 1.
