.. ===========================================================================
.. integration.rst: placing and connecting pusch on the chip
.. ===========================================================================

================================
Onehunga-PUSCH integration notes
================================

1. Block
========

``pusch`` is a hard block that the base-station chip places twice. Each
instance takes one window of received resource elements at a time on an
AXI4-Stream input at its west edge, decodes it, and returns the transport
block and a status word on an AXI4-Stream output at its east edge. Settings
and the memory self-test are reached through a request/acknowledge register
port on the north edge, which also carries the clocks, the resets and the
scan pins. The block holds twelve SRAM macros and its own power grid, and it
is fed only through five TopMetal1 taps per rail. What is seen at the ports
and registers is specified in ``interface.rst``.

The block is not signed off. Measured figures below come from run R6
(``runs/r6.rst``), the run of release 1.1, and each is marked with it. They
are those of the pass-cap ECO database (section 9), from which the hand-off
views are written. Timing, IR drop, clock arrival, electrical and power figures
marked "(run R6, frozen design)" come from the frozen design's sign-off. The
ECO's own sign-off gives the same figures to the digits printed here,
except setup (+0.054 ns against +0.053 ns). The ECO differs from the frozen design only in ten
spare cells and the nets that they join.

Run R6 rebuilt the netlist, placement, clock tree and routing of run R5 byte
for byte and differs from it only from the repair after routing on, so the
outline, pins, taps, scan chains and tree structure are those of R5. R6's
views are written only after the ECO's sign-off ends, so the figures read
from the views (the abstract's pins and taps, and the clock tree paths of
the timing models) are still those of run R5 and are marked so. Every open
item stands in ``signoff/pending``, and section 1.4 lists those that reach
the chip.

1.1 Outline
-----------

The outline was fixed at RTL freeze. Its sizes are given below.

========= ===================== =========== ===============================
Item      Size (um)             Area (mm2)  Position
========= ===================== =========== ===============================
Outline   3,000.96 x 1,515.78   4.549       Origin at the south-west corner
Core      2,970.24 x 1,485.54   4.412       15.36 um in from west and east,
                                            15.12 um from north and south
========= ===================== =========== ===============================

The outline is exactly 6,252 standard-cell sites wide and 401 rows tall
(0.48 x 3.78 um). Every signal pin lies on the routing grid of 0.48 um in x
and 0.42 um in y, counted from the block's origin, and the outline is a
multiple of both. An origin placed on that grid therefore keeps every pin on
chip tracks of the same pitch and offset, in any orientation.

1.2 Layers
----------

The block uses the layers as follows.

=========== =================================================================
Layer       Use in the block
=========== =================================================================
Metal1      Cell rails and cell pins
Metal2      Signal routing, north pins, fill
Metal3      Signal routing, west and east pins, fill
Metal4      Signal routing, north pins, SRAM supply stripes, fill
Metal5      Signal routing, horizontal supply straps, fill
TopMetal1   Vertical supply straps of both rails, the supply taps, fill
TopMetal2   Not used, left to the chip
=========== =================================================================

Signal wires run on Metal2 to Metal5 only. The abstract obstructs Metal1 to
TopMetal1 over the whole outline and leaves TopMetal2 open. Metal fill is
part of the block's GDS and reaches close to the outline, so the chip's own
metal must keep its spacing from the outline, as the obstruction already
requires.

1.3 Views
---------

``make views`` writes the hand-off views to ``build/views/``. It takes the
final database and filled GDS of the pass-cap ECO and the parasitics,
constraints and reports of the ECO's sign-off run, so it runs after
``make signoff`` (which builds and signs off the ECO) in the same checkout,
and it stops if any input is missing. ``make signoff`` ends by running it.
The files are listed below, with CORNER one of ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

============================= ==================================================
File under ``build/views/``   Contents
============================= ==================================================
``gds/pusch.gds``             Filled layout, as checked by sign-off
``lef/pusch.lef``             Abstract with outline, pins, taps and obstruction
``verilog/pusch.v``           Netlist without fill and decap cells
``verilog/pusch_supply.v``    Netlist of every cell with VDD and VSS, for LVS
``lib/pusch_CORNER.lib``      Timing model of the functional mode
``spef/pusch_CORNER.spef``    Parasitics as extracted by sign-off
``sdc/constraints/``          ``func.sdc``, ``shift.sdc`` and ``pusch.sdc``
``sdc/resolved/``             Both modes as sign-off read them at the slow
                              corner, with the budgets tied to reference pins
``reports/``                  ``signoff.json``, timing, IR drop and current
                              density reports
============================= ==================================================

Each timing model is written in its own session from the extracted layout,
with the functional constraints but without their driving cell, which the
model writer would otherwise count into every arc. The block's derate is
removed before the model is written, because the chip applies its own. The
SRAM models of the fast corner are characterized at -55 C. The constraints in
``sdc/constraints/`` need the sign-off command's ``sdc.tcl`` for the mean clock
arrival (section 5), while the resolved files stand alone.

1.4 Open items at the chip
--------------------------

The open items of run R6 that the chip sees are listed below.

=================== ========================================= ==================================
Item                Figure (run R6)                           Effect at the chip
=================== ========================================= ==================================
Clock insertion     2.638 ns (slow) against 2.20 ns, and      The chip must deliver the clocks
delay               1.165 ns (fast) against 1.20 ns, met      earlier than planned (section 4.3)
Setup with the      -0.102 ns at the slow corner (``func``,   The GDS as drawn may miss setup
metal fill          fill taken as grounded), 3 endpoints      at the slow corner by up to
                    (frozen design -0.100 ns)                 0.102 ns
TopMetal2 density   TM2.c, no TopMetal2 in the block          Met by the chip (section 3.4)
                    (frozen design)
=================== ========================================= ==================================

Sign-off times the database, which holds no metal fill, and the fill is
added to the GDS alone. Without the fill, setup and hold are met at every
corner in both modes, with +0.053 ns of setup at the slow corner and
+0.095 ns of hold at the fast corner (run R6, frozen design), and the scan
inputs meet hold (section 7). With the fill of R6's GDS taken as grounded
(``scripts/fill_timing.py``, an upper bound), setup at the slow corner falls
to -0.102 ns on the ECO database, on ``estimator.est_lane_c`` and
``egress.out_tdata``, and hold at the fast corner to +0.085 ns
(``runs/fill_timing.rst``). The hold miss of
run R4 is gone. No pin is over its slew or capacitance limit at any corner
(run R6, frozen design), because the repair after routing now judges both on
the extracted wires. Run R5 had left 29 slew and 4 capacitance pins over at
the slow corner. The net that the pass-cap change left over its antenna
ratio in run R5 is gone, and no net of the ECO database breaks an antenna
rule (section 9). TM2.c is the only DRC marker of the filled GDS (run R6,
frozen design). The block's other open items stay inside it: the register
skew and the lead of three SRAM macros over their wrapper registers at each
corner (section 4.2).

1.5 Run R8 on the main branch
-----------------------------

Run R8 (``runs/r8.rst``) is the latest run of the main branch, and it is not
a release. It keeps the outline, pins, taps and grid of release 1.1, builds
the clock tree as an H-tree from the clock pin to 32 taps, and holds the
reset and arbitration change of ``plan.rst``, section 10.6. The figures that
the chip sees are given below for the pass-cap ECO database, from which the
views were written, with the frozen design's where they differ.

=========================== ============================================== =============================
Item                        Figure (run R8)                                Against release 1.1 (R6)
=========================== ============================================== =============================
Setup, slow corner          +0.241 ns without the fill, +0.216 ns with it  +0.054 ns, -0.102 ns with
                            (fill taken as grounded)                       the fill
Hold, fast corner           +0.098 ns without the fill, +0.100 ns with it  +0.095 ns, +0.085 ns
                            (frozen design +0.093 ns without the fill)
Register arrivals of        2.012 to 2.467 ns (slow), 0.942 to 1.183 ns    up to 2.638 ns (slow) and
``clk``                     (fast), from the clock pin, without derate     1.165 ns (fast)
Register arrivals of        0.458 to 0.484 ns (slow), 0.192 to 0.220 ns    --
``clk_reg``                 (fast)
Timing models, ``clk``      min 0.628, max 2.381 ns (slow); 0.419, 1.597   0.623, 2.358 ns (slow,
clock tree path (rise)      ns (typical); 0.299, 1.140 ns (fast)           models of R5)
Timing models, ``clk_reg``  min 0.361, max 0.387 ns (slow); 0.231, 0.257   0.459, 0.490 ns (slow,
clock tree path (rise)      ns (typical); 0.160, 0.186 ns (fast)           models of R5)
DRC                         TM2.c                                          TM2.c
Power                       98.4 mW in the decoder-aided sweep, 93.1 mW    99.2 and 92.8 mW
                            over the whole pass
IR drop                     VDD 0.988%, VSS 0.879%                         0.975% and 0.881%
=========================== ============================================== =============================

The chip's clock tree balances the block by the models' clock tree paths,
as section 4.3 describes: it delivers ``clk`` to the block's pin early by
up to 2.381 ns at the slow corner and 1.140 ns at the fast corner, and
``clk_reg`` by 0.387 and 0.186 ns. The models are written without the clock
pin's driving cell, one corner a session, and their minimum on ``clk`` is
the arrival at an SRAM clock pin, which the macro branches of the tree
bring ahead of the registers. Section 4 and the rest of these notes still
give release 1.1's figures.

2. Placement
============

2.1 Orientation
---------------

The block is drawn and signed off in R0, and both instances should be
placed in R0. The abstract declares no symmetry, so a tool that honours LEF
symmetry offers R0 only. A mirrored copy changes nothing inside the block,
but it moves the pins and the supply taps, and every tap must still lie under
a chip TopMetal2 strap of its own rail.

``flow/taps.tcl`` puts each rail's taps on that rail's TopMetal1 strap
nearest to 1/6, 1/2 and 5/6 of the width on the north edge and to 1/4 and
3/4 on the south edge. The straps of one rail repeat every 50 um, and each
VSS strap lies 25 um west of a VDD strap, so the taps are not symmetric about
the block's north-south centre line. The following table gives the tap
positions along the edges in each orientation, in the block's frame
(run R5).

============ ====== ============================ =====================
Orientation  Rail   North edge, x (um)           South edge, x (um)
============ ====== ============================ =====================
R0           VDD    510.36, 1,510.36, 2,510.36   760.36, 2,260.36
R0           VSS    485.36, 1,485.36, 2,485.36   735.36, 2,235.36
MY           VDD    490.60, 1,490.60, 2,490.60   740.60, 2,240.60
MY           VSS    515.60, 1,515.60, 2,515.60   765.60, 2,265.60
============ ====== ============================ =====================

MX keeps every tap at its R0 position in x and moves the three taps of each
rail to the south edge and the two to the north, and R180 does the same to
the MY positions. MX also puts the clock, register and test pins on the south
edge, and MY swaps the input and output stream edges. Chip TopMetal2 that
covers both edges at the ten x positions of R0 therefore serves an MX copy as
well, and MX is possible on that condition. MY and R180 move the VDD taps
by 19.76 um and the VSS taps by 30.24 um, which puts every tap 5.24 um from
the place of an R0 tap of the other rail, so a strap pattern drawn for R0
would land on the wrong rail. They need a strap pattern of their own.

2.2 Keep-outs and spacing
-------------------------

Inside the outline the block keeps a margin of about 13 to 15 um that holds
no cell and no supply metal below TopMetal1 (run R5). Only the signal pins
with their wires and the TopMetal1 straps reach the outline, the straps on
the north and south edges only. The chip needs no margin of its own for the
grid, because the obstruction of TopMetal1 already keeps the chip's
TopMetal1 at its spacing (1.64 um) from the straps.

The halo is set by the pins. Each bundle leaves its edge straight on its own
layer and must then turn onto the crossing direction, which takes one track
a wire spread over the two layers of that direction. The chip's cells are
kept out of that band, as derived below (pins from the abstract of run R5).

====== ============================ ======= ====================================
Edge   Pins                         Halo    Tracks to turn the bundle
====== ============================ ======= ====================================
North  97 on Metal2 and Metal4,     21 um   49 on Metal3 and Metal5 at 0.42 um
       0.96 um apart, 92.16 um                (20.6 um)
West   51 on Metal3, 2.52 um        13 um   26 on Metal2 and Metal4 at 0.48 um
       apart, 126.00 um                       (12.5 um)
East   35 on Metal3, 2.52 um        9 um    18 on Metal2 and Metal4 at 0.48 um
       apart, 85.68 um                        (8.6 um)
South  None                         0 um    None needed
====== ============================ ======= ====================================

The two instances should lie at least the sum of their facing halos apart, for
example 21 um where a north edge faces a south edge and 22 um where an east
edge faces a west edge. The chip's drivers and receivers of the port signals
belong just outside the halo, because the port budgets of section 5 assume
an ``sg13g2_buf_4`` at every input and 10 fF at every output.

2.3 Pins
--------

Every signal pin is 0.30 um wide and 1.00 um deep at the outline. The table
gives the pin centres along their edge in the block's frame (R0), taken from
the abstract of run R5. In a bus, bit i lies at the first position plus i
times the step, and on the north edge the even bits are on the first layer
named.

=================== ===== ===== ========== ============ =========
Pins                Dir   Edge  Layer      First (um)   Step (um)
=================== ===== ===== ========== ============ =========
``in_tvalid``       in    West  Metal3     y 693.84
``in_tready``       out   West  Metal3     y 696.36
``in_tlast``        in    West  Metal3     y 698.88
``in_tdata[47:0]``  in    West  Metal3     y 701.40     2.52
``out_tvalid``      out   East  Metal3     y 714.00
``out_tready``      in    East  Metal3     y 716.52
``out_tlast``       out   East  Metal3     y 719.04
``out_tdata[31:0]`` out   East  Metal3     y 721.56     2.52
``test_mode``       in    North Metal2     x 1,822.08
``scan_en``         in    North Metal4     x 1,823.04
``scan_in[7:0]``    in    North Metal2, 4  x 1,824.00   0.96
``scan_out[7:0]``   out   North Metal2, 4  x 1,831.68   0.96
``clk``             in    North Metal2     x 1,839.36
``rst_n``           in    North Metal4     x 1,840.32
``clk_reg``         in    North Metal2     x 1,841.28
``rst_reg_n``       in    North Metal4     x 1,842.24
``reg_req``         in    North Metal2     x 1,843.20
``reg_we``          in    North Metal4     x 1,844.16
``reg_addr[7:0]``   in    North Metal2, 4  x 1,845.12   0.96
``reg_wdata[31:0]`` in    North Metal2, 4  x 1,852.80   0.96
``reg_ack``         out   North Metal2     x 1,883.52
``reg_rdata[31:0]`` out   North Metal4, 2  x 1,884.48   0.96
``VDD``, ``VSS``    inout North TopMetal1  Section 3.1
                          South
=================== ===== ===== ========== ============ =========

The north pins sit in the gap of the north macro row, between ``sample1``
and ``reference0``.

3. Supply
=========

3.1 Taps
--------

Each rail enters the block only at its five taps. A tap is a 5 x 5 um
TopMetal1 pin at the outline, on a 5 um strap of the grid, and the chip lands
its TopMetal2 on it through TopVia2. The VDD and VSS taps of one edge lie at
the same height and 25 um apart, so the chip's TopMetal2 must reach them as
separate shapes, one for each rail. TopVia2 goes onto the taps only, because
TopMetal1 elsewhere carries the straps of both rails and floating fill.

The following table gives the tap centres and the current each tap carries
at the measured power and at 1.25 times it (run R6, frozen design). The
currents are those of sign-off's static IR solution, read from each rail's
solved branch currents as the current in the TopMetal1 strap segment that
ends at the tap centre. Each was taken from the one TopMetal1 segment of the
rail's ``ir/VDD.current.csv`` or ``ir/VSS.current.csv`` with an end at the
tap centre. They were read from the frozen design's solution, whose drop the
ECO's sign-off repeats to the digit. Their sum is within 0.1 mA of the sweep power divided by the supply
(99.2 mW at 1.2 V, 82.6 mA). Two instances draw twice the total.

====== ====== ========== ========== ============ =============
Rail   Edge   x (um)     y (um)     Current (mA) At 1.25 (mA)
====== ====== ========== ========== ============ =============
VDD    North  510.36     1,513.28   17.89        22.36
VDD    North  1,510.36   1,513.28   19.64        24.55
VDD    North  2,510.36   1,513.28   11.43        14.29
VDD    South  760.36     2.50       19.34        24.18
VDD    South  2,260.36   2.50       14.26        17.83
VDD    All                          82.56        103.20
VSS    North  485.36     1,513.28   18.05        22.56
VSS    North  1,485.36   1,513.28   20.00        25.00
VSS    North  2,485.36   1,513.28   13.46        16.83
VSS    South  735.36     2.50       18.46        23.08
VSS    South  2,235.36   2.50       12.59        15.74
VSS    All                          82.56        103.20
====== ====== ========== ========== ============ =============

The measured power is that of the estimation sweep of a decoder-aided pass,
the block's heaviest phase, at the typical corner. It is 99.2 mW, and the
whole pass averages 92.8 mW (run R6, frozen design). The ECO's own
whole-pass run also gives 92.8 mW (run R6). The TopVia2 arrays and the chip's
TopMetal2 on the taps should carry these currents at 1.25 times within 70%
of their DC limits, as the requirements ask of the supply.

3.2 Static IR drop
------------------

The requirement is a static drop within 2% per rail at 1.25 times the sweep
power, from the chip's supply to the block's cells. The block's drop and the
chip's drop add, so the 2% is shared. Sign-off feeds the block from ideal
sources at its taps, and static drop scales with current. The block's share
at 1.25 times is therefore 1.25 times its measured drop, and the chip may
drop the rest, as worked out below (run R6, frozen design).

====== ==================== =========================== ===========================
Rail   Block, measured      Block at 1.25 times         Left to the chip
====== ==================== =========================== ===========================
VDD    0.975% (11.7 mV)     1.25 x 0.975% = 1.219%      2% - 1.219% = 0.781% (9.4 mV)
VSS    0.881% (10.6 mV)     1.25 x 0.881% = 1.101%      2% - 1.101% = 0.899% (10.8 mV)
====== ==================== =========================== ===========================

The chip's drop is its drop from its supply to the taps, with both instances
drawing 1.25 times the tap currents of section 3.1. The worst points inside
the block lie at (1,036.56, 555.15) um on VDD, at a leaf buffer under the
first lane's clock gate, and at (1,062.00, 552.27) um on VSS, at a delay
buffer of the ``clk`` tree (run R6, frozen design). Note that the block's
own sign-off limit, 1.6% at the measured power, is the whole 2% at 1.25
times. The chip's share thus rests on the measured drop and not on that
limit, and it shrinks whenever a later run's drop grows.

3.3 Current density
-------------------

No grid segment or via inside the block is over the 56% of the DC limit
that holds at the measured power (run R6, frozen design). The highest is a
Metal5 strap at the north VDD tap near (2,506, 1,426) um at 37.3%, while the
Metal1 rails reach 28.5% (VDD) and 27.2% (VSS) and the TopMetal1 straps
26.7%. The short Metal1 links that the IR solver adds beside cell pins are
not judged, and the largest carries 0.25 mA. On the ECO database the figures
are the same (run R6).

3.4 TopMetal2
-------------

TopMetal2 is empty over the whole block. The chip draws its straps and its
TopMetal2 fill there. On its own the block therefore misses the kit's
minimum global TopMetal2 density (TM2.c, 25%), and sign-off lists that rule
as open (run R6, frozen design). The rule is met at the chip, where the
chip's TopMetal2 over the block counts as well. Metal2 to Metal5 and
TopMetal1 are filled by the block to their density rules.

4. Clocks
=========

The block has two clocks, listed below. Their pins are on the north edge
(section 2.3).

=========== ===================== =============== ============================
Clock       Functional            Scan shift      Relation
=========== ===================== =============== ============================
``clk``     122.88 MHz (8.138 ns) 25 MHz (40 ns)  Core
``clk_reg`` 50 MHz (20 ns)        25 MHz (40 ns)  Asynchronous to ``clk``
=========== ===================== =============== ============================

The clocks need no phase relation. Every crossing between them is made in
the register port through two-stage synchronizers and is bounded inside the
block to one core period. Sign-off assumes 250 ps of setup and 50 ps of hold
uncertainty, and an ``sg13g2_buf_4`` driving each clock pin.

4.1 Trees
---------

Each tree starts at its clock pin as a balanced H-tree with buffers every
250 um, and its leaves drive at most eight sinks. A clock gate with more
than 450 registers is split into clones that sit at the centres of their
register groups, so the trunk reaches every group and each subtree stays
local. In run R6, whose tree is that of run R5, the decoder gate has eight
copies, the DFT gate four and the re-encoder and sample gates two each. The
spare flip-flops (192 on ``clk``, four on ``clk_reg``) hang on a net of
their own behind one buffer. A flip-flop more than 300 um from its clock
driver gets a buffer of its own, placed at the centre of the flip-flops
within 100 um of it, and in that tree this took 95 flip-flops, most of them
spares, behind 55 such buffers. Each of the twelve SRAM macros is clocked by
its own clone of its gate, fed from the trunk four buffer levels above that
gate, so the macro sees the clock ahead of its wrapper registers.

4.2 Insertion delay
-------------------

The following table gives the arrival at the block's flip-flops (9,886 on
``clk``, 80 on ``clk_reg``) after the clock pin, on the extracted layout
without derate (run R6, from ``scripts/clock_report.py`` on the ECO
database).

====== =========== ======== ========= ======== ========
Corner Clock       Min (ns) Mean (ns) Max (ns) Spread
====== =========== ======== ========= ======== ========
Slow   ``clk``     1.945    2.217     2.638    0.693
Slow   ``clk_reg`` 0.598    0.615     0.629    0.031
Fast   ``clk``     0.848    0.972     1.165    0.317
Fast   ``clk_reg`` 0.254    0.273     0.288    0.034
====== =========== ======== ========= ======== ========

The ``clk`` tree misses the specification's targets of 0.35 ns spread and
2.20 ns latest arrival at the slow corner, and of 0.20 ns spread at the fast
corner, where its latest arrival meets 1.20 ns. The spread comes from the
branch latencies. Registers under the sample gate and the decoder clone
``gate_clone6`` arrive from 1.95 ns and those under ``gate_clone2`` up to
2.64 ns, and the ungated trunk alone spreads 0.386 ns (slow). The SRAM clock
pins see the clock at 0.878 to 1.578 ns (slow) and 0.371 to 0.672 ns (fast)
(run R6). Nine macros lead their wrapper registers by at least the 0.80 ns
target at the slow corner. The decoder's ``extrinsic1``, ``metric0`` and
``metric1`` macros lead by 0.701, 0.775 and 0.577 ns. At the fast corner
``extrinsic1``, ``metric1`` and ``sample2`` fall short of the 0.35 ns target
(0.268 to 0.330 ns), while ``metric0`` meets it with 0.356 ns. The input
hold of those macros is met all the same (run R6, frozen design).

4.3 Insertion delay in the timing models
----------------------------------------

The Liberty models carry each tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on its clock pin. Every setup, hold and
clock-to-output arc is referred to the clock pin with the tree included, so
the chip's clock tree must deliver ``clk`` and ``clk_reg`` to the block's pins
early by the insertion delay, and a clock tree tool that reads these values
balances the block against the chip's own sinks. R6's models are written
only after the ECO's sign-off, so the values below are those of the models
built from run R5 (rising edge), whose tree R6 keeps.

====== ======================= =======================
Corner ``clk`` min, max (ns)   ``clk_reg`` min, max (ns)
====== ======================= =======================
Slow   0.623, 2.358            0.459, 0.490
Typ    0.421, 1.544            0.295, 0.326
Fast   0.298, 1.075            0.205, 0.237
====== ======================= =======================

These are the model writer's figures, and they differ from the flip-flop
arrivals of section 4.2 for two reasons (run R5). The minimum is the
arrival at an SRAM clock pin (``sample3`` at 0.623 ns, slow), which is
earlier than at any flip-flop. The models are also
written without the clock pin's driving cell, which puts every arrival about
0.25 ns earlier on ``clk`` and 0.13 ns on ``clk_reg`` at the slow corner. With
the driving cell kept, the database reads flip-flop arrivals of 1.916 to
2.607 ns (slow), within about 0.03 ns of section 4.2. The chip's clock tree
supplies its own driver, so the models' figures are the ones to balance to.

5. Port timing
==============

The specification's budgets are delays outside the block, counted from the
mean clock arrival at the block's registers. The chip's registers that launch
or capture port data are thus assumed to see their clock at that mean, and
the chip's clock tree must balance them to it. The minimum delay on every
port is 0 ns. The budgets are listed below.

================== =========================================== =========== ============== ========
Interface          Ports                                       Clock       Outside (ns)   Modes
================== =========================================== =========== ============== ========
Input stream       ``in_tvalid``, ``in_tdata``,                ``clk``     4.1 of 8.138   Both
                   ``in_tlast``, ``in_tready``
Output stream      ``out_tvalid``, ``out_tdata``,              ``clk``     3.3 of 8.138   Both
                   ``out_tlast``, ``out_tready``
Register port      ``reg_req``, ``reg_we``, ``reg_addr``,      ``clk_reg`` 9.0 of 20      Both
                   ``reg_wdata``, ``reg_ack``, ``reg_rdata``
Scan chains 0 to 6 ``scan_in[6:0]``, ``scan_out[6:0]``         ``clk``     16 of 40       Shift
Scan chain 7       ``scan_in[7]``, ``scan_out[7]``             ``clk_reg`` 16 of 40       Shift
================== =========================================== =========== ============== ========

Every input is assumed to be driven by an ``sg13g2_buf_4`` (clocks and
resets included), and every output to see 10 fF. The mean arrivals are
sign-off's, taken at every register midway between its early and its late
arrival, and are given in the next table (run R6, frozen design).

====== ============== ==================
Corner ``clk`` (ns)   ``clk_reg`` (ns)
====== ============== ==================
Slow   2.191          0.606
Typ    1.399          0.389
Fast   0.955          0.268
====== ============== ==================

The registers on port paths lie within 0.091 ns (``clk``) and 0.017 ns
(``clk_reg``) of the mean at the slow corner in the functional mode (run R6,
frozen design). The tightest port paths that sign-off recorded in the
functional mode are given below (run R6, frozen design).

================= ==================================== ============================
Interface         Setup slack, slow (ns)               Hold slack, fast (ns)
================= ==================================== ============================
Input stream      1.64 (inputs), 3.01 (``in_tready``)  0.20 (inputs), 0.18
                                                       (``in_tready``)
Output stream     0.05 (``out_tready``), 3.91          0.14 (outputs)
                  (outputs)
Register port     8.64 (inputs), 10.02 (outputs)       0.109 (inputs), 0.16
                                                       (outputs)
================= ==================================== ============================

The path from ``out_tready`` to the output data registers is the block's
worst setup path (+0.053 ns at the slow corner), so ``out_tready`` has no
margin beyond its 3.3 ns budget.

6. Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock, so the chip may drive it from any clock or
from none. Each clears its own domain alone, and the two may be asserted and
released in any order (``interface.rst``, section 6.3). The resets are listed
below with the minimum lengths of ``interface.rst``, section 6, which apply
with the clock running.

============= =========== ===================== ============================================
Reset         Clock       Minimum length        Effect
============= =========== ===================== ============================================
``rst_n``     ``clk``     3 cycles (24.4 ns)    Clears the core. ``in_tready`` and
                                                ``out_tvalid`` are low. By the fourth
                                                rising edge of ``clk`` after the release
                                                ``in_tready`` is high, and a RESET status
                                                word is sent first
``rst_reg_n`` ``clk_reg`` 3 cycles (60 ns)      Clears the register port front end.
                                                ``reg_ack`` is low and ``reg_rdata`` is 0,
                                                and the registers keep their values. Requests
                                                are taken two cycles after release
============= =========== ===================== ============================================

At power-up both resets are held low with both clocks running for at least
these lengths, and then released in either order. The RESET status word
waits for ``out_tready``, and a self-test start is refused while it waits, so
the MAC buffer must accept it. A register access raised while ``rst_n`` is
low waits for its release and is then performed once. Stream traffic does not
see ``rst_reg_n``.

The register file and the ``clk`` side of the register port take both
resets through synchronizers on ``clk`` that assert them on a ``clk`` edge as
well, so they enter a reset at the second or third rising edge of ``clk``
after it is asserted (``interface.rst``, section 6). Inside the block the
path from each reset pin to its synchronizers is bounded to one core period
without clock latency, and it has no hold relation. With ``test_mode`` high
every synchronizer is bypassed, so the tester drives the resets directly.

7. Scan
=======

Scan is full, with 9,966 scan flip-flops on eight chains (run R6), and no
chain mixes the clocks. Shifting needs ``test_mode`` and ``scan_en`` high and
both clocks at 25 MHz. The chains are listed below with their lengths
(run R6).

======= ======================================== =========== ==============
Chain   Ports                                    Clock       Length
======= ======================================== =========== ==============
0 to 5  ``scan_in[0]`` to ``scan_in[5]``,         ``clk``     1,413 each
        ``scan_out[0]`` to ``scan_out[5]``
6       ``scan_in[6]``, ``scan_out[6]``          ``clk``     1,408
7       ``scan_in[7]``, ``scan_out[7]``          ``clk_reg`` 80
======= ======================================== =========== ==============

A full load takes 1,413 shift cycles, 56.5 us at 25 MHz. The project's shift
simulation on the ECO netlist passed a 1,477-bit pattern through every
chain (run R6). Sign-off has two modes, ``func`` and ``shift``, and capture
with ``test_mode`` high is not a constrained mode of its own. In functional
use ``test_mode`` and ``scan_en`` are held at 0 and the scan inputs at a
constant level.

Every scan input meets hold with the budget's minimum delay of 0 ns. The
tightest is ``scan_in[4]`` with 0.461 ns at the slow corner and 0.156 ns at
the fast corner (run R6, frozen design).

The timing models carry no arcs from the scan inputs, whose paths are false
in the functional mode. Shift timing at the chip therefore uses the netlist,
the SPEF and ``sdc/resolved/shift.sdc``.

8. Memory self-test
===================

The self-test runs March C- on all twelve SRAM macros, two at a time, and is
started and read through the register port (``interface.rst``, section 5.4).
It runs as follows.

==== =========================================================================
Step Action
==== =========================================================================
1    Wait until the block is idle (``STATUS.BUSY`` low, no packet in progress,
     the RESET status word accepted)
2    Write ``CONTROL`` with bit 0 set (0x1, or 0x3 to keep the pass cap set)
3    Poll ``STATUS`` until ``BIST_DONE`` is set, at most 28,285 ``clk`` cycles
     (230 us at 122.88 MHz) after the write's ``reg_ack`` rises
4    Read ``BIST_PASS`` and the failing memories in ``BIST_FAIL``
==== =========================================================================

A start that meets a descriptor in the same cycle, or any start while the
block is busy, is refused and sets ``BIST_REFUSED``. While the test runs
``in_tready`` is low, and the test leaves the memories' contents undefined.
The bench's self-test run passed on the ECO netlist from three random start
states and from all ones, in the ECO's sign-off, whose gate
simulations passed 24 of 24 (run R6). The test's power was
not measured on its own.

9. Pass-cap bit
===============

``CONTROL`` bit 1 (``PASS_CAP``) limits every window to its first pass. It is
added to the final database as a metal-only change on spare cells, and in
run R6 the change is applied. It took the same ten spare cells as in run R5,
and the bench measured the capped status word at 12,003 cycles against the
12,500 of ``plan.rst``, section 8.3 (run R6). In the frozen design bit 1
reads as 0 and ignores writes. With the change it behaves as follows.

================================================== ===================================
Behaviour                                          Where specified
================================================== ===================================
Set by bit 1 of every ``CONTROL`` write, read back ``interface.rst``, section 5.2
Copied when a window's descriptor is accepted      ``interface.rst``, section 5.3
Neither used nor changed by the self-test          ``interface.rst``, section 5.4
Cleared by ``rst_n``, kept through ``rst_reg_n``   ``interface.rst``, sections 6.1 to 6.3
Capped status word within 12,500 cycles            ``plan.rst``, section 8.3
================================================== ===================================

Software written for the changed block also runs on the frozen one, where
writing bit 1 has no effect and every window may run three passes. The change
keeps the outline, the pins, the taps, the placement and the clock tree of
the frozen design, so sections 2 and 3 hold for both. The GDS, netlists,
timing models and parasitics of the hand-off views are those of the changed
database.

The spare cells that the change took in run R6 are listed below, each with
its distance to the logic that it joins.

=================================================== =============== ========
Spare cell                                          Cell            Distance
=================================================== =============== ========
``spare_g8_flop0``, now ``registers.pass_cap``      sg13g2_sdfrbp_1 5.1 um
``spare_g57_flop0``, now ``registers.set_pass_cap`` sg13g2_sdfrbp_1 11.4 um
``spare_g57_inv1``                                  sg13g2_inv_1    7.4 um
``spare_g57_mux2``                                  sg13g2_mux2_1   14.9 um
``spare_g27_nand2``                                 sg13g2_nand2_1  16.1 um
``spare_g27_nor2``                                  sg13g2_nor2_1   19.9 um
``spare_g27_mux2``                                  sg13g2_mux2_1   22.4 um
``spare_g27_inv0``                                  sg13g2_inv_1    37.5 um
``spare_g57_nor2``                                  sg13g2_nor2_1   75.5 um
``spare_g8_mux2``                                   sg13g2_mux2_1   115.4 um
=================================================== =============== ========

The script touched 24 nets and removed 16 wires before routing them. The
router went from 195 violations to none in 13 min 52 s at 7 threads, and the
antenna check after the route found no violation (run R6). In run R5 one
rerouted net (``net32067``) was left at a Metal3 ratio of 417 against 200.
The change's script now repairs such a net without diodes, by moving its
long Metal2 and Metal3 guides two layers up and routing it again. On R6's
database the route left no net to repair, so that step did not run, and
the ECO's sign-off found no net over its antenna ratio (run R6).
