.. ===========================================================================
.. r2.rst: clean rebuild, repair after routing, fill and sign-off (run R2)
.. ===========================================================================

=====================================================================
Run R2: clean rebuild, repair after routing, metal fill and sign-off
=====================================================================

R2 is the first run of the frozen RTL (commit 7316bdc) and the frozen
outline. It was built in a fresh clone with an empty ``build/``. The stages
up to routing ran there as ``make route NUM_CORES=9`` at commit eef0092.
The clone was then moved to commit 865f930, which adds only
``scripts/metal_fill.py`` and documents, and ``make signoff NUM_CORES=12``
ran the ECO, final, fill and sign-off stages. It found the earlier stages'
keys unchanged and redid none of them, so R2 is the result that
``make signoff`` gives from a clean checkout of 865f930.

1. Changes since R1
===================

The following table lists the changes that R2 is the first run of.

=========================== ===================================================
Change                      Reason
=========================== ===================================================
``-nofsm`` and register     The ``rtl`` check found 1,775 RTL registers with no
arrays mapped before        partner in R1. Synthesis had renumbered register
synthesis                   arrays from zero and recoded small state machines
                            to one-hot
Repair stage after routing  R1 had no repair after the clock tree, and missed
(``flow/eco.tcl``)          setup by 1.61 ns on routed wires
Metal fill in the stream    R1 failed the density rules of Metal2 to Metal5
(``scripts/metal_fill.py``) and TopMetal1
Spare reach 130 um          R1's farthest cell lay 151 um from a spare group
Frozen core size            RTL freeze (plan section 10.6)
=========================== ===================================================

2. Flow up to routing
=====================

Synthesis gave 129,676 cells (2.72 mm2 before placement). Placement ended
with no setup miss on placement parasitics, and the repair after the clock
tree ended at +0.048 ns with 1,244 hold buffers. Global routing had no
overflow (Metal2 47.0%, Metal3 50.2%, Metal4 16.3%, Metal5 20.9%), and
detailed routing converged in six passes (19,352, 5,194, 4,952, 113 and 3
violations, then none). Utilization after the tree was 58%.

The following table gives the time of each stage.

========== ============= ========
Stage      Time (s)      Threads
========== ============= ========
netlist    380           9
floorplan  83            9
place      464           9
detail     255           9
cts        236           9
route      2,552         9
eco        2,595         11
final      535           12
fill       about 200     4
========== ============= ========

3. Repair after routing
=======================

``flow/eco.tcl`` reads the routed database, extracts it with the kit's
nominal rules and reads the result with the capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast corner. On R1's database it read -1.61 ns
setup and -0.065 ns hold, the figures that sign-off gave for R1, so the
repair works on sign-off's parasitics.

A trial on R1's database showed a fault of the router. After the repair,
detailed routing on the old wires stopped with

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2922.74, 229.35) end=(2923.2, 230.16), layer Metal2 on net net21

on 45 untouched nets at macro pins, although the router reads the routed
database itself without that error. Removing those wires only moved the error
to other macro nets. The stage therefore removes every signal wire after the
incremental global route and routes again from the guides, with up to three
antenna rounds. On R1 the trial took 75 minutes at six threads and reached
-0.39 ns setup and +0.03 ns hold.

On R2 the stage gave the following figures, as timed by the stage itself.

================= ========== ========= ============================================
Step              Setup WNS  Hold WNS  Changes
================= ========== ========= ============================================
Routed            -2.97 ns   -0.57 ns  74 slew, 52 capacitance, 9 fanout misses
After repair      -0.69 ns   +0.03 ns  40 buffers and 10 resized (electrical),
(its own model)                        55 resized and 18 pin swaps (setup), 213
                                       hold buffers
Routed again      -0.73 ns   -0.29 ns  31 diodes before routing, 11 after it;
                                       routing converged in six passes, the
                                       antenna round in five
================= ========== ========= ============================================

The repair runs on the extracted parasitics, and OpenROAD's resizer has no
estimate for a net that it changes (EST-0027, "no estimated parasitics.
Using wire load models"). It therefore judges each new buffer and each
rebuffered net without its wire. Slew misses on long nets to the LLR and
metric macros stayed (``_167632_/A2`` at 3.67 ns), and the repaired hold
read +0.03 ns in the stage but -0.29 ns once routed. A second repair round
on the rerouted database, or a repair on global-route parasitics ahead of
the reroute, is the next step.

4. Metal fill
=============

``scripts/metal_fill.py`` adds fill to the stream on datatype 22 of Metal2 to
Metal5 and TopMetal1, in 100 um tiles, and keeps the macros, the die edge and
TopMetal2 clear. Bars along each layer's routing direction, 1 to 5 um wide
and 0.42 um from drawn metal and from each other, fit the gaps between wires.
TopMetal1 takes 5 x 10 um boxes 3.05 um apart. On R2 it took 196 s at four
processes and gave the following densities.

========== =========== ========== ============= ==================== =============
Layer      Before      After      Global limit  800 um windows       Window limit
========== =========== ========== ============= ==================== =============
Metal2     15.11%      43.55%     35 to 60%     34.53 to 48.86%      25 to 75%
Metal3     19.83%      45.19%     35 to 60%     35.57 to 50.58%      25 to 75%
Metal4     16.19%      55.68%     35 to 60%     47.79 to 57.40%      25 to 75%
Metal5     17.29%      48.66%     35 to 60%     36.51 to 64.60%      25 to 75%
TopMetal1  19.83%      37.57%     25 to 70%     --                   --
========== =========== ========== ============= ==================== =============

The database and its extraction do not hold the fill, so the coupling that
the fill adds at 0.42 um from the wires is not in the timed parasitics.

5. Sign-off
===========

``make signoff`` ran ``signoff run signoff/pusch.toml --record`` in full, in
both modes, in about 70 minutes at twelve jobs (the DRC check took 4,074 s of it). The
verdict was SIGNOFF FAIL: 23 checks passed, ``routing`` failed, and
``slack``, ``electrical``, ``clocks``, ``rtl`` and ``drc`` failed on items
that ``signoff/pending`` lists. The following table compares R2 with R1.

=================== ============================== ==================================
Check               R1                             R2
=================== ============================== ==================================
Setup (slow)        -1.612 ns, 414 endpoints,      -0.732 ns, 15 endpoints, 4.42 ns
                    193.5 ns in all                in all
Hold                -0.065 ns (fast), 40           -0.293 ns func, -0.368 ns shift
                    endpoints                      (slow), 1 and 3 endpoints
Slew, capacitance   51 and 28 pins                 71 and 21 pins
Clock slew (typ.)   228.7 ps, one pin              255.1 ps, five spare flip-flops
``rtl``             966 registers, 1,165 macro     12 registers, 384 macro inputs
                    inputs, 1,775 unpaired         (all from 399 constant registers)
``routing``         pass                           16,814 + 1,864 + 762 minimum-area,
                                                   10 spacing markers
``drc``             89 density markers             TM2.c only among density rules;
                                                   79,375 minimum-area and 5 spacing
Power, sweep        98.5 mW                        101.2 mW
Power, whole pass   91.5 mW                        94.6 mW
IR drop             VDD 1.10%, VSS 0.92%           VDD 1.09%, VSS 0.97%
=================== ============================== ==================================

The worst setup path runs from ``combiner.write_count[0]`` to
``combiner.llr_wr_data[2]``, and the slew misses are long nets to the LLR
and metric macros that the repair left unbuffered (section 3). The hold
misses end on scan data inputs: ``scan_in[1]`` and ``scan_in[2]`` to the
first flops of chains 1 and 2 (-0.368 and -0.340 ns, shift mode only), and
``llr_store.llr1.bist_en_q`` to a decoder register (-0.293 ns, both modes).

The minimum-area markers have one cause. ``flow/eco.tcl`` extracted the
parasitics for its last report before it wrote the database, and the
extraction drops the router's patch wires (sign-off's note: "no wire has a
patch"). The stage now writes first (commit 88024aa). The ten spacing markers lay on
two nets (``_099928_`` and ``sample_store.bank_rdata[227]``).

A rerun of the stages from the repair on (run R3) started from R2's routed
database in another clone at 88024aa, with ``make signoff NUM_CORES=10``.
Its repair stage gave the same slack as R2's. Sign-off's ``routing`` check
passed on it (6 of 6 items, no minimum-area or spacing marker), and
``slack``, ``electrical``, ``clocks`` and ``rtl`` gave R2's figures. The run
was still in its DRC check when this record was written, so R3 has no
verdict and R2 stays the run of record.

The checks that passed include ``bench`` (16 of 16), ``gatesim`` (24 of 24 on
both netlists), ``coverage`` (lines 96.3%, branches 92.7%), ``mutants``
(86.7%, control 90.0%), ``equiv``, ``lvs`` with the fill in the stream,
``antenna``, ``grid``, ``ir``, ``power``, ``crossings``, ``sdc``,
``constrained``, ``exceptions`` and ``placement``. The clock skew figure is
1.39 ns at the slow corner, against 0.73 ns in R1, because the decoder's
branch arrives at 3.65 to 3.95 ns and the lane branches at 2.54 to 2.81 ns.

6. Own checks
=============

The project's own scripts ran after sign-off on the same database and
netlist.

=========================== ======= ===================================================
Script                      Result  Figures
=========================== ======= ===================================================
``check_floorplan.py``      pass    9 of 9; spares 870 cells (1.03%) in 96 groups,
                                    farthest cell 139 um from a group
``scan_shift_sim.py``       pass    8 chains (6 x 1,413, 1,408 and 80 flops), 9,966
                                    scan flops, 1,477 bits a chain, no error
``reset_sim.py``            pass    no control output unknown after release
``clock_report.py``         fail    LLR macros lead by 0.59 and 0.53 ns, reference1 by
                                    0.75 ns (slow, planned 0.80); fast 0.27, 0.24 and
                                    0.34 ns (planned 0.35)
``current_density.py``      fail    Metal1 cell-pin segments near (850, 325) um at 153%
                                    (VSS) and 77% (VDD) of the DC limit; one Metal5
                                    strap at 57.2%
=========================== ======= ===================================================

7. Not done
===========

The repair stage has not been run a second time on its own rerouted
database, and the hold misses of scan inputs are not mended. The Metal1 current density near (850, 325) um lies on a row boundary between
two hold buffers and decap cells, and its cause is not traced. The worst of
the five spare flip-flops with slow clock pins hangs on a leaf buffer about
500 um away. The 399 constant
registers stay in the RTL. The coupling of the metal fill is not in the
extracted parasitics.
