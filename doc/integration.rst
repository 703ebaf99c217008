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

The block is not signed off. Measured figures below come from run R9
(``runs/r9.rst``), the run of release 1.2, and each is marked with it. They
are those of the pass-cap ECO database (section 9), from which the hand-off
views are written. The ECO differs from the frozen design only in eleven
spare cells and the nets that they join. The frozen design's sign-off gives
the same figures within 0.02 ns, except hold at the fast corner (+0.093 ns
against +0.098 ns).

Run R9 rebuilt every database of run R8 byte for byte, so figures of R8's
records hold for R9 as well. Later layouts, which add antenna diodes at the
SRAMs and hold and size the clock tree, are not releases and are not
described here. Every open item stands in ``signoff/pending``, and section
1.4 lists those that reach the chip.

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

The open items of run R9 that the chip sees are listed below.

=================== ========================================= ==================================
Item                Figure (run R9)                           Effect at the chip
=================== ========================================= ==================================
Clock insertion     2.467 ns (slow) against 2.20 ns, and      The chip must deliver the clocks
delay               1.183 ns (fast) against 1.20 ns, met      earlier than planned (section 4.3)
Clock skew          0.455 ns (slow) against 0.35 ns, and      None outside the block. The port
                    0.240 ns (fast) against 0.20 ns           registers stay within 0.192 ns of
                                                              the mean (section 5)
TopMetal2 density   TM2.c, no TopMetal2 in the block          Met by the chip (section 3.4)
Antenna ratio       net31507, to the ``A_BIST_ADDR[6]`` pin   A gate oxide of
                    of ``reencoder.reference1.macro``, at     ``reference1.macro`` at risk of
                    224 on Metal4 against 200, counted with   plasma damage during the chip's
                    the SRAM's own metal and gates            manufacture
=================== ========================================= ==================================

Sign-off times the database, which holds no metal fill, and the fill is
added to the GDS alone. Without the fill, setup and hold are met at every
corner in both modes, with +0.241 ns of setup at the slow corner and
+0.098 ns of hold at the fast corner (frozen design +0.093 ns), and the
scan inputs meet hold (section 7). With the fill of the GDS taken as
grounded (``scripts/fill_timing.py``, an upper bound), setup at the slow
corner is +0.216 ns and hold at the fast corner +0.100 ns, on both
databases. No pin is over its slew, capacitance or fanout limit at any
corner. Sign-off's antenna check, which reads each SRAM pin from its LEF,
finds no net over its ratio, but the project's strict check of the filled
GDS, which counts the SRAMs' own metal and gates, finds the net of the
table above. TM2.c is the only DRC marker of either filled GDS.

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
positions along the edges in each orientation, in the block's frame,
from the abstract of run R9.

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
kept out of that band, as derived below (pins from the abstract of run R9).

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
the abstract of run R9. In a bus, bit i lies at the first position plus i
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
at the measured power and at 1.25 times it (run R9). The currents are those
of sign-off's static IR solution, each taken from the one TopMetal1 segment
of the rail's ``ir/VDD.current.csv`` or ``ir/VSS.current.csv`` with an end
at the tap centre. Their sum is within 0.1 mA of the sweep power divided by
the supply (98.4 mW at 1.2 V, 82.0 mA). Two instances draw twice the total.

====== ====== ========== ========== ============ =============
Rail   Edge   x (um)     y (um)     Current (mA) At 1.25 (mA)
====== ====== ========== ========== ============ =============
VDD    North  510.36     1,513.28   17.58        21.98
VDD    North  1,510.36   1,513.28   19.73        24.66
VDD    North  2,510.36   1,513.28   11.42        14.28
VDD    South  760.36     2.50       19.03        23.79
VDD    South  2,260.36   2.50       14.21        17.76
VDD    All                          81.97        102.46
VSS    North  485.36     1,513.28   17.77        22.21
VSS    North  1,485.36   1,513.28   20.00        25.00
VSS    North  2,485.36   1,513.28   13.28        16.60
VSS    South  735.36     2.50       18.41        23.01
VSS    South  2,235.36   2.50       12.51        15.64
VSS    All                          81.97        102.46
====== ====== ========== ========== ============ =============

The measured power is that of the estimation sweep of a decoder-aided pass,
the block's heaviest phase, at the typical corner. It is 98.4 mW, and the
whole pass averages 93.1 mW (run R9). The frozen design gives the same
figures. The TopVia2 arrays and the chip's TopMetal2 on the taps should
carry these currents at 1.25 times within 70% of their DC limits, as the
requirements ask of the supply.

3.2 Static IR drop
------------------

The requirement is a static drop within 2% per rail at 1.25 times the sweep
power, from the chip's supply to the block's cells. The block's drop and the
chip's drop add, so the 2% is shared. Sign-off feeds the block from ideal
sources at its taps, and static drop scales with current. The block's share
at 1.25 times is therefore 1.25 times its measured drop, and the chip may
drop the rest, as worked out below (run R9).

====== ==================== =========================== ===========================
Rail   Block, measured      Block at 1.25 times         Left to the chip
====== ==================== =========================== ===========================
VDD    0.988% (11.9 mV)     1.25 x 0.988% = 1.235%      2% - 1.235% = 0.765% (9.2 mV)
VSS    0.879% (10.6 mV)     1.25 x 0.879% = 1.099%      2% - 1.099% = 0.901% (10.8 mV)
====== ==================== =========================== ===========================

The chip's drop is its drop from its supply to the taps, with both instances
drawing 1.25 times the tap currents of section 3.1. The worst points inside
the block lie at (1,320.72, 412.53) um on VDD and at (1,320.24, 385.95) um
on VSS, both at buffers of the ``clk`` tree below a tap (run R9). Note that
the block's own sign-off limit, 1.6% at the measured power, is the whole 2%
at 1.25 times. The chip's share thus rests on the measured drop and not on
that limit, and it shrinks whenever a later run's drop grows.

3.3 Current density
-------------------

No grid segment or via inside the block is over the 56% of the DC limit
that holds at the measured power (run R9). The highest is a Metal5 strap at
the north VDD tap near (2,506, 1,426) um at 37.4%, while the Metal1 rails
reach 26.0% (VDD) and 35.2% (VSS) and the TopMetal1 straps 26.7%. The short
Metal1 links that the IR solver adds beside cell pins are not judged, and
the largest carries 0.41 mA. The frozen design gives the same figures.

3.4 TopMetal2
-------------

TopMetal2 is empty over the whole block. The chip draws its straps and its
TopMetal2 fill there. On its own the block therefore misses the kit's
minimum global TopMetal2 density (TM2.c, 25%), and sign-off lists that rule
as open (run R9). The rule is met at the chip, where the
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

``clk`` runs from its pin through a trunk built ahead of the tree builder,
an H-tree of ``sg13g2_buf_16`` to 32 taps over the register band (8 x 4),
with every tap 2,772.5 um of wire and seven buffers from the pin
(``plan.rst``, section 10.4). Each group of registers hangs on its nearest
tap through one cell, which is its clock gate, a clone of the gate or an
``sg13g2_buf_1``, and the local trees below those cells are evened to the
same number of levels. The spare flip-flops (202 on ``clk``, four on
``clk_reg``) count as ungated registers of their tap. Each of the twelve
SRAM macros is clocked by its own clone of its gate, fed from the trunk's
feed above the root, so the macro sees the clock ahead of its wrapper
registers. ``clk_reg`` clocks 84 registers beside the north pins through a
small tree of its own.

4.2 Insertion delay
-------------------

The following table gives the arrival at the block's flip-flops (10,030 on
``clk``, 84 on ``clk_reg``) after the clock pin, on the extracted layout
without derate (run R9, from ``scripts/clock_report.py`` on the ECO
database).

====== =========== ======== ========= ======== ========
Corner Clock       Min (ns) Mean (ns) Max (ns) Spread
====== =========== ======== ========= ======== ========
Slow   ``clk``     2.012    2.212     2.467    0.455
Slow   ``clk_reg`` 0.458    0.475     0.484    0.026
Fast   ``clk``     0.942    1.039     1.183    0.240
Fast   ``clk_reg`` 0.192    0.210     0.220    0.029
====== =========== ======== ========= ======== ========

The ``clk`` tree misses the specification's targets of 0.35 ns spread and
2.20 ns latest arrival at the slow corner, and of 0.20 ns spread at the fast
corner, where its latest arrival meets 1.20 ns. The trunk's east half
reaches its taps later than the west half, because its wires detour around
the decoder's macros (as read on run R7, ``plan.rst`` section 10.4.5), and
the latest registers are those of the decoder's gate on tap 25 (2.429 to
2.467 ns, slow). The SRAM clock pins see the clock
at 0.690 to 0.949 ns (slow) and 0.323 to 0.498 ns (fast). Every macro leads
its wrapper registers by at least the targets, 1.110 ns against 0.80 ns at
the slow corner and 0.467 ns against 0.35 ns at the fast corner, both at
``sample2`` (run R9).

4.3 Insertion delay in the timing models
----------------------------------------

The Liberty models carry each tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on its clock pin. Every setup, hold and
clock-to-output arc is referred to the clock pin with the tree included, so
the chip's clock tree must deliver ``clk`` and ``clk_reg`` to the block's pins
early by the insertion delay, and a clock tree tool that reads these values
balances the block against the chip's own sinks. The values of the models
of run R9 (rising edge) are given below.

====== ======================= =======================
Corner ``clk`` min, max (ns)   ``clk_reg`` min, max (ns)
====== ======================= =======================
Slow   0.628, 2.381            0.361, 0.387
Typ    0.419, 1.597            0.231, 0.257
Fast   0.299, 1.140            0.160, 0.186
====== ======================= =======================

These are the model writer's figures, and they differ from the arrivals of
section 4.2 for two reasons. The minimum on ``clk`` lies near the arrival at
the earliest SRAM clock pin (``reference0``, 0.690 ns at the slow corner),
which is earlier than at any flip-flop. The models are also written without
the clock pin's driving cell, and their maxima lie 0.086 ns (``clk``) and
0.097 ns (``clk_reg``) below the latest flip-flop arrivals of section 4.2 at
the slow corner. The chip's clock tree supplies its own driver, so the
models' figures are the ones to balance to.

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
arrival, and are given in the next table (run R9).

====== ============== ==================
Corner ``clk`` (ns)   ``clk_reg`` (ns)
====== ============== ==================
Slow   2.182          0.467
Typ    1.444          0.298
Fast   1.019          0.204
====== ============== ==================

The registers on port paths lie within 0.192 ns (``clk``) and 0.017 ns
(``clk_reg``) of the mean at the slow corner in the functional mode (run R9),
against the 0.5 and 0.6 ns that sign-off allows. The tightest port paths
that sign-off recorded in the functional mode are given below (run R9).

================= ==================================== ============================
Interface         Setup slack, slow (ns)               Hold slack, fast (ns)
================= ==================================== ============================
Input stream      1.64 (inputs), 2.96 (``in_tready``)  0.100 (inputs), 0.20
                                                       (``in_tready``)
Output stream     1.24 (``out_tready``), 2.25          0.28 (``out_tready``), 0.32
                  (outputs)                            (outputs)
Register port     7.61 (inputs), 10.08 (outputs)       0.129 (inputs), 0.15
                                                       (outputs)
================= ==================================== ============================

The tightest input hold is ``in_tlast`` at the fast corner, and the tightest
setup is from ``out_tready`` through the output slice to the output data
registers.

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

Scan is full, with 10,114 scan flip-flops on eight chains (run R9), and no
chain mixes the clocks. Shifting needs ``test_mode`` and ``scan_en`` high and
both clocks at 25 MHz. The chains are listed below with their lengths
(run R9).

======= ======================================== =========== ==============
Chain   Ports                                    Clock       Length
======= ======================================== =========== ==============
0 to 5  ``scan_in[0]`` to ``scan_in[5]``,         ``clk``     1,433 each
        ``scan_out[0]`` to ``scan_out[5]``
6       ``scan_in[6]``, ``scan_out[6]``          ``clk``     1,432
7       ``scan_in[7]``, ``scan_out[7]``          ``clk_reg`` 84
======= ======================================== =========== ==============

A full load takes 1,433 shift cycles, 57.3 us at 25 MHz. The project's shift
simulation on the ECO netlist passed a 1,497-bit pattern through every
chain (run R9). Sign-off has two modes, ``func`` and ``shift``, and capture
with ``test_mode`` high is not a constrained mode of its own. In functional
use ``test_mode`` and ``scan_en`` are held at 0 and the scan inputs at a
constant level.

Every scan input meets hold with the budget's minimum delay of 0 ns. The
tightest is ``scan_in[0]`` with 0.374 ns at the slow corner and 0.100 ns at
the fast corner (run R9).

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
simulations passed 24 of 24 (run R9). The test's power was
not measured on its own.

9. Pass-cap bit
===============

``CONTROL`` bit 1 (``PASS_CAP``) limits every window to its first pass. It is
added to the final database as a metal-only change on spare cells, and in
run R9 the change is applied. It took eleven spare cells, and the bench
measured the capped status word at 12,004 cycles against the 12,500 of
``plan.rst``, section 8.3 (run R9). In the frozen design bit 1 reads as 0
and ignores writes. With the change it behaves as follows.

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

The spare cells that the change took in run R9 are listed below, each with
its distance to the logic that it joins.

=================================================== =============== ========
Spare cell                                          Cell            Distance
=================================================== =============== ========
``spare_g20_flop1``, now ``registers.pass_cap``     sg13g2_sdfrbp_1 5.4 um
``spare_g2_flop0``, now ``registers.set_pass_cap``  sg13g2_sdfrbp_1 11.4 um
``spare_g2_mux2``                                   sg13g2_mux2_1   17.6 um
``spare_g97_nor2``                                  sg13g2_nor2_1   42.3 um
``spare_g97_nand2``                                 sg13g2_nand2_1  42.5 um
``spare_g2_nor2``                                   sg13g2_nor2_1   58.1 um
``spare_g8_inv0``                                   sg13g2_inv_1    59.5 um
``spare_g97_inv1``                                  sg13g2_inv_1    67.7 um
``spare_g8_nor2``                                   sg13g2_nor2_1   71.4 um
``spare_g97_mux2``                                  sg13g2_mux2_1   76.2 um
``spare_g20_mux2``                                  sg13g2_mux2_1   117.2 um
=================================================== =============== ========

The script touched 28 nets and removed 19 wires before routing them. The
router went from 343 violations to none in 19 min at 7 threads, and the
antenna check after the route found no violation, so the script's repair of
long guides did not run. The ECO's sign-off found no net over its antenna
ratio (run R9).
