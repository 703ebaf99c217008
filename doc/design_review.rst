.. ===========================================================================
.. design_review.rst: findings of the plan's reviews and their cover
.. ===========================================================================

=======================
Design review findings
=======================

1. Scope
========

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. Each finding below gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named by their plusargs in ``design.json``
(bench ``tb/pusch_tb.sv``), and layout runs by their record in ``runs/``.
A cover marked "not yet run" exists as a check but has no result yet.

2. First review
===============

The findings of the first review are listed below.

===== ======== =========================================== ======================================== ==========================================
Id    Severity Failing case                                Fix                                      Cover
===== ======== =========================================== ======================================== ==========================================
R1    serious  K = 1,024 has 1,028 trellis steps, and the  The 12 tail LLRs sit in registers        ``test=workload``, ``test=early``;
               tail words wrapped onto steps 0 to 3         (plan.rst 5.3)                           assertion on the LLR read address in
                                                                                                     ``turbo_decoder``
R2    serious  A block whose CRC passes on pass 1 sent     A second read-out feeds the output        ``test=early`` (cases ``clean``,
               only a status word                          after an early stop (plan.rst 8.1)        ``pass2``)
R3    serious  8-bit metric differences wrapped in late    7-bit distances below the best state,    ``test=workload`` and ``test=early``
               iterations                                   12-bit modulo ACS (plan.rst 6.2)         against the model at K = 1,024
R4    serious  All eight LLR words of a symbol went to     Even steps in ``llr0``, odd in ``llr1``   Combiner sweep with R = 1 in
               one macro, 8 cycles for 6 at L = 2                                                    ``test=workload``; sweep cycles in
                                                                                                     ``runs/``
R5    serious  Forward and backward units read the same    Step-parity LLR banks and a fixed even   Assertions in ``turbo_decoder`` in every
               LLR macro at window boundaries              lag                                      decoding run
R6    serious  The re-encoder needed 1.5 reads a step      The read-out copies the decisions into   References against the model in
               from one macro                              the other extrinsic macro                 ``test=early`` (case ``pass2``)
R7    serious  A register access could be performed        Four-phase front end, acknowledge kept   ``test=reg_reset``
               twice across a reset of one domain          across a core reset (interface.rst 6)
R8    serious  Unloaded values reached the CRC and the     Forced a priori and boundaries, whole    ``test=errors``; sign-off ``gatesim``
               outputs                                     descriptor check, lone error status      from random and all-ones starts (run R1)
R9    serious  BIST accesses were untimed                  BIST clock on the functional clock net,  ``test=bist`` on the final netlist
                                                           BIST_EN changed only when idle           (``gatesim``); ``constrained`` check in
                                                                                                     both modes (run R1)
R10   serious  Macro input hold failed with balanced       Each macro clock leads its wrapper       Sign-off hold at both corners;
               clocks                                      registers by about 0.8 ns                ``scripts/clock_report.py`` in
                                                                                                     ``make signoff`` (run R1: short on the
                                                                                                     two LLR macros)
R11   serious  L = 1 missed the outline and the latency    L chosen among values with 10% latency   Cell counts and cycle model in ``runs/``
                                                           margin; width from the north row
R12   serious  The decoder channel was too small           250 um channel                           Placement density and congestion of the
                                                                                                     first placement in ``runs/``
R13   serious  A whole-pass power window hid the           Window on the decoder-aided sweep        Sign-off ``power`` and ``ir`` on that
               heaviest phase                                                                        window, pass power beside it (run R1)
R14   serious  A plain spare flop broke full scan          Spare flops are scan flops on the         ``scripts/scan_shift_sim.py`` on the
                                                           chains                                   final netlist (run R1); the ECO netlist
                                                                                                     does not exist yet
R15   serious  Full via stacks under wide TopMetal1        5 um TopMetal1 straps at 50 um, 2.4 um    Global-route congestion and sign-off
               straps blocked 40% of the tracks            Metal5 straps at 52.9 um                  ``ir`` (run R1)
m1    minor    The boundary store needs 784 bits           Counted in the cell table                 Synthesis cell count
m2    minor    Padding spreads through the DFT into all    The re-encoder regenerates the padding   References against the model
               references of the last symbol
m3    minor    A BIST start and a descriptor in one cycle  The descriptor wins, the start is        ``test=bist``
               were both accepted                          refused and flagged
m4    minor    The pass-cap bit needs a readable register  Spare flops on ``clk_reg`` by the        ECO record (not yet run)
                                                           register port
===== ======== =========================================== ======================================== ==========================================

3. Second review
================

The second review added three cases. Each held for the plan as written, and
the specification now settles it.

===== ======== =========================================== ======================================== ==========================================
Id    Severity Failing case                                Fix                                      Cover
===== ======== =========================================== ======================================== ==========================================
S1    serious  The first interleaved half-iteration read   Equal boundary metrics on half-          ``test=weak`` (one weak window after two
               the previous window's interleaved boundary  iterations 0 and 1 of every pass         different predecessors)
               set
S2    serious  The symbols after the last whole            Everything from symbol T on is ignored   ``test=mixed`` (case ``tail_junk``, with
               repetition had no defined use               (plan.rst 3.2)                           strong unrelated data there)
S3    serious  A core reset during output joined two       A lone RESET status word after every     ``test=resets``
               packets at the receiver                     core reset (interface.rst 6.1)
===== ======== =========================================== ======================================== ==========================================

4. Review of the specification's changes
========================================

The changes made while the RTL was written (the estimator's turn to the group
centre, the ignored symbols from T on, the RESET status word, the boundary
rule, the register port's reset rule and the lane count) were reviewed the
same way. Its findings are listed below.

===== ======== =========================================== ======================================== ==========================================
Id    Severity Failing case                                Fix                                      Cover
===== ======== =========================================== ======================================== ==========================================
C1    serious  With one DMRS symbol in every group (K =    D takes every pair where no group has    ``test=mixed`` (K = 40 windows with
               40, G = 1), D had no pair and the first     one of its own (plan.rst 5.1)            G = 1 and a nonzero offset)
               pass reported an offset of 0
C2    serious  A request raised during a port reset longer The front end records whether reg_req    Directed simulation of register_port
               than one cycle was never acknowledged       was low in any cycle of the reset        over reset lengths 3 and 10 with the
                                                           (interface.rst 6.2)                      request raised in and after the reset;
                                                                                                     ``test=reg_reset``
C3    minor    The plan still named L = 2, and the cycle   plan.rst 1 and ``model/cycles.py`` name  ``python3 model/cycles.py --check``
               model left out the turn-back loop           L = 1 and count the loop
C4    minor    The z layout in the LLR memories differed  The layout is the estimator's own        Estimator unit test against the model
               from the RTL's                              (plan.rst 5.1, 9.2)
C5    minor    A self-test start after a core reset is     Stated in interface.rst 5.4              ``test=bist``
               refused while the RESET word waits
C6    minor    When COUNT and LAST_STATUS count a word     "Sent" is "accepted on the output", and  ``test=registers``
               was not defined                             a read may meet either value for two
                                                           cycles (interface.rst 5.2)
C7    minor    The lane choice rested on one bench window  The cycle model confirms that the        ``python3 model/cycles.py`` (worst
                                                           workload geometry is the worst case      window S = 24, K = 1,024, G = 1)
===== ======== =========================================== ======================================== ==========================================

The review found the turn to the group centre, the ignored symbols, the
forced boundaries on both first half-iterations and the two LLR steps per
write sound, and reproduced the bench's latency of 41,354 cycles at L = 1.
