.. ===========================================================================
.. r7.rst: the balanced clock tree and the fill in one whole run (run R7)
.. ===========================================================================

======================================================================
Run R7: the balanced clock tree and the fill in one uninterrupted run
======================================================================

R7 was meant as the run of record of release 1.2. A fresh clone of commit
42fc7aa, with an empty ``build/`` and no lock to compare, ran
``make signoff NUM_CORES=14`` once, from 04:01 to 07:22 UTC (3 h 21 min,
largest process 14.3 GB), with no stage reused and no restart. It built the
frozen design to GDS, signed it off, built the pass-cap ECO, signed it off,
ran the project's own checks on both and began the hand-off views. The
command failed, as it must where an own check fails (section 7). Its
sign-off of the ECO was also stopped by the machine's out-of-memory killer
after 1,044 s, while a DRC run of the fixed fill (section 5) shared the
machine at 4 threads, and the views then stopped on the missing sign-off
report. The ECO's sign-off, its record and the views were run again alone
afterwards (section 8).

Sign-off met setup and hold in both modes at every corner, and so did the
project's timing with the fill. Since its ECO sign-off had to be run again,
R7 cannot be the run of record of a release, and three findings would have
kept it from one in any case. The first two are fixed on the main branch
since, without a run, and the third stays open:

- The fill drew two Metal4 fill rectangles 0.41 um apart, against the
  rule's 0.42 um (M4Fil.b, section 5). The pending row for TM2.c named every
  DRC item (``pusch:drc:*``), so sign-off counted the marker as open and not
  as failed. The fill is fixed (986c711), and the row now names TM2.c alone.
- A buffer of the clock tree stood 161 um from its nearest spare group,
  against 150 um (section 7). The spare groups now cover the whole core
  (9d7a3a6).
- The clock report misses its register skew at both corners and its slow
  insertion delay, though by less than R6 (section 6). This is the fourth
  attempt, and its row keeps the best figures and what limits them.

1. Changes since R6
===================

The following table lists the changes that R7 is the first full run of.

==================================== ============================================
Change                               Reason
==================================== ============================================
Output register slice and registered R6 with its fill: ``out_tready`` through a
estimator reference (081ed0c)        hold delay cell and ten size-1 cells, and
                                     ``estimator.read_element`` to
                                     ``est_lane_c`` (plan 10.6)
Fill allowance in the slow-corner    The fill's measured capacitance per micron
placement and global-route estimates (plan 10.5)
(05a84e2, 632b525)
Rebuffer chains removed after setup  Trial T1: nine ``sg13g2_buf_1`` in series,
repair (bbcf9eb)                     1.1 ns, on ``estimator.low[1][26]``
H-tree clock trunk to 32 taps, local Register skew 0.691 ns and insertion delay
trees evened to four cells (c09ed7b) 2.637 ns on R6 (plan 10.4)
Trunk on the default wire rule       Trial T2: the repair stage's rerouting
(42fc7aa)                            left 38 double-width trunk nets open
Fill to 37% global and 27% per       R6: the fill's cost on the worst path was
window, farthest sites first, kept   0.286 ns (plan 10.5.1)
clear of critical nets (632b525)
Timing with the fill                 Sign-off's extraction leaves out the fill
(``scripts/fill_timing.py``,         (plan 10.5.2, ``runs/fill_timing.rst``)
84ab3bb)
==================================== ============================================

2. Flow up to routing
=====================

Stage times at 14 threads were 334 s for the netlist, 73 s for the
floorplan, 324 s for placement, 216 s for detailed placement, 151 s for the
tree, 243 s for the repair on global-route parasitics and 1,304 s for
routing.

The tree stage built the trunk of plan 10.4 with its 70 nets on the default
wire rule, hung 113 groups on the 32 taps, and brought every path below a
tap to four cells with 55 ``sg13g2_buf_4``. Its hold repair inserted 59
buffers. The repair on global-route parasitics started at -0.85 ns of setup
and -0.01 ns of hold, removed two chains of rebuffer cells (25 cells) and
then one more (6 cells), inserted 97 hold buffers, and ended at +0.25 ns of
setup and +0.09 ns of hold on its own estimate. Global routing had no
overflow on any layer (29.8% usage). Detailed routing ended with no
violation and 4,785,651 um of wire.

3. Repair after routing
=======================

The repair stage took 2,989 s. Its log reads as follows.

.. code-block:: text

   == routed
   worst slack max -0.07
   worst slack min 0.06
   Rebuffer chains of 3 or more removed: 0, 0 cells
   [INFO RSZ-0032] Inserted 27 hold buffers.
   [INFO RSZ-0038] Inserted 76 buffers in 70 nets.
   ECO: 431 nets touched, 285 wires removed
   [INFO GRT-0015] Inserted 32 diodes.
   ECO: 454 nets touched with diodes, 422 more wires removed
   ECO: electrical round 1, 22 pins within 10% of their limit
   ECO: 18 buffers inserted
   ECO: electrical round 2, 1 pins within 10% of their limit
   ECO: 1 buffers inserted
   [INFO GRT-0015] Inserted 15 diodes.
   == after ECO
   worst slack max 0.05
   worst slack min 0.08

The trunk came through the stage whole. Of its 70 nets, three changed
their wiring (``clock_tap_11``, ``clock_tap_19`` and ``clock_trunk_4_9``,
by 2.1, 3.6 and 0.6 um of wire), and sign-off's routing check found no open
net (section 4). On trial T2, with the double-width rule, 65 of the 70 had
changed and 38 were left open. The final stage took 423 s and the fill
103 s.

4. Sign-off of the frozen design
================================

``signoff run signoff/pusch.toml --record`` gave SIGNOFF OPEN with 27
checks passed and ``drc`` open. Setup and hold are met in both modes at
every corner, and the figures are compared with R6 below.

=================================== ========================== ==========================
Figure                              R6                         R7
=================================== ========================== ==========================
Setup slack, slow                   +0.053 ns                  +0.049 ns
Hold slack, fast                    +0.095 ns                  +0.075 ns
Slew, slow                          0 pins, worst 0.523 ns     0 pins, worst 0.540 ns at
                                    (0.595 ns)                 ``sample3`` ``A_DIN[10]``
                                                               (0.595 ns)
Capacitance, slow                   0 pins, worst 57.5 fF      0 pins, worst 50.3 fF at
                                                               ``metric1`` ``B_DOUT[6]``
                                                               (64 fF)
Clock slew, typical                 133.0 ps                   46.3 ps
Routing                             pass                       pass, 0 of 83,936 nets open
DRC                                 TM2.c                      TM2.c and M4Fil.b (2)
IR drop, VDD and VSS                0.975% and 0.881%          0.957% and 0.856%
Power, sweep and whole pass         99.2 and 92.8 mW           97.6 and 91.6 mW
Cell area                           1,371,220 um2              1,381,295 um2
Wire length                         4,832,135 um               4,785,919 um
Status word latency                 40,075 cycles              40,078 cycles
=================================== ========================== ==========================

The worst setup path runs from ``turbo_decoder.backward.out_distance[1]``
to ``turbo_decoder.outputs.pair_q[1][44]``. The output port's path, R6's
worst, now has +2.94 ns after the register slice. Hold is worst at
``turbo_decoder.forward.llr_step[1]`` (scan data from
``turbo_decoder.metric0.bist_addr_q[5]``).

5. DRC and the fill
===================

Sign-off's DRC found TM2.c and two markers of M4Fil.b ('Min. Metal4:filler
space = 0.42') at (880.03, 305.34) um. The fill holds two Metal4
rectangles there, (878.060, 303.520) to (880.005, 305.135) um and
(880.060, 305.545) to (881.060, 306.815) um, whose corners are 0.414 um
apart. Both are the remains of one fill site of the 3 um pass: cutting a
site back from the drawn metal can leave several rectangles, and
``scripts/metal_fill.py`` took them without checking their spacing to each
other. The fill now keeps the boxes of each pass apart by the fill space,
and stops on any pair of boxes closer than that (986c711).

The fixed script was run on R7's ``6_1_merged.gds`` with R7's keep-away
wires at 4 processes. The unfixed script, given the same new stop, failed
on the layout as drawn:

.. code-block:: text

   metal_fill: 2 pairs of Metal4 fill boxes closer than 0.42 um, first at (880.060, 305.545, 881.060, 306.815) um

The fixed one drew 7 Metal4 shapes fewer (153,303), with the same
densities to two decimals. Sign-off's DRC (``signoff run signoff/pusch.toml
--only drc`` at 4 threads) was then run on R7's database with that GDS. It
was stopped before its last deck (``extra0``) ended, to give the machine's
memory to the ECO's sign-off, so it gave no verdict. The nine decks that
ended, among them the one that had found M4Fil.b on R7's own GDS
(``extra5``), hold TM2.c alone. On R7's own GDS the deck ``extra0`` had
found nothing.

The fill's densities, from the fill stage's log, are given below. The
margin is to the rule's minimum (35% global, 25% in each 800 um window).

========== ======== ======== ======== ============= ================= ========
Layer      Before   After    Margin   Worst window  Margin, window    Shapes
========== ======== ======== ======== ============= ================= ========
Metal2     15.26%   37.01%   2.01%    28.72%        3.72%             196,566
Metal3     19.84%   37.03%   2.03%    28.10%        3.10%             103,842
Metal4     16.18%   37.04%   2.04%    30.19%        5.19%             153,310
Metal5     21.03%   37.03%   2.03%    33.45%        8.45%             81,498
TopMetal1  19.83%   27.08%   2.08%    --            --                6,594
========== ======== ======== ======== ============= ================= ========

The fill kept clear of 918 nets (815 of them clock nets) whose paths lie
within the fill's effect. Timing with the fill, taken as grounded
(``scripts/fill_timing.py``, 150 s), passed in both modes, as the
following table shows (ns).

====== ====== ====== ========= ========= ======== =========================
Mode   Corner Check  No fill   With fill Change   Endpoints failing
====== ====== ====== ========= ========= ======== =========================
func   slow   setup  +0.049    +0.032    -0.016   0 of 22,345
func   fast   hold   +0.075    +0.079    +0.004   0 of 22,335
shift  slow   setup  +22.030   +21.906   -0.124   0 of 22,359
shift  fast   hold   +0.075    +0.079    +0.004   0 of 21,285
====== ====== ====== ========= ========= ======== =========================

The combiner's tail and LLR writes lose the most to the fill (0.28 ns on
``combiner.tail_wr_data[0]``), but keep +0.26 ns and more with it. On R6
the fill cost the worst path 0.286 ns and left it at -0.100 ns.

6. Clock tree
=============

``scripts/clock_report.py`` on the final layout, with sign-off's
extraction and without derate, gave the figures below against the plan's
derivation (plan 10.4.5) and targets (plan 10.4.6).

=============================== ========= ========= ========= =========
Figure                          Target    Derived   R6        R7
=============================== ========= ========= ========= =========
Register skew, slow             0.35 ns   0.13 ns   0.691 ns  0.481 ns
Register skew, fast             0.20 ns   0.06 ns   0.316 ns  0.235 ns
Latest register, slow           2.20 ns   2.30 ns   2.637 ns  2.469 ns
Latest register, fast           1.20 ns   1.05 ns   1.165 ns  1.167 ns
Smallest macro lead, slow       0.80 ns   1.13 ns   0.578 ns  1.007 ns
Smallest macro lead, fast       0.35 ns   0.44 ns   0.269 ns  0.414 ns
=============================== ========= ========= ========= =========

Every macro now leads its wrapper registers, and the fast insertion delay
is met. The register skew misses at both corners and the slow insertion
delay by 0.27 ns. The arrivals at the tap buffers' outputs, read from the
same extraction at the slow corner, show where the skew comes from:

- The trunk's west half reaches its 16 taps at 1.407 to 1.444 ns, and its
  east half at 1.509 to 1.674 ns. The two halves leave the root within
  0.007 ns of each other (0.854 and 0.862 ns at level 1), and the east half
  falls behind at every level below: 0.04 ns at level 2, 0.06 to 0.15 ns at
  level 3. Its wires route around the decoder's macro island:
  ``clock_trunk_2_3`` holds 1,208 um of wire and ``clock_trunk_2_2`` 718 um,
  where their mirrors ``clock_trunk_2_0`` and ``clock_trunk_2_1`` hold 538
  and 549 um, and ``clock_trunk_3_6`` 559 um against 375 um for
  ``clock_trunk_3_0``.
- Below the taps, every group's registers arrive 0.66 to 0.78 ns after
  their tap, but the 261 registers of ``decoder_gate.gate`` arrive 0.84 to
  0.86 ns after theirs (tap 18). They are the latest registers of the
  design.

The derivation took the trunk's branches as equal and drawn straight, so
the trunk's spread of 0.27 ns is not in it. An H-tree over this floorplan
needs its east branches matched to the detours, for example by nodes and
branches placed clear of the decoder island on both halves, or by delay
added on the west branches after routing. This is left for a fifth
attempt. The row ``clock_report`` in ``signoff/pending`` holds R7's figures
and these causes.

7. The project's own checks
===========================

======================= ====== ================================================
Script                  Result Figures
======================= ====== ================================================
``check_floorplan.py``  Fail   8 of 9: spares 879 cells (1.04%), but
                               ``clock_ungated_1_buffer`` stands 161 um from
                               its nearest group (150 um)
``scan_shift_sim.py``   Pass   8 chains, 10,048 scan flip-flops
``reset_sim.py``        Pass
``clock_report.py``     Fail   section 6
``current_density.py``  Pass   Metal5 38.1%, Metal1 rails 26.9%, against 56%
``fill_timing.py``      Pass   section 5
======================= ====== ================================================

The three cells farthest from a spare group are clock cells of tap 1,
``clock_ungated_1_buffer``, ``clock_level_9`` and
``clkbuf_0_clock_ungated_1``, at about (185, 391) um, 157 to 161 um from
the groups at (296, 275) and (294, 509) um. The spare groups are placed
after global placement so as to bring every placed cell within 130 um of
one, and the tree's cells came later, into a part of the core where
placement had left no cell. The groups now also cover every bin of the core
outside the macros and their halos (``flow/spares.tcl``, 9d7a3a6).

8. Pass-cap ECO
===============

``make eco-build`` patched a copy of the sources, synthesized the patched
RTL and ran ``flow/eco_pass_cap.tcl`` on R7's final database, beside the
frozen design's sign-off. The script took ten spare cells, at 3.0 to
116.9 um from the logic that each one joins, renamed the two spare
flip-flops after the RTL registers, and rerouted 24 nets, of which 16 had
wires. The router went from 285 violations to none, and no net broke an
antenna rule.

The ECO's sign-off in ``make signoff`` was stopped by the out-of-memory
killer after its ``rtl`` check (1,044 s). Up to there it had passed
``design``, ``size``, ``structure``, ``bench``, ``antenna``, ``placement``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``crossings``,
``grid``, ``constrained``, ``clocks``, ``exceptions``, ``sdc``,
``mutants``, ``frozen`` (8 of 8), ``coverage``, ``macros``, ``gatesim``
(24 of 24), ``power``, ``equiv``, ``ir`` and ``rtl``. Its own checks then
ran on that folder's files: scan shift and reset pass, the clock report
fails as on the frozen design (skew 0.481 and 0.235 ns, insertion delay
2.478 and 1.171 ns, every lead met), the current density passes, and the
timing with the fill passes at +0.032 ns of setup (slow) and +0.077 ns of
hold (fast). Those inputs, the extraction and the IR solution, had been
written whole before the stop, and the own checks were not run again
after the second sign-off. The views stopped on the missing sign-off
report.

The ECO's sign-off was then run alone at 10 threads, from the same patched
tree and database (``signoff run signoff/pusch_eco.toml -j 10 --record``),
followed by ``make eco-record`` and ``make views``. It gave SIGNOFF OPEN
with 28 checks passed and ``drc`` open on TM2.c alone; the ECO's own fill,
drawn by the same script, had no M4Fil.b marker. Routing (0 of 83,944 nets open), LVS,
``frozen`` (8 of 8), equivalence and ``rtl`` against the patched RTL, the
gate simulations (24 of 24) and the goals pass, with a capped status
latency of 12,004 cycles against 12,500. Setup is +0.049 ns at the slow
corner and hold +0.073 ns at the fast corner. The whole-pass power run
gave 91.6 mW. ``make eco-record`` and ``make views`` then ended without
error, and the views were written from the ECO database.

9. Outcome
==========

R7 showed that the H-tree trunk on the default rule comes through the
repair stage whole, that the fill as now drawn costs the worst path
0.016 ns instead of R6's 0.286 ns, and that setup and hold are met with and
without the fill on both databases. The clock tree is closer to its
targets than R6's, and every macro now leads its registers, but the skew
still misses, and the row keeps R7's figures with their causes (section 6).

R7 is not a release, for the reasons given at the top: M4Fil.b in the
GDS, the spare reach and the clock report. The first two are fixed on the
main branch (986c711, 9d7a3a6). The spare groups are placed before the tree
and change the placement, so every stage after it will differ, and release
1.2 waits for a whole run of the main branch from a fresh clone.
