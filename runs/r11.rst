.. ===========================================================================
.. r11.rst: diodes on SRAM nets, held and sized clock tree (run R11)
.. ===========================================================================

==============================================================
Run R11: diodes on every SRAM net, held and sized clock tree
==============================================================

R11 is the first layout with a diode at every gate on an SRAM's net, the
clock tree held through every legalization after it, the antenna repair
with a margin in the repair stage, and the clock sizing step of plan
10.4.5. It was built twice at 14 threads. The first build, in one
checkout, ran the sizing step, the repair on global-route parasitics and
the route and repair stages several times while the sizing was mended
(section 1). Its build folder was lost with its machine before the fill.
The layout of record was then rebuilt from an empty ``build/`` at commit
e4d2222 on a machine of 15 cores at 2.0 GHz, with ``make fill`` and then
the sign-off targets one by one. It gave the same placement
(``3_place.odb`` MD5 fe4cef47e339, as R9's), the same 56 resized clock
buffers and the same figures in every stage log that both builds wrote.
R11 is not a release.

The stage times of both builds are given below. The second machine took
1.8 to 3.1 times as long.

===================================== ============= =============
Stage                                 First build   Rebuild
===================================== ============= =============
Netlist                               305 s         673 s
Floorplan                             69 s          125 s
Placement                             324 s         576 s
Detailed placement                    223 s         406 s
Clock tree                            144 s         276 s
Clock sizing                          190 s         436 s
Repair on global-route parasitics     180 s         471 s
Routing                               1,217 s       3,811 s
Repair stage                          3,395 s       9,972 s
Final                                 456 s         850 s
===================================== ============= =============

1. Clock tree
=============

The following table gives ``scripts/clock_report.py`` at each routed
database, on the repair stage's own extraction (OpenROAD with the kit's
rules, section 10.5 of the plan), for R9, R10 and the layouts of R11. The
figures are register skew at both corners and the latest register at the
slow corner, without derate. The bounds are the figures listed for run R7,
which a repair may not make worse.

======================================== ========= ========= =========
Routed database                          Skew,     Skew,     Latest,
                                         slow (ns) fast (ns) slow (ns)
======================================== ========= ========= =========
Bound (run R7)                           0.481     0.235     2.469
R9                                       0.470     0.246     2.483
R10                                      0.495     0.256     2.456
R11, tree held, no sizing                0.488     0.252     2.491
Same, 25 buffers sized on its extraction 0.354     0.216     2.462
R11, 57 buffers sized on global routes   0.695     0.256     2.676
Same wires, the five ``sg13g2_buf_2``    0.409     0.206     2.390
moves taken back
Same wires, all 57 taken back            0.446     0.228     2.416
R11 of record, 56 buffers, ``buf_4`` up  0.460     0.231     2.494
======================================== ========= ========= =========

Holding the tree did not bring the skew back to R9's. On R10, the
placement estimates of every register at the tree stage, after global
routing and on the final database had the same spread, and 452 registers
had moved by at most 24 ps. The router rewired 212 of R10's 2,676 clock
nets around the new diodes, and the whole tree arrived 25 to 52 ps earlier
than on R9, the west half most. ``clock_feed`` held 0.306 pF against
0.356 pF on R9. The east half moved less, so the skew rose. With the tree
held (R11 without sizing), every tap arrived within about 10 ps of R9,
and the latest registers were again those of ``decoder_gate.gate_tap25``
and ``gate_tap27``.

The sizing step was first run in the repair stage on its extraction, where
it resized 25 buffers and, with the wires unchanged, met the bounds by a
wide margin. The incremental route of the resized buffers' nets was then
refused three times for pins without access:

.. code-block:: text

   [ERROR DRT-1231] Pin clkbuf_0_clock_ungated_14_1/X does not have access point
   [ERROR DRT-1231] Pin clkbuf_0_decoder_clk_tap27/X does not have access point
   [ERROR DRT-1231] Pin clkbuf_0_reencoder.clk_tap15/X does not have access point
   ECO: routing failed three times (detailed routing failed three times), 82642 signal wires removed to route every net

The route of every net from its guides then stood at 10,482 violations
from its fifth iteration on, and the stage was stopped. The step was moved
ahead of routing, to the global routes, in a session of its own
(``flow/clock_size.tcl``), since in the repair's session the estimate after
the sizing stopped with EST-0104. The global routes read the late east
taps, but not well enough for weak drivers: tap 23's buffer, cut to an
``sg13g2_buf_2``, left its registers at 2.57 to 2.63 ns once routed. With
``sg13g2_buf_4`` as the smallest size, the layout of record meets both
skew bounds and misses the insertion bound by 25 ps at the routed database.

2. Diodes and the repair stage
==============================

The route stage's first hook gave every SRAM input and every gate on an
SRAM's net a diode of its own, all with the clock tree held:

.. code-block:: text

   Diodes: 2560 SRAM inputs and 956 gates on SRAM nets, 3516 without a diode in reach
   Diodes: 3516 added as SRAM_DIODE_*, 38 beyond reach

The 38 beyond reach stand 45.9 to 52.6 um from their pins against 45 um,
most of them at ``turbo_decoder.extrinsic0.macro``. ``repair_antennas`` on
the global routes then added 225, 16 and 4 diodes, and the route ended
with no violation.

The repair stage took 9,972 s. It started from a worst setup slack of
-0.90 ns at the slow corner on the routed wires, inserted 79 buffers and
9 hold buffers, buffered 201 of 218 pins within 10% of their electrical
limits in its first round and 7 of 7 in its second, and added 73, 7 and 1
diodes in its three antenna rounds against the 10% margin. Its own
extraction at the end reads:

.. code-block:: text

   == after ECO
   worst slack max 0.48
   worst slack min 0.10
   tns max 0.00

The fanout report beside it lists buffers such as ``place30729/X`` at 16
against 8. Its loads are eight ``A_BIST_DIN`` pins of
``turbo_decoder.metric0.macro`` and their eight diodes, and the stage
keeps such nets from ``repair_design``, as on R10.

3. Clock report
===============

``scripts/clock_report.py`` ran on the final database with the SPEFs of
sign-off's own extraction (``signoff run --only parasitics``, 325 s). The
table below gives its figures for R9, R10 and R11 side by side, against the
bounds of run R7 and the targets.

==================================== ========= ========= =========
Figure (ns)                          Skew,     Skew,     Insertion,
                                     slow      fast      slow
==================================== ========= ========= =========
Target                               0.35      0.20      2.20
Bound (run R7)                       0.481     0.235     2.469
R9, release 1.2                      0.455     0.240     2.467
R10                                  0.494     0.265     2.457
R11                                  0.457     0.233     2.489
==================================== ========= ========= =========

R11 meets both skew bounds and misses the insertion bound by 20 ps. The
latest registers are again those of ``decoder_gate.gate_tap25`` (2.438 to
2.478 ns) and registers behind no clock gate (branch ``port:clk``, 3,445
registers, up to 2.489 ns). At
the fast corner the insertion delay is 1.192 ns against 1.20 ns, and every
macro leads its registers by at least 1.038 ns (slow) and 0.430 ns (fast),
against 0.80 and 0.35 ns. The report's last lines read:

.. code-block:: text

   slow: clk register skew 0.457 ns, over 0.350 ns
   slow: clk insertion delay 2.489 ns, over 2.200 ns
   fast: clk register skew 0.233 ns, over 0.200 ns
   CLOCK REPORT FAIL

The sizing step lowers the spread between the taps, but it takes the
trunk above the tap buffers as built, so it cannot move the latest taps
earlier than the trunk delivers them. A lower insertion delay needs a
faster east half of the trunk, whose wires on R7 detoured around the
decoder's macro island (plan 10.4.5). The trunk was not read again on R11.

4. Strict antenna check
=======================

The strict check of the frozen design's filled GDS started at 08:02 UTC at
10 threads and had not finished when this record was written.

5. Fill in sign-off's extraction
================================

The 'tool:' row of the timing with the fill was tried again on R11's
routed database (``5_route.odb``). Two Metal3 dbFill bars of 983 x 1 um
were drawn 0.6 um above and below net34662, the longest horizontal Metal3
wire, and ``signoff run --only parasitics`` (signoff 1.6d) ran on a copy
with the bars and on one without them. Every corner's SPEF was equal in
both but for the date, with net34662 at 0.273871 pF, so sign-off's
extraction still leaves out fill held in the database and the row stays.

6. Not run and open
===================

- The frozen design's sign-off, its own checks other than the clock
  report and the strict antenna check (floorplan, scan shift, reset,
  current density, timing with the fill), the whole-pass power run, the
  pass-cap ECO, its sign-off and the hand-off views have not run on R11.
  The rebuild on the slower machine reached the filled GDS 4 h 58 min
  after it started, and the rest had not run when this record was
  written.
- The clock insertion delay is 20 ps past the figure listed for it
  (section 3).
- The layout picture of the final database is ``runs/r11_final.png``.
