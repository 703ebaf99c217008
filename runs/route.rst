.. ===========================================================================
.. route.rst: clock tree, routing and sign-off of run R1
.. ===========================================================================

==========================================
Run R1: clock tree, routing and sign-off
==========================================

R1 takes the placed database of P6 (``placement.rst``) through the clock
tree, routing and finishing. Timing in sections 1 and 2 is the flow's own,
at the slow corner with 5% derates and 250 ps uncertainty, on estimated
parasitics.

1. Clock tree
=============

The first attempt stopped in the hook that hangs the macro clocks back on
the gated nets:

    [ERROR EST-0104] inconsistent parasitics state

``insert_buffer`` refuses to run on the parasitics that the tree step
leaves. ``flow/clock.tcl`` now makes each macro's clock buffer in the
database and connects it by hand. The tree was then built for the registers
alone (the deepest branches are ``decoder_clk`` with 2,576 sinks at 11 to 12
levels and ``dft12.clk`` with 1,130 sinks at 10 to 11 levels), and each
macro hangs on its gate's output through one ``sg13g2_buf_8``.

The macro clock lead measured by ``scripts/clock_report.py`` on the tree
database, with placement parasitics and no derate, was 0.75 to 1.30 ns at
the slow corner on ten macros. The two LLR macros read 0.60 ns (``llr0``)
and 0.51 ns (``llr1``, 0.21 ns at the fast corner), because their clocks
arrive 0.3 to 0.7 ns later than the other macros'. Insertion delay of
``clk`` at the registers was 2.95 to 3.58 ns at the slow corner.

Repair after the tree, with port budgets taken from the mean clock arrival,
gave the following figures.

================== =========== ========== ===========================
Step               WNS (ns)    TNS (ns)   Worst endpoint
================== =========== ========== ===========================
Before repair      -0.449      -4.0       ``estimator.group_count[4]``
After repair       -0.219      -0.5       ``estimator.g_part[1].carry[0]``
================== =========== ========== ===========================

Hold repair found 1,135 endpoints below the 0.08 ns margin, mostly macro
inputs and scan data inputs, and inserted 1,153 hold buffers (0.7% of the
area). Utilization after the tree was 58%.

2. Global routing
=================

Global routing ended with no overflow on any layer. Metal2 and Metal3 carry
about half of their derated capacity, Metal4 and Metal5 about a fifth.

======== =============== =========== ==========
Layer    Resource        Demand      Usage
======== =============== =========== ==========
Metal2   251,557         123,253     49.0%
Metal3   510,721         259,054     50.7%
Metal4   632,337         107,058     16.9%
Metal5   781,873         172,553     22.1%
======== =============== =========== ==========

The timing repair that the flow runs on global-route parasitics started from
-1.003 ns (``turbo_decoder.backward.start_beta``, 160 endpoints), reached
-0.833 ns, and the incremental routing after it then crashed in the router's
pin access:

    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
     8# drt::FlexPA::genInstRowPattern(...)

``flow/route.mk`` now skips that repair (``SKIP_INCREMENTAL_REPAIR``), so the
routed design carries the repair made after the clock tree alone.

3. Detailed routing and finishing
=================================

Decap filled every free row site before detailed routing. The router
converged in five passes (18,289, 5,357, 4,785, 138 and 2 violations, then
none), with Metal2 spacing and shorts the last to clear. Antenna repair
after routing took three rounds (10 nets, then 1, then none), each with
another routing pass, and detailed routing with its antenna rounds took
73 minutes at eight threads. The GDS was written from the filled database.

4. Sign-off
===========

``signoff run signoff/pusch.toml --record`` ran in full, in both modes, on
the GDS of this run, in 61 minutes at ten jobs (the DRC deck's largest rule
set took 61 of them). Its verdict was SIGNOFF FAIL, with 23 checks passed.
The following table lists every check that failed, with its worst figure.

=============== ==============================================================
Check           Worst figure
=============== ==============================================================
``slack``       Setup -1.612 ns at the slow corner (414 of 20,432 endpoints,
                193.5 ns in all). Hold -0.065 ns at the fast corner (40
                endpoints) and -0.033 ns at the typical corner (14)
``electrical``  Slew 3.85 ns against 2.51 ns (51 pins), capacitance 379 fF
                against 300 fF (28 pins), macro data outputs 85 fF against
                64 fF
``clocks``      Clock slew 228.7 ps against 150 ps at one register clock pin
                (typical corner)
``rtl``         966 registers and 1,165 macro inputs not shown equal to the
                RTL, with 1,775 RTL registers unmatched
``structure``   Eight unread inputs (``reg_wdata[31:24]``), since listed
                under ``[[allow]]`` with their reason
``drc``         89 density markers: Metal2 to Metal5 below their global and
                800 um window minimums, TopMetal1 below 25%, TopMetal2
                empty. No other rule of the kit's decks fired
=============== ==============================================================

The worst setup path is the one the flow's own final report shows
(-0.96 ns there):

    turbo_decoder.backward.llr_request/Q -> turbo_decoder.boundaries.interleaved_set[0][215]/D
    _182472_/Y (sg13g2_nand2_1)   0.23 pF   slew 2.10 ns   1.67 ns

A one-times NAND drives 0.23 pF of routed wire, followed by a chain of ten
small buffers. Repair on global-route parasitics would have resized it, and
that repair was skipped (section 2). The slew and capacitance misses are of
the same kind. The fix is a scripted repair stage on the routed database,
with the extracted parasitics, followed by incremental routing.

The ``rtl`` check compares the final netlist with the RTL register by
register. Synthesis merged or recoded 1,775 of the RTL's registers, which
then have no partner, and the points that rest on them fail. The same figures
came from a separate run of the check against the RTL of the layout's own
commit, so the failure is not caused by the RTL changes that followed R1.
``equiv`` (final netlist against the synthesized one) and ``gatesim`` (every
bench run on both netlists, from random and all-ones starts) pass.

The checks that passed include ``bench``, ``gatesim``, ``coverage``,
``mutants``, ``equiv``, ``structure`` (once listed), ``crossings``,
``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``power``,
``ir``, ``lvs``, ``corners``, ``parasitics``, ``sdc``, ``constrained`` and
``exceptions``.

5. Power and IR
===============

Power was computed on the final netlist with extracted parasitics and the
activity of the workload run. The estimation sweep of the second pass is the
sign-off window, and the whole decoder-aided pass was measured beside it by
the same check (``-D power_from=da_pass_start_ns -D power_to=da_pass_end_ns``).
Static IR drop was solved with the five TopMetal1 taps of each rail as the
only sources.

===================================== ============ =========== ============
Figure                                Value        Limit       Source
===================================== ============ =========== ============
Power, decoder-aided sweep            98.5 mW      --          ``power``
Power, whole decoder-aided pass       91.5 mW      --          ``power``
IR drop, VDD                          1.10%        1.6%        ``ir``
IR drop, VSS                          0.92%        1.6%        ``ir``
===================================== ============ =========== ============

Of the pass's 91.5 mW, 41.1 mW is clock power, 33.2 mW sequential, 9.6 mW
in the macros and 7.6 mW combinational. The sweep draws 1.08 times the
pass's average, less than the 1.45 that the plan estimated, so the
factor of 1.25 in the IR limit covers it.

6. Own checks
=============

The project's own scripts ran on the final netlist and database.

=========================== ======= ===================================================
Script                      Result  Figures
=========================== ======= ===================================================
``scan_shift_sim.py``       pass    8 chains (6 x 1,373, 1,371 and 82 flops), 1,437
                                    bits a chain, no error
``reset_sim.py``            pass    no control output unknown from 4 cycles after
                                    release
``check_floorplan.py``      fail    8 of 9 pass; spares 807 cells (0.97%) in 89 groups,
                                    farthest cell 151 um from a group (143 um when placed)
``clock_report.py``         fail    LLR macros lead by 0.59 and 0.55 ns (slow), 0.27 and
                                    0.24 ns (fast); clk skew 0.73 ns (slow)
``current_density.py``      fail    Metal1 at 67% (VDD) and 70% (VSS) of the DC limit
                                    near (810, 260) um; other layers at most 28%
=========================== ======= ===================================================

Each script was also run once on a bad input, and each failed as it should.
The following table gives those runs.

=========================== =========================================== ==================================================
Script                      Bad input                                   Result
=========================== =========================================== ==================================================
``scan_shift_sim.py``       ``--break-chain 6`` (one scan enable tied   chain 6 fails with 723 wrong bits, the other
                            low), and ``--break-how link``              chains pass; a cut link fails the trace
``reset_sim.py``            ``--break-reset out_tvalid`` (its reset     ``out_tvalid`` unknown for all 42 cycles after
                            pin tied inactive)                          release
``clock_report.py``         tree database of an older build with no     every macro short of the lead, from -0.120 ns
                            macro lead                                  to 0.000 ns at the slow corner
``current_density.py``      one Metal5 current scaled by five, and a    the scaled segment over its limit; the unknown
                            row moved to an unknown layer               layer reported as having no DC limit
``check_floorplan.py``      ``tests/cases/floorplan_turned_macro.def``  fails on the turned macro and the moved pin
=========================== =========================================== ==================================================

The LLR macros' clocks arrive 0.3 to 0.4 ns later than the other macros',
because their buffer stands at the LLR clock gate and drives the long wire
to the south row. The constraints set no slew limit on clock paths, so no
clock-pin slew script ran.

7. Not run
==========

No repair ran after routing, and no ECO stage exists yet. No metal fill
was inserted, so the density rules fail. The pass-cap
change has not been made. RTL freeze has not been declared, because the RTL
changed after this run (shorter paths for the setup misses, bench and
mutants passing).
