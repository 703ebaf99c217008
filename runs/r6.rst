.. ===========================================================================
.. r6.rst: slew on extracted wires, metal-only ECO antenna repair (run R6)
.. ===========================================================================

===========================================================================
Run R6: slew and capacitance judged on extracted wires, and the release run
===========================================================================

R6 is the run of release 1.1. It was built in a fresh clone with an empty
``build/``, and no stage came from an earlier build. The clone ran the
stages up to routing at commit 58f6726 with ``NUM_CORES=11``. It was then
moved to commit 6ef7b02, whose inputs to those stages are the same
(``flow/stamp.py`` kept their keys), and ran the repair stage, the final
report, the GDS and the fill at 8 threads. At commit c2eb65e, which changes
only the pass-cap ECO script, ``make signoff NUM_CORES=14`` was started and
stopped again when sign-off could not read the netlist (section 3). At
commit 302fc82 ``make signoff NUM_CORES=14`` ran the final stage again,
signed off the frozen design, built the pass-cap ECO and ran the project's
own checks on both. Its sign-off of the ECO was stopped by the
out-of-memory killer, and was run alone at commit 2f897a1 (section 5),
followed by ``make eco-record`` and ``make views``. The ECO's own checks
were run again at 1aeadc6 (section 5). Every stage's inputs at 1aeadc6 are
those that R6 ran with.

The netlist and the databases after detailed placement, the tree and
routing (``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``)
are byte for byte those of run R5, so the flow repeats exactly at a fixed
thread count, and R6 differs from R5 only from the repair stage on.

1. Changes since R5
===================

The following table lists the changes that R6 is the first full run of.

================================== ============================================
Change                             Reason
================================== ============================================
``repair_design`` on placement     R5: 29 slew and 4 capacitance pins, because
estimates after the timing repair  after routing ``repair_design`` judges nets
(276d044)                          by wire load models (EST-0027)
Antenna rounds reroute only their  R5: each round rerouted about 715 nets
own nets (276d044)
Slew and capacitance judged on     Trial R5b: 17 slew pins left on nets that
the extracted wires and buffered   detour around the decoder's macros, which
(6ef7b02)                          their placement estimate misses
Pass-cap ECO: routing retries from R5: the ECO script kept its own copies
``route_lib.tcl`` (58f6726)
Pass-cap ECO: metal-only antenna   R5: ``net32067`` of the ECO at a ratio of
repair on lifted guides (c2eb65e)  417 against 200 on Metal3
================================== ============================================

2. Flow up to routing
=====================

Every stage up to routing gave the databases of R5 (``runs/r5.rst``,
section 2). Stage times at 11 threads were 445 s for the netlist, 95 s for
the floorplan, 575 s for placement, 306 s for detailed placement, 190 s for
the tree, 342 s for the repair on global-route parasitics and 2,180 s for
routing, longer than R5's because trials of the repair stage and of the
ECO script shared the machine.

3. Repair after routing
=======================

The repair stage first repaired setup and hold on the extracted parasitics
and slew and capacitance on placement estimates, as trial R5b had done, and
routed the 780 nets that it touched. It then wrote the database, read the
parasitics that a second process extracted from it, and buffered every pin
within 10% of its slew or capacitance limit (``flow/eco.tcl``, section
"Slew and capacitance on the extracted wires"). Its log reads as follows.

.. code-block:: text

   == routed
   worst slack max 0.01
   worst slack min 0.03
   [INFO RSZ-0032] Inserted 83 hold buffers.
   [INFO RSZ-0038] Inserted 81 buffers in 75 nets.
   ECO: 780 nets touched, 481 wires removed
   ECO: 799 nets touched with diodes, 753 more wires removed
   [INFO DRT-0199]   Number of violations = 1991.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: electrical round 1, 46 pins within 10% of their limit
   ECO: 25 buffers inserted
   ECO: electrical round 1, 135 wires removed
   [INFO DRT-0199]   Number of violations = 658.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: electrical round 2, 3 pins within 10% of their limit
   ECO: 3 buffers inserted
   ECO: electrical round 2, 7 wires removed
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 6 diodes.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 0 net violations.
   == after ECO
   worst slack max 0.08
   worst slack min 0.10

The first round put a ``sg13g2_buf_4`` beside each of nine macro inputs
(among them ``metric1`` ``A_DIN[10]`` and ``A_DIN[9]``, ``sample1``
``A_DIN[10]`` and ``reference1`` ``A_WEN``), and a ``sg13g2_buf_8`` beside
the drivers of 16 nets, among them the detour nets ``_030780_``,
``_030909_``, ``_063226_`` and ``_100341_``, the flip-flop output
``turbo_decoder.backward.out_distance[15]`` and ``extrinsic0`` ``A_DOUT[2]``
and ``A_DOUT[3]``. The second round buffered three pins that the first
round's legalization and routing had brought within 10%. Two antenna rounds
followed with 6 and 1 diodes. On its own extraction the stage ended with no
slew or capacitance pin over its limit. The stage took 4,859 s at 8
threads (R5: 2,949 s), of which each round's route took about 10 minutes.
The electrical rounds were tried beforehand at 4 threads on the database
that trial R5b had repaired. They inserted 25 and then 3 buffers, routed
with no violation, and ended at +0.08 ns of setup and +0.09 ns of hold on
the stage's own extraction. The second round of R6 buffered
``extrinsic1`` ``A_MEN``, ``turbo_decoder.backward.out_distance[14]`` and
``metric1`` ``B_DOUT[4]``.

``insert_buffer`` numbers buffers and their nets from one counter, so 27 of
the new nets took the name of another buffer (``eco_slew35502`` and
others). The first sign-off of R6 failed on that: Yosys refused the
netlist (``Failed to detect width for identifier \eco_slew35502``), and
seven nets had no parasitics. That sign-off was stopped, the final stage
was given ``flow/names.tcl``, which renames such nets (302fc82), and the
final report, GDS, fill and sign-off were run again.

4. Sign-off of the frozen design
================================

``signoff run signoff/pusch.toml --record`` gave SIGNOFF FAIL with 27
checks passed. ``electrical`` failed only because its pending row no longer
matched anything, and the row was removed. Every slew, capacitance and
fanout item passes in both modes at every corner. A run of ``--only
electrical`` with the row removed (``build/signoff/pusch_electrical``)
passed 19 of 19 items. ``drc`` is open on TM2.c alone. The figures are compared with R5
below.

=================================== ========================== ==========================
Figure                              R5                         R6
=================================== ========================== ==========================
Setup slack, slow                   +0.049 ns                  +0.053 ns
Hold slack, fast                    +0.100 ns                  +0.095 ns
Slew, slow                          29 pins, worst 1.337 ns at 0 pins, worst 0.523 ns at
                                    a macro input (0.595 ns)   ``llr0`` ``A_BIST_ADDR[0]``
                                                               (0.595 ns)
Slew, typical and fast              3 and 1 pins               0 and 0 pins
Capacitance, slow                   4 pins, worst 410.2 fF     0 pins, worst 57.5 fF at
                                    (300 fF)                   ``sample2`` ``A_DOUT[28]``
                                                               (64 fF)
Clock slew                          139.2 ps                   133.0 ps
DRC                                 TM2.c                      TM2.c
IR drop, VDD and VSS                0.975% and 0.881%          0.975% and 0.881%
Power, sweep and whole pass         99.1 and 92.8 mW           99.2 and 92.8 mW
Cell area                           1,370,153 um2              1,371,220 um2
Wire length                         4,832,571 um               4,832,135 um
=================================== ========================== ==========================

The project's own scripts on the same layout gave the following results.

======================= ====== ================================================
Script                  Result Figures
======================= ====== ================================================
``check_floorplan.py``  Pass   9 of 9, spares 872 cells (1.04%), farthest
                               cell 131 um
``scan_shift_sim.py``   Pass   8 chains, 9,966 scan flip-flops
``reset_sim.py``        Pass
``clock_report.py``     Fail   skew 0.691 ns (slow) and 0.316 ns (fast),
                               latest arrival 2.637 ns (slow), 1.165 ns
                               (fast, met), three macros short of the
                               0.80 ns lead at the slow corner (``metric1``
                               0.578 ns, ``extrinsic1`` 0.700 ns,
                               ``metric0`` 0.775 ns) and three of the 0.35
                               ns lead at the fast corner
``current_density.py``  Pass   Metal5 37.3%, Metal1 rails 28.5%, against 56%
======================= ====== ================================================

The repair stage's buffers left the tree as R5 built it, so the clock
report moved by a few picoseconds only.

5. Pass-cap ECO
===============

``make eco-build`` patched a copy of the sources, synthesized the patched
RTL and ran ``flow/eco_pass_cap.tcl`` on R6's final database. The script
took the same ten spare cells as on R5 (``runs/r5.rst``, section 5), at the
same distances, and renamed the two spare flip-flops after the RTL
registers. It rerouted 24 nets, of which 16 had wires, and the router went
from 195 violations to none at 7 threads.

.. code-block:: text

   ECO: 24 nets touched, 16 wires removed
   [INFO DRT-0199]   Number of violations = 195.
   [INFO DRT-0199]   Number of violations = 136.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: antenna violations after the route 0
   ECO: antenna violations 0

On R6's database the route left no net over its antenna ratio, so the
script's antenna repair (``runs/eco_pass_cap.rst``, section 3) had nothing
to do. It was run only on R5's database, where it cleared ``net32067``.

The ECO's first sign-off (``signoff run signoff/pusch_eco.toml --record``
in the patched tree, beside the frozen design's sign-off) was stopped by
the machine's out-of-memory killer after its gate simulations, while the
frozen design's DRC decks ran.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1072 s
   /bin/bash: line 7: 27433 Killed   ( cd build/eco/tree && signoff run signoff/pusch_eco.toml -j 7 --record )
   Out of memory: Killed process 27433 (python3) total-vm:16796312kB, anon-rss:12088896kB

Up to there it had passed every check but ``electrical`` and ``antenna``,
which failed only on their pending rows, since nothing was left under
them. The rows were removed (2f897a1), the patched tree was made again,
and the sign-off was run alone at 12 threads. It gave SIGNOFF OPEN with 28
checks passed and ``drc`` open on TM2.c alone. Equivalence and the ``rtl``
check against the patched RTL, ``frozen`` (8 of 8, with the two renamed
flip-flops in its ``except`` list), the bench with the capped run (capped
status latency 12,003 cycles against the goal of 12,500), the gate
simulations (24 of 24), setup (+0.054 ns), hold (+0.095 ns), electrical,
antenna, IR (VDD 0.975%, VSS 0.881%), routing and LVS all pass. The lock,
compared from the project's root in the first run, passed. The whole-pass
power run gave 92.8 mW.

The ECO's own checks ran first on the stopped sign-off's files, whose IR
folder held the VSS solution alone, and the current density script passed
on VSS without judging VDD. The script now fails when a supply net has no
current file, which was seen on a folder holding only R6's
``VSS.current.csv`` (``VDD is not judged``). ``make eco-checks`` was run
again at 1aeadc6 on the second sign-off's files. Scan shift (9,966 flops)
and reset pass, current density passes (Metal5 37.3%, Metal1 rails 28.5%),
and the clock report fails as on the frozen design (skew 0.693 ns, latest
arrival 2.638 ns at the slow corner).

``make signoff`` now builds the ECO beside the frozen design's sign-off
and signs it off afterwards, so that the two sign-offs no longer run side
by side. That order has not yet been run as a whole.

6. Hand-off views
=================

``make views`` wrote every view from the ECO database and its sign-off, and
each was read back once with the scripts of R5's read-back (``r5.rst``,
section 6). The following table lists what was read and what was found.

=================== ================ ==============================================
View                Read             Found
=================== ================ ==============================================
``pusch.lef``       Outline          3,000.96 x 1,515.78 um, class BLOCK, no
                                     symmetry
``pusch.lef``       Signal pins      183, all 0.30 x 1.00 um and on the 0.48 and
                                     0.42 um grid: north 97 (Metal2 and Metal4),
                                     west 51 and east 35 (Metal3), south none
``pusch.lef``       Supply pins      Five 5 x 5 um TopMetal1 ports for each rail,
                                     at the taps of ``power_taps.json``
``pusch.lef``       Obstructions     Metal1 to TopMetal1 over the outline,
                                     TopMetal2 open
``pusch_*.lib``     Pins and link    185 pins, linked to a top netlist's 183
                                     ports at every corner, each corner in a
                                     session of its own
``pusch_*.lib``     Arcs             253 at every corner: 88 setup, 85 hold, 76
                                     clock-to-output and 4 clock-tree arcs
``pusch_*.lib``     Clock-tree paths ``clk`` 0.623 and 2.357 ns (slow), 0.421 and
                                     1.544 ns (typical), 0.298 and 1.076 ns
                                     (fast), as in R5, since the tree is R5's
``pusch.v``         Link             84,237 instances, 183 ports
``pusch_supply.v``  Supplies         241,414 instances, each with VDD and VSS
``pusch_slow_*``    SPEF             83,364 nets; 1,436 drivers without
``.spef``                            parasitics, of which 1,372 drive no net and
                                     64 drive a net with no load and no wire
                                     (SRAM outputs that nothing reads, such as
                                     ``metric0`` ``A_DOUT[0]``)
=================== ================ ==============================================

The GDS, the typical and fast SPEF, the SDC files and the reports were not
read back.

7. Left open
============

- The clock report's register skew (0.691 ns against 0.35 ns), latest
  arrival (2.637 ns against 2.20 ns) and the leads of three macros at each
  corner. The tree is balanced only by the tree builder's delay buffers.
- TM2.c, which the chip meets.
- The ECO script's antenna repair has been run on R5's database only.
- ``insert_buffer -net`` is ignored where the pin is the net's only load
  (RSZ-0069, ten warnings), which does not change the result.
