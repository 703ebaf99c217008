.. ===========================================================================
.. r11.rst: diodes on SRAM nets, held and sized clock tree (run R11)
.. ===========================================================================

==============================================================
Run R11: diodes on every SRAM net, held and sized clock tree
==============================================================

R11 is the first layout with a diode at every gate on an SRAM's net, the
clock tree held through every legalization after it, the antenna repair
with a margin in the repair stage, and the clock sizing step of plan
10.4.5. It was built three times at 14 threads. The first build, in one
checkout, ran the sizing step, the repair on global-route parasitics and
the route and repair stages several times while the sizing was mended
(section 1). Its build folder was lost with its machine before the fill.
The layout of record was then rebuilt from an empty ``build/`` at commit
e4d2222 on a machine of 15 cores at 2.0 GHz, with ``make fill`` and then
the sign-off targets one by one, and its folder was lost with that machine
after the strict antenna check of the frozen design's GDS (section 4). The
third build, from an empty ``build/`` with the same flow on a machine of
the same kind, again ran ``make fill``. Each rebuild gave the same
placement (``3_place.odb`` MD5 fe4cef47e339, as R9's), the same 56 resized
clock buffers and the same figures in every stage log that the builds
wrote. R11 is not a release.

The stage times of the three builds are given below. The machines of the
rebuilds took 1.6 to 3.1 times as long as the first.

===================================== ============= ============= =============
Stage                                 First build   Rebuild       Third build
===================================== ============= ============= =============
Netlist                               305 s         673 s         596 s
Floorplan                             69 s          125 s         121 s
Placement                             324 s         576 s         637 s
Detailed placement                    223 s         406 s         363 s
Clock tree                            144 s         276 s         266 s
Clock sizing                          190 s         436 s         439 s
Repair on global-route parasitics     180 s         471 s         494 s
Routing                               1,217 s       3,811 s       3,157 s
Repair stage                          3,395 s       9,972 s       9,031 s
Final                                 456 s         850 s         691 s       
===================================== ============= ============= =============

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

``make clock-trunk`` (``scripts/clock_trunk.tcl``) then read the arrivals
along the trunk and below every tap of the third build's final database,
at the slow corner of the same extraction. It gives the same latest
register, 2.489 ns. The trunk delivers its 32 taps at 1.442 to 1.762 ns,
the east half last, as on R7. The latest registers are not those of the
latest tap:

.. code-block:: text

   spare_g69_flop0/CLK 2.489  clock_level_13 sg13g2_buf_4 2.488 |
     clkbuf_3_2__f_clock_ungated_16 sg13g2_buf_4 2.255 (8 pins) |
     clkbuf_0_clock_ungated_16 sg13g2_buf_8 1.933 | clock_ungated_16_buffer sg13g2_buf_1
   turbo_decoder.backward.llr_step[4]$_DFFE_PN0P_/CLK 2.478  clkbuf_5_10__f_decoder_clk_tap25 sg13g2_buf_16 2.475 |
     clock_split_25 sg13g2_buf_16 2.302 | clkbuf_0_decoder_clk_tap25 sg13g2_buf_8 2.138 |
     decoder_gate.gate_tap25 sg13g2_slgcp_1 1.966

- Four registers under tap 16, the spare flip-flops ``spare_g69_flop0``
  and ``spare_g17_flop1`` and ``estimator.z_previous[28]`` and ``[30]``,
  arrive at 2.486 to 2.489 ns behind ``clkbuf_3_2__f_clock_ungated_16``,
  which drives eight pins spread over 360 um, each of the four through a
  buffer of its own that evens out the levels. The ungated group of tap 16
  thus spans 2.219 to 2.489 ns. The sizing step cut that buffer from
  ``sg13g2_buf_16`` to ``sg13g2_buf_4`` to raise the earliest register
  under tap 16 (2.047 to 2.119 ns on the global routes). Routed, the four
  arrive 0.23 ns after its output, through its wire and their levelling
  buffers, and they are the latest registers of the design. It is the fault of section 1 again, a weak driver on a
  spread net read from the global routes, at ``sg13g2_buf_4`` in place of
  ``sg13g2_buf_2``.
- The 150 registers of ``decoder_gate.gate_tap25`` arrive at 2.438 to
  2.478 ns, behind the latest tap (1.762 ns, 635 um of wire on its tap
  net), the gate (0.20 ns) and three levels of the local tree.

Without the first, the insertion delay would stand at that of the second,
2.478 ns, still 9 ps past the bound. The feed from the pin to the root was
read as well, with ``get_property`` in an OpenROAD session on the routed
database and the slow SPEF. Its 1,143 um of wire take 0.169 ns, and the
root buffer's input sees a slew of 0.358 ns. The clock report's placement
estimate, which uses the platform's clock RC, gives 0.33 ns and 0.655 ns
for the same wire. On that estimate a buffer added by hand halfway along
the feed, on a copy of the clock sizing stage's database, took 97 ps
(slow) and 126 ps (fast) off every register, with the skew and the macro
leads unchanged. On the routed figures, such a buffer's own delay of 0.13
to 0.18 ns takes back about as much as it saves, as plan 10.4.2 found, so
the feed is not the cause.

4. Antenna checks
=================

The strict check of the rebuild's frozen filled GDS ran at 10 threads from
08:02 to 08:43 UTC and found 12 markers, all on one net, two at its gate
on each layer from Metal2 to TopMetal2:

.. code-block:: text

   Ant.b_Metal2 ratio 208.3, gate registers.status_copy\[18\]$_DFF_P_ (sg13g2_sdfrbpq_1) D=net10231

No SRAM input and no gate on an SRAM's net is over the limit. The net is
above 200 and within the 220 that may stand. The third build's check of
its GDS was stopped after 8 minutes to give its cores to the trial below.

Sign-off's ``antenna`` check of the third build's final database fails on
the same gate, which the router's own count puts at 207.35:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 189 s
           fail nets: 1 nets break an antenna rule: net10231 on Metal2 at
           registers.status_copy[18]$_DFF_P_/D (ratio 207.35, at most 200.00)

The repair stage's ``check_antennas`` after its last route
(``reports/eco_antennas.log``) names the same net. Its three antenna rounds
added 73, 7 and 1 diodes, and the route after the third left a Metal2 wire
of net10231 joined to that gate and to no diode or driver below Metal3.
The stage ends after three rounds whether or not the last route is clean,
so R11 fails sign-off's ``antenna`` check.

``flow/eco_antenna.tcl``, a trial outside the flow, ran the same round
again on the final database at 14 threads: ``repair_antennas`` against the
limits 10% below the technology's, legalization with the clock tree held,
and a route of the changed nets, while ``check_antennas`` found a
violation. Each round added one diode to net10231, and the gate stayed
where it was:

.. code-block:: text

   ECO antenna: 1 nets over their ratio on the repair stage's database
   ECO antenna: round 1, 1 diodes, 1 nets changed, 0 wires removed
   ECO antenna: 1 nets over their ratio after round 1
   ECO antenna: round 2, 1 diodes, 1 nets changed, 0 wires removed
   ECO antenna: 1 nets over their ratio after round 2

Its reports give the gate's cumulative ratio on Metal2 as 207.35 before
and after each round. The first route took 27 minutes. The third round
was stopped during its route, and its database was not written. A diode
joined to the Metal2 wire at that gate, which ``repair_antennas`` did not
place, is still to be tried.

5. Fill in sign-off's extraction
================================

The 'tool:' row of the timing with the fill was tried again on R11's
routed database (``5_route.odb``). Two Metal3 dbFill bars of 983 x 1 um
were drawn 0.6 um above and below net34662, the longest horizontal Metal3
wire, and ``signoff run --only parasitics`` (signoff 1.6d) ran on a copy
with the bars and on one without them. Every corner's SPEF was equal in
both but for the date, with net34662 at 0.273871 pF, so sign-off's
extraction still leaves out fill held in the database and the row stays.
The same trial on the third build's ``5_route.odb``, with the bars of
983.04 um drawn by ``scripts/fill_bars.tcl``, gave SPEFs with equal MD5
sums at every corner, with net34662 again at 0.273871 pF.

6. Sign-off, in part
====================

The third build's final database went through the checks of sign-off
that need no GDS and no simulation, ``signoff run --only
parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,antenna,power,ir,placement,macros,grid,routing``
at 5 threads (signoff 1.6d, 3,778 s). It ended in SIGNOFF FAIL on
``antenna`` alone (section 4), with 14 checks passed:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 55 s
   FAIL  antenna      0 of 1 items passed, 189 s
   PASS  grid         7 of 7 items passed, 580 s
   PASS  parasitics   3 of 3 items passed, 710 s
   PASS  electrical   19 of 19 items passed, 711 s
   PASS  slack        39 of 39 items passed, 713 s
   PASS  corners      12 of 12 items passed, 713 s
   PASS  clocks       16 of 16 items passed, 1116 s
   PASS  constrained  19 of 19 items passed, 1116 s
   PASS  exceptions   3 of 3 items passed, 1117 s
   PASS  sdc          21 of 21 items passed, 1117 s
   PASS  macros       19 of 19 items passed, 1370 s
   PASS  power        4 of 4 items passed, 1371 s
   PASS  ir           2 of 2 items passed, 1978 s
   PASS  routing      6 of 6 items passed, 3778 s

Its figures against release 1.2's frozen design (run R9):

=================================== ========================== ==========================
Figure                              R9                         R11
=================================== ========================== ==========================
Setup slack, slow                   +0.241 ns                  +0.476 ns
Hold slack, fast                    +0.093 ns                  +0.099 ns
IR drop (worst rail)                0.988%                     0.988%
Power, sweep                        98.4 mW                    98.35 mW
Cell area                           1,386,189 um2              1,408,450 um2
Wire length                         4,802,058 um               4,828,598 um
=================================== ========================== ==========================

The GDS checks (``drc``, ``lvs``), the simulations (``gatesim``) and the
project checks (``lock`` to ``mutants``, ``size`` to ``frozen``,
``rebuilt`` to ``record``) did not run on R11.

7. Not run and open
===================

- R11 fails sign-off's ``antenna`` check on net10231 (section 4), which
  run R12 repairs.
- The frozen design's whole sign-off, its own checks other than the clock
  report and the strict antenna check, the whole-pass power run, the
  pass-cap ECO, its sign-off and the hand-off views have not run on R11.
- The clock insertion delay is 20 ps past the figure listed for it
  (section 3).
- The layout picture of the final database is ``runs/r11_final.png``.
