.. ===========================================================================
.. r4.rst: repair on global-route parasitics, designed clock tree (run R4)
.. ===========================================================================

===================================================================
Run R4: repair on global-route parasitics and a designed clock tree
===================================================================

R4 is the first run of the RTL without its constant registers (plan 10.6),
built with ``make signoff NUM_CORES=11`` in a fresh clone with an empty
``build/``. No stage came from an earlier build. The clone started at commit
86ac573. Before the clock tree stage began, ``flow/clock.tcl`` and
``flow/clock_pre.tcl`` were replaced by those of commit b5fda0a (spares on a
net of their own, macro gate clones three levels up). The repair stage was
stopped once and started again from the routed database with
``flow/eco.tcl`` and ``flow/clock_fanout.tcl`` of commit 430b6c5 (clock nets
split to the fanout limit), and ``make`` redid that stage and everything
after it. R4 therefore matches no single commit. Commits after it add the
split to the tree stage itself, the 5 um Metal5 macro straps (c3feea3) and
the clock report's skew and insertion limits, which R4's layout does not
hold or which were run on it afterwards (section 6).

1. Changes since R2
===================

The following table lists the changes that R4 is the first run of.

============================== ================================================
Change                         Reason
============================== ================================================
399 registers removed from the R2's ``rtl`` check: 12 registers and 384 macro
RTL (plan 10.6)                inputs unpaired behind them
Scan ports keep their hold     The flow never saw the hold paths from
checks in the flow SDC         ``scan_in[1]`` and ``scan_in[2]`` (-0.368 ns)
Wire RC fitted to R2's         The platform's RC read the global route 0.26 ns
extraction                     optimistic, placement up to 2 ns
(``runs/rc_calibration.rst``)
Repair on global-route         R2 reached the router with -2.97 ns on extracted
parasitics                     parasitics; placement estimates miss the detours
(``flow/grt_repair.tcl``)      around the macros
Clock gates cloned by          The decoder branch arrived 1.1 ns after the lanes
location, trunk buffers every  (skew 1.39 ns, insertion up to 3.95 ns)
250 um
Spares on a clock net of their Spare flip-flops hung on leaves 500 um away
own                            (255 ps of clock slew)
Macro gate clones three trunk  LLR macros led by 0.53 and 0.59 ns (0.80 planned)
levels up
Clock nets split to fanout 8   Gate clones within one trunk segment got folded
                               H-tree levels with 16 buffers on one net
Fill 0.6 and 1.0 um from       Coupling to signal wires (``runs/fill_effect.rst``)
drawn metal
============================== ================================================

2. Flow up to routing
=====================

Synthesis gave 129,682 cells, 61,732 of them logic cells, and global
placement held 78,903 instances once the synthesis buffers were removed and
the spares added. The clock tree
split the decoder gate into eight clones, the DFT gate into four and the
re-encoder and sample gates into two each, and put 208 spare flip-flops on
``clk`` and four on ``clk_reg`` behind their own buffers. The repair after
the tree added 682 hold buffers.

The repair on the global route read the following, with the fitted wire RC.

=========================== ========== ========= =============================
Step                        Setup WNS  Hold WNS  Changes
=========================== ========== ========= =============================
Global route                -0.74 ns   -0.04 ns  52 slew, 28 capacitance,
                                                 6 fanout misses
Repaired (placement         +0.44 ns   +0.02 ns  99 buffers (electrical), 39
estimate after it)                               resized and 3 buffers (setup,
                                                 margin 0.25 ns), 271 hold
                                                 buffers
=========================== ========== ========= =============================

The route stage routed the repaired placement afresh. Global routing had no
overflow (Metal2 47.1%, Metal3 49.3%, Metal4 16.6%, Metal5 22.0%), and
detailed routing converged in six passes (20,093, 5,787, 5,180, 222 and 2
violations, then none).

The following table gives the time of each stage.

=========== ========= ========
Stage       Time (s)  Threads
=========== ========= ========
netlist     379       11
floorplan   92        11
place       452       11
detail      276       11
cts         187       11
grt_repair  315       11
route       1,871     11
eco         2,444     11
final       451       11
fill        149       4
=========== ========= ========

3. Repair after routing
=======================

On extracted parasitics the routed database read +0.30 ns setup and
-0.01 ns hold at the slow corner, against -2.97 and -0.57 ns in R2, so the
repair on the global route took the misses that R2 left to the repair after
routing. The repair stage then split five clock nets to the fanout limit,
added 46 buffers for slew, capacitance and fanout and 13 hold buffers, and
routed every signal net again. That full route took the setup slack from
+0.30 to +0.04 ns and the hold slack from -0.01 to -0.04 ns in the stage's
own timing.

A trial (R4b) on a copy of R4's routed database routed only the 330 nets
that the repair touched, after removing 1,992 wires that the router's
reader would refuse (DRT-1010, where a path turns onto a point with an
extension). The router's first pass ended with 607,718 violations (190,413
Metal2 minimum-area, 207,170 Metal3 shorts), against 19,815 for the full
route, and the trial was stopped. The cause is not found, so the stage
keeps the full route.

Two further trials (R4c) ran a second repair round, ``flow/touchup.tcl`` of
commit 7357a28, on R4's repaired database (``6_1_fill.odb``, then
``6_final.odb``). It split five signal nets over the fanout limit, repaired
15 slew and 14 capacitance pins and hold, and marked 271 nets to route
again. After its edits (fillers removed, new cells legalized) the same
check found 2,012 wires that the router's reader would refuse, and the
router's first pass passed 153,780 violations at 30% in both trials, which
were stopped. The metal-only ECO, which removes no filler and places no
cell, found no such wire on the same database and routed its 23 touched
nets with 277 violations in the first pass. Which of the touch-up's edits
makes the router misread the database is not found.

4. Metal fill
=============

The fill keeps 0.6 um from drawn metal on Metal2 and Metal3 and 1.0 um on
Metal4 and Metal5. It took 149 s at four processes and gave the following
densities.

========== ======== ======= ============= =================== =============
Layer      Before   After   Global limit  800 um windows      Window limit
========== ======== ======= ============= =================== =============
Metal2     15.24%   40.68%  35 to 60%     31.07 to 46.43%     25 to 75%
Metal3     19.61%   41.20%  35 to 60%     30.67 to 46.61%     25 to 75%
Metal4     16.29%   46.74%  35 to 60%     31.73 to 49.02%     25 to 75%
Metal5     17.66%   40.12%  35 to 60%     28.54 to 53.10%     25 to 75%
TopMetal1  19.83%   37.57%  25 to 70%     --                  --
========== ======== ======= ============= =================== =============

On R2's layout the grounded-fill bound of ``scripts/fill_effect.py`` put
this spacing's cost at up to 0.54 ns on the 100 worst endpoints, against
0.83 ns at 0.42 um. The fill floats, so the real cost is lower, and it is
not in the timed parasitics.

5. Sign-off
===========

``make signoff`` ran ``signoff run signoff/pusch.toml --record`` in full, in
both modes, in about 65 minutes at eleven jobs (the DRC check took 3,697 s of it).
The verdict was SIGNOFF FAIL with 23 checks passed. ``slack``, ``rtl`` and
``routing`` failed on pending rows of R2 under which nothing failed any more
(setup, ``rtl`` and ``routing``), and on the hold miss below. ``drc``,
``clocks`` and ``electrical`` were open on the rows listed in
``signoff/pending``, which is rewritten from this run. The following table
compares R4 with R2.

=================== ================================== ===================================
Check               R2                                 R4
=================== ================================== ===================================
Setup (slow)        -0.732 ns, 15 endpoints            +0.043 ns
Hold                -0.293 ns func, -0.368 ns shift    -0.036 ns (fast), one endpoint in
                    (slow)                             each mode
Slew, capacitance   71 and 21 pins                     4 and 4 pins
Fanout              pass                               pass
Clock slew (typ.)   255.1 ps, five spare flip-flops    218.3 ps, six spare flip-flops
Clock skew (slow)   1.39 ns                            0.93 ns
Register clock      3.13 ns mean, 3.95 ns latest       2.35 ns mean, 2.85 ns latest
arrival (slow)
``rtl``             12 registers, 384 macro inputs     pass
``routing``         19,440 minimum-area, 10 spacing    pass
``drc``             TM2.c, minimum area, spacing       TM2.c only
Power, sweep        101.2 mW                           99.8 mW
Power, whole pass   94.6 mW                            94.0 mW
IR drop             VDD 1.09%, VSS 0.97%               VDD 1.08%, VSS 0.95%
Logic cells         61,726                             61,732
Cell area           --                                 1.377 mm2 (58.5% of the core with
                                                       the macros)
=================== ================================== ===================================

The hold miss runs from ``estimator.est_llr_rd_addr0[6]`` to the scan data
input of ``turbo_decoder.boundaries.natural_set[5][11]``. The repair stage
had brought it to +0.032 ns in its own timing, which judges a new hold
buffer without its wire (EST-0027), and the full route took it back to
-0.036 ns. The slew misses are ``_168294_/Y`` and its two loads at 2.66 ns
against 2.51 ns and ``metric1`` A_DIN[8] at 0.66 ns against 0.60 ns, and the
capacitance misses ``backward.out_distance[15]`` (331.5 fF against 300 fF)
and three macro data outputs up to 73.7 fF against 64 fF. The clock slew
misses lie on the spares' own subtree: ``spare_g23_flop0`` and ``flop1`` hang
on a trunk net whose driver stands 355 um away, beside five leaf buffers
spread over 500 um.

The checks that passed include ``bench`` (16 of 16), ``gatesim`` (24 of 24),
``coverage`` (lines 96.3%, branches 92.7%), ``mutants`` (86.7%, control
90.0%), ``equiv``, ``rtl``, ``lvs``, ``routing``, ``antenna``, ``grid``,
``ir``, ``power``, ``crossings``, ``sdc``, ``constrained``, ``exceptions``,
``macros`` and ``placement``.

6. Own checks
=============

The project's own scripts ran after sign-off on the same database and
netlist. ``make signoff`` in the R4 clone ran the clone's versions of
``clock_report.py`` and ``current_density.py``. The committed versions,
which hold skew and insertion delay and judge Metal1 at the rails' via
stacks, were run on the same files afterwards, and their results are the ones
that count.

=========================== ======= ===================================================
Script                      Result  Figures
=========================== ======= ===================================================
``check_floorplan.py``      pass    9 of 9; spares 944 cells (1.12%) in 104 groups,
                                    farthest cell 134 um from a group
``scan_shift_sim.py``       pass    8 chains (6 x 1,415, 1,412 and 80 flops), 9,982
                                    scan flops, 1,479 bits a chain, no error
``reset_sim.py``            pass    no control output unknown after release
``clock_report.py``         fail    register skew 0.941 ns slow (limit 0.35) and
                                    0.481 ns fast (0.20); insertion delay 2.849 and
                                    1.342 ns (2.20 and 1.20); eight macros lead by
                                    0.545 to 0.759 ns (0.80) at the slow corner
``current_density.py``      pass    worst Metal1 rail 33.9% (VDD), Metal5 56.0% (VDD)
                                    and 46.0% (VSS) against 56%
=========================== ======= ===================================================

The clone's version of ``current_density.py`` failed with 84.2% on Metal1
links beside cell pins, the solver's figures that the committed version no
longer judges (``runs/current_density_r2.png``). R4 still has 3 um Metal5
straps over the macros, and the strap beside the north-east tap reached
55.97%, just under the limit; the 5 um straps of commit c3feea3 were not in
this run.

Skew comes from the branches' latencies, which only the tree builder's delay
buffers balance: the sample gate's branch arrives from 1.98 ns and the
decoder clones and the LLR branch up to 2.85 ns. The macro gate clones tap a
fixed three trunk levels above their gate, which gave leads from 0.55 to
1.01 ns.

7. Not done
===========

The repair after routing still routes every signal net again, which costs
the slack it gains (+0.30 to +0.04 ns setup) and leaves one hold miss and
eight electrical misses that a second, local round would fix. On the
routed database of the route stage, a local route read 607,718 violations
(trial R4b, section 3). The metal-only ECO of the pass cap, which routes
its 25 touched nets locally, converged to no violation on the repair
stage's output (R3's final database, ``runs/eco_pass_cap.rst``), so a second
round on the repair stage's output is the next step. The tree's branch
balance, the spares' subtree and the macro lead tap are not yet designed to
the plan's figures. The decoder's SISO units still spread into the strip
south of ``metric1`` (``runs/pusch_units.png``), and no placement region
holds them beside their banks. The fill's coupling is bounded on R2's layout
only, and is not in the timed parasitics.

8. Hand-off views (run R4)
==========================

The views that ``make views`` wrote from R4's database were read back once.
The abstract was read into OpenROAD with the kit's technology LEF. Each
Liberty model was read into OpenSTA in its own session and linked with a top
netlist that instantiates ``pusch`` with the ports of ``verilog/pusch.v``,
and a few port paths were timed through it. The following table lists what
was read and what was found.

=================== ================ ==============================================
View                Read             Found
=================== ================ ==============================================
``pusch.lef``       Outline          3,000.96 x 1,515.78 um, class BLOCK, no
                                     symmetry
``pusch.lef``       Signal pins      183, all 0.30 x 1.00 um and on the 0.48 and
                                     0.42 um grid: north 97 (49 Metal2, 48 Metal4,
                                     0.96 um apart), west 51 and east 35 (Metal3,
                                     2.52 um apart), south none. Every position
                                     is that of R2
``pusch.lef``       Supply pins      Five 5 x 5 um TopMetal1 ports for each rail,
                                     centred on the taps of ``power_taps.json``
``pusch.lef``       Obstructions     Metal1 to TopMetal1 over the whole outline,
                                     TopMetal2 open
``pusch_*.lib``     Pins and link    The same 185 pins as the abstract (VDD and
                                     VSS included), linked to the netlist's 183
                                     ports at every corner without a warning
``pusch_*.lib``     Area             4,022,862 um2 at every corner, near the sum of
                                     all instances with fill (4,019,595 um2) and
                                     not the outline (4,548,795 um2)
``pusch_*.lib``     Arcs             253 at every corner: 88 setup, 85 hold, 76
                                     clock-to-output and 4 clock-tree arcs, 146 on
                                     ``clk`` and 103 on ``clk_reg``
``pusch_*.lib``     Pins without     ``scan_in``, ``scan_en``, ``test_mode`` and
                    arcs             ``reg_wdata[31:24]``, which reach no cell of
                                     the netlist. ``rst_n`` and ``rst_reg_n`` have
                                     setup arcs only
``pusch_*.lib``     Clock-tree paths ``clk`` 0.988 and 2.590 ns (slow), 0.656 and
                                     1.750 ns (typical), 0.459 and 1.255 ns (fast),
                                     ``clk_reg`` 0.460 and 0.485, 0.297 and 0.318,
                                     0.208 and 0.231 ns (minimum and maximum,
                                     rising)
=================== ================ ==============================================

OpenSTA applies the minimum clock-tree path as a macro clock tree delay. At
the slow corner the input setup check from ``in_tdata[0]`` read as follows.

.. code-block:: text

     8.14    8.14 ^ u_pusch/clk (pusch)
    -0.99    7.15   macro clock tree delay
     0.94    8.09   library setup time

The model's ``clk`` tree runs from 0.988 to 2.590 ns at the slow corner,
while the flip-flops see 1.908 to 2.849 ns in ``clock_report.py``, and the cause has
not been traced. The GDS, the SPEF files, ``pusch_supply.v`` and the resolved
SDC were not read back, and the models' arc values were not compared with
sign-off's port slacks. ``reports/current_density`` in the views comes from
the clone's older ``current_density.py``, which failed on Metal1 links, and
the committed script's result stands in section 6.
