.. ===========================================================================
.. r5.rst: local repair after routing, release run (run R5)
.. ===========================================================================

======================================================
Run R5: local repair after routing and the release run
======================================================

R5 is the run of release 1.0. It was built in a fresh clone with an empty
``build/``, and no stage came from an earlier build. The clone ran the
stages up to detailed placement at commit f32a911 with ``NUM_CORES=11``. It
was then moved to commit 3ca57c0, whose inputs to those stages are the same
(``flow/stamp.py`` kept their keys, and make did not run them again), and
ran the clock tree, the repair on global-route parasitics and routing at 11
threads. The repair stage ran once at 3ca57c0 and, after the cause of the
router's misreads was found (section 3), again at commit a1ba1e4 with 8
threads. ``make signoff NUM_CORES=14`` at a1ba1e4 then made the final
report, the GDS and the fill, signed off the frozen design, built and signed
off the pass-cap ECO, and wrote the hand-off views. Every stage's inputs at
a1ba1e4 are those that R5 ran with.

1. Changes since R4
===================

The following table lists the changes that R5 is the first run of.

================================ ==============================================
Change                           Reason
================================ ==============================================
Flip-flops over 300 um from      R4: 218 ps of clock slew at six spare
their clock driver get a buffer  flip-flops hung on trunk nets 355 um away
at their centre
Macro gate clones tap four       R4: eight macros led their wrapper registers by
trunk levels up                  less than 0.80 ns
5 um Metal5 straps over macros   R4: Metal5 at 55.97% of the 56% current limit
(c3feea3)
Clock nets split to fanout 8 in  R4 needed the split in its repair stage
the tree stage (430b6c5)
Repair after routing: second     R4: the full reroute moved hold from +0.03 to
process extracts, only touched   -0.04 ns and left 8 electrical pins
nets are rerouted, margins 0.10
ns and 20%
Pass-cap ECO takes a net copy    R4's ECO hung a ninth load on a pkt_start copy
with room for the load
``make signoff`` builds and      The release needs both sign-offs and the views
signs off the ECO and writes the from one run
views
================================ ==============================================

2. Flow up to routing
=====================

Synthesis gave 129,682 cells, 61,732 of them logic cells and 9,770
registers. Placement added 96 spare groups (870 cells, 1.09% of 79,760
instances). The tree stage moved 95 flip-flops in 55 groups behind buffers
of their own (most of them spares), and every macro gate clone was fed four
trunk levels above its gate. On global-route parasitics the repair took the
worst setup slack from -0.61 to +0.40 ns on placement estimates and hold
from +0.03 to +0.08 ns. Detailed routing ended with no violation. Stage
times at 11 threads were 310 s for the netlist, 78 s for the floorplan,
365 s for placement, 230 s for detailed placement, 181 s for the tree,
250 s for the repair on global-route parasitics and 1,819 s for routing.

3. Repair after routing
=======================

The first repair (3ca57c0) still routed every signal net again from its
guides, now with margins of 0.10 ns and 20%. It ended at +0.11 ns of setup
and +0.08 ns of hold on its own extraction, and 29 pins over their slew
limit, among them the enable net of the sample gate, which a 1 x buffer
drives to three macro gate clones across the die.

A repair on spare cells alone was tried as a stage after this one (trial
R5a, not adopted). On R4's database it fixed the hold endpoint and 5 of the
8 electrical pins with 14 pairs of spare inverters, and the local route of
its 56 nets ended with no violation. On R5's first repair it split 8 of 16
violating nets and skipped the other 8, whose drivers had no free pair
within reach, so 38 of 42 violator lines stayed. The trial also showed why
the earlier local routes failed. Extraction rewrites the wires that it
reads. On R4's routed database the in-memory wires held 2,012 turns onto an
extended point after an extraction, against none as read from the file, and
the router's reader takes such a wire as non-orthogonal. Trials R4b and R4c
had extracted in the routing session, which explains their 607,718 and
150,000 violations.

The repair stage was changed so that a second process extracts the
database and the routing session only reads the SPEF, and so that only the
nets whose pins changed or whose cells moved lose their wires (a1ba1e4).
Its log reads as follows.

.. code-block:: text

   == routed
   worst slack max 0.01
   worst slack min 0.03
   [INFO RSZ-0038] Inserted 73 buffers in 101 nets.
   [INFO RSZ-0032] Inserted 104 hold buffers.
   ECO: 700 nets touched, 523 wires removed
   ECO: 0 wires that the router would misread removed
   ECO: 719 nets touched with diodes, 672 more wires removed
   [INFO DRT-0199]   Number of violations = 2252.
   [INFO DRT-0199]   Number of violations = 0.
   == after ECO
   worst slack max 0.07
   worst slack min 0.10

The local route began with 2,252 violations, against 18,711 for the full
reroute, and ended with none. Three antenna rounds followed, and each
rerouted about 715 nets, because the stage compared every round with the
state before the repair rather than with the last route. The stage took
2,949 s at 8 threads. Hold and setup then held through routing, but the
slew and capacitance misses stayed (section 4). Their cause was found on
R5's database afterwards: after routing, ``repair_design`` judges every net
by wire load models (EST-0027) and never sees an extracted wire. Read with
the extraction, ``_030780_`` has 0.17 pF of wire and 2.66 ns of slew, and
``repair_design`` left it untouched. With global-route estimates loaded it
read 0.18 pF and buffered the net. Commit 321614e moved ``repair_design``
onto global-route estimates, after the timing repair on the extracted
parasitics. On R5's routed database that version stopped with RSZ-0074 (no
global route to 6 of the 7 pins of ``net32866``), and a second full global
route before the estimates stopped in a range check, so release 1.0 keeps
the stage of a1ba1e4 and the electrical misses stay open.

4. Sign-off of the frozen design
================================

``signoff run signoff/pusch.toml`` gave SIGNOFF FAIL with 25 checks passed.
Setup, hold and clock slew are met, so the ``slack`` and ``clocks`` checks
failed only because their pending rows (R4's hold and clock-slew misses)
no longer matched anything, and the rows were removed. ``electrical`` and
``drc`` are open on their rows. The figures are compared with R4 below.

=================================== ========================== ==========================
Figure                              R4                         R5
=================================== ========================== ==========================
Setup slack, slow                   +0.043 ns                  +0.049 ns
Hold slack, fast                    -0.036 ns                  +0.100 ns
Slew, slow                          4 pins                     29 pins, worst 1.337 ns at
                                                               a macro input (0.595 ns)
Capacitance, slow                   4 pins                     4 pins, worst 410.2 fF
                                                               (300 fF)
Clock slew                          218.3 ps (6 pins over)     139.2 ps, met
DRC                                 TM2.c                      TM2.c
IR drop, VDD and VSS                1.08% and 0.95%            0.975% and 0.881%
Power, sweep and whole pass         99.8 and 94.0 mW           99.1 and 92.8 mW
Cell area                           --                         1,370,153 um2
Wire length                         --                         4,832,571 um
=================================== ========================== ==========================

The project's own scripts on the same layout gave the following results.

======================= ====== ================================================
Script                  Result Figures
======================= ====== ================================================
``check_floorplan.py``  Pass   9 of 9, spares 872 cells (1.04%), farthest
                               cell 131 um
``scan_shift_sim.py``   Pass   8 chains, 9,966 scan flip-flops
``reset_sim.py``        Pass
``clock_report.py``     Fail   skew 0.696 ns (slow) and 0.317 ns (fast),
                               latest arrival 2.640 ns (slow), 1.164 ns
                               (fast, met), three macros short of the
                               0.80 ns lead at the slow corner
``current_density.py``  Pass   Metal5 37.3%, Metal1 rails 28.5%, against 56%
======================= ====== ================================================

5. Pass-cap ECO
===============

``make eco-build`` patched a copy of the sources, synthesized the patched
RTL and ran ``flow/eco_pass_cap.tcl`` on R5's final database. The script
took the ten spare cells below, from three groups, and renamed the two spare
flip-flops after the RTL registers. It rerouted 24 nets, of which 16 had
wires, and the router went from 208 violations to none in 11 min 46 s at 7
threads.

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

The distance is that from each spare to the logic that it joins, as the
script prints it.

The select of the shadow copy's MUX2 now hangs on a copy of ``pkt_start``
with room for it, and the fanout check passes. The script's own antenna
check found one net over its ratio and repaired nothing.

``signoff run signoff/pusch_eco.toml --record``, run in the patched tree,
gave SIGNOFF FAIL with 26 checks passed: equivalence and the ``rtl`` check
against the patched RTL, ``frozen`` (8 of 8), the bench with the capped run
(capped status latency 12,003 cycles against the goal of 12,500), the gate
simulations (24 of 24, with the BIST of all twelve macros), setup (+0.051
ns), hold (+0.100 ns), clocks, IR (VDD 0.975%, VSS 0.881%), routing and
LVS. It failed on ``electrical`` (the frozen design's 29 slew and 4
capacitance pins), ``drc`` (TM2.c) and ``antenna``: ``net32067``, one of
the rerouted nets, reaches a ratio of 417 against 200 on Metal3 at
``_133013_/A1``. The ``frozen`` check counts 2 cells added and 2 removed
(the two renamed flip-flops, which its ``except`` list allows), none moved
or resized, and 92 nets with changed wires, the 24 that the script touched
and neighbours that the router moved. The configuration had no pending rows of its own, which
``signoff/pending`` now gives. The lock, compared from the project's root,
passed. The whole-pass power run gave 92.8 mW. On the ECO database the scan
shift and reset simulations and the current density (Metal5 37.3%) pass,
and the clock report fails as on the frozen design (skew 0.696 ns, latest
arrival 2.640 ns at the slow corner).

6. Hand-off views
=================

``make views`` wrote every view from the ECO database and its sign-off, and
each was read back once, as for run R4 (``r4.rst``, section 8). The
following table lists what was read and what was found.

=================== ================ ==============================================
View                Read             Found
=================== ================ ==============================================
``pusch.lef``       Outline          3,000.96 x 1,515.78 um, class BLOCK, no
                                     symmetry; the file equals R4's
``pusch.lef``       Signal pins      183, all 0.30 x 1.00 um and on the 0.48 and
                                     0.42 um grid: north 97 (Metal2 and Metal4),
                                     west 51 and east 35 (Metal3), south none
``pusch.lef``       Supply pins      Five 5 x 5 um TopMetal1 ports for each rail,
                                     at the taps of ``power_taps.json``
``pusch.lef``       Obstructions     Metal1 to TopMetal1 over the outline,
                                     TopMetal2 open
``pusch_*.lib``     Pins and link    185 pins, linked to a top netlist's 183
                                     ports at every corner, each corner in a
                                     session of its own, without a warning
``pusch_*.lib``     Arcs             253 at every corner: 88 setup, 85 hold, 76
                                     clock-to-output and 4 clock-tree arcs
``pusch_*.lib``     Clock-tree paths ``clk`` 0.623 and 2.358 ns (slow), 0.421 and
                                     1.544 ns (typical), 0.298 and 1.075 ns
                                     (fast); ``clk_reg`` 0.459 and 0.490 ns (slow)
``pusch.v``         Link             84,207 instances (12 SRAMs, no fill or
                                     decap), 183 ports, no warning
``pusch_supply.v``  Supplies         241,489 instances, each with VDD and VSS;
                                     linking warns on the fill and antenna cells,
                                     whose Liberty has no supply pins
``pusch_slow_*``    ``read_spef``    83,329 nets annotated, no warning; the 72
``.spef``                            others have no routed wire (unconnected
                                     SRAM outputs and ``reg_wdata[31:24]``)
=================== ================ ==============================================

The clock-tree paths differ from the flip-flop arrivals of the clock report
(1.944 to 2.640 ns, slow) for two reasons, which were traced on the ECO
database. The minimum is the arrival at ``sample_store.sample3.macro/A_CLK``,
and the models are written without the clock pin's driving cell, which puts
every ``clk`` arrival about 0.25 ns earlier at the slow corner. With the
driving cell the database reads 1.916 to 2.607 ns. This also explains the
difference that R4's record left untraced, although it was not traced on R4.
The GDS, the typical and fast SPEF, the SDC files and the reports were not
read back, and the models' arcs were not compared with sign-off's port
slacks.

7. Trial R5b: slew and capacitance on placement estimates
==========================================================

After the release, the repair stage was run again on R5's routed database
(6 threads) with ``repair_design`` moved after the timing repair and onto
placement estimates, and with the state recorded after each route, so that
an antenna round reroutes only its own nets. The repair inserted 83 hold
buffers and, for 21 slew and 36 capacitance misses on the estimates, 81
buffers in 75 nets. 780 nets were touched, and the router and two antenna
rounds ended with no violation. The final database was then timed by
``signoff run --only parasitics,corners,slack,electrical,clocks,antenna``.
The figures are compared with R5 below.

=================================== ========================== ==========================
Figure                              R5                         R5b
=================================== ========================== ==========================
Setup slack, slow                   +0.049 ns                  +0.053 ns
Hold slack, fast                    +0.100 ns                  +0.097 ns
Slew                                29 pins (slow), 3          17 pins (slow), worst
                                    (typical), 1 (fast)        3.432 ns at ``wire34895/A``
Capacitance                         4 pins (slow), worst       2 pins (slow), 313.2 fF and
                                    410.2 fF                   65.1 fF (64 fF)
Antenna, clocks                     pass                       pass
=================================== ========================== ==========================

The nets that stay over their slew limit are those that placement leaves
long and that detour around the decoder's macros (``_030780_``,
``_030909_``, ``_100341_``), whose placement estimate misses the detour.
The change is in the repair stage from the commit after this record, and
R5b was not carried through the ECO, DRC and LVS.

8. Left open
============

- Slew and capacitance (29 and 4 pins at the slow corner). ``repair_design``
  after routing does not see extracted wires. Moving it onto global-route
  estimates stopped with RSZ-0074 on R5's database, and a second global
  route before the estimates stopped in a range check.
- The ECO net ``net32067`` over its antenna ratio. A trial of
  ``repair_antennas -jumper_only`` in the ECO script on R5's database left
  the router at 1,572 violations after three passes. The antenna repair
  had written the global routes of 22 of the 24 unrouted nets as wires,
  which the router then took as routed. With those wires removed again
  the router went from 208 violations to none, but the repair inserted no
  jumper and the net stayed over its ratio, so the ECO script was left as
  R5 ran it.
- The clock report's skew, insertion delay and three macro leads.
- TM2.c, which the chip meets.
- The antenna rounds of the repair stage each rerouted about 715 nets.
