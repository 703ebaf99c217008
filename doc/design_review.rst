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

2. First review
===============

The findings of the first review are listed below.

===== ======== =========================================== ======================================== ==========================================
Id    Severity Failing case                                Fix                                      Cover
===== ======== =========================================== ======================================== ==========================================
R1    serious  K = 1,024 has 1,028 trellis steps, and the  The 12 tail LLRs sit in registers        ``test=workload``, ``test=early``;
               tail words wrapped onto steps 0 to 3        (plan.rst 5.3)                           assertion on the LLR read address in
                                                                                                    ``turbo_decoder``
R2    serious  A block whose CRC passes on pass 1 sent     A second read-out feeds the output       ``test=early`` (cases ``clean``,
               only a status word                          after an early stop (plan.rst 8.1)       ``pass2``)
R3    serious  8-bit metric differences wrapped in late    7-bit distances below the best state,    ``test=workload`` and ``test=early``
               iterations                                  12-bit modulo ACS (plan.rst 6.2)         against the model at K = 1,024
R4    serious  All eight LLR words of a symbol went to     Even steps in ``llr0``, odd in ``llr1``  Combiner sweep with R = 1 in
               one macro, 8 cycles for 6 at L = 2                                                   ``test=workload``; sweep cycles in
                                                                                                    ``runs/``
R5    serious  Forward and backward units read the same    Step-parity LLR banks and a fixed even   Assertions in ``turbo_decoder`` in every
               LLR macro at window boundaries              lag                                      decoding run
R6    serious  The re-encoder needed 1.5 reads a step      The read-out copies the decisions into   References against the model in
               from one macro                              the other extrinsic macro                ``test=early`` (case ``pass2``)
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
               heaviest phase                                                                       window, pass power beside it (run R1)
R14   serious  A plain spare flop broke full scan          Spare flops are scan flops on the        ``scripts/scan_shift_sim.py`` on the
                                                           chains                                   final netlist (run R1); the ECO netlist
                                                                                                    does not exist yet
R15   serious  Full via stacks under wide TopMetal1        5 um TopMetal1 straps at 50 um, 2.4 um   Global-route congestion and sign-off
               straps blocked 40% of the tracks            Metal5 straps at 52.9 um                 ``ir`` (run R1)
m1    minor    The boundary store needs 784 bits           Counted in the cell table                Synthesis cell count
m2    minor    Padding spreads through the DFT into all    The re-encoder regenerates the padding   References against the model
               references of the last symbol
m3    minor    A BIST start and a descriptor in one cycle  The descriptor wins, the start is        ``test=bist``
               were both accepted                          refused and flagged
m4    minor    The pass-cap bit needs a readable register  Spare flops on ``clk_reg`` by the        ECO record, ``runs/r8.rst`` section 8.
                                                           register port                            The register file runs on ``clk``, so
                                                                                                    the cap takes a ``clk`` spare and the
                                                                                                    ``clk_reg`` spares stay unused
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
C3    minor    The plan's L differed from the RTL's, and   plan.rst 1 and ``model/cycles.py`` name  ``python3 model/cycles.py --check``
               the cycle model left out the turn-back loop L = 2, the RTL's default, and count the
                                                           loop
C4    minor    The z layout in the LLR memories differed   The layout is the estimator's own        Estimator unit test against the model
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
write sound. At L = 2 the cycle model gives the workload window 39,828
cycles, against 40,078 on the bench.

5. Review of the pass cap
=========================

The pass cap of CONTROL bit 1 (plan.rst 8.3, interface.rst 5.2 to 6.3) was
reviewed the same way. The bit was written before, at and after a
descriptor's acceptance, with BIST_START at 1 and at 0, and while the
self-test ran, and each reset was applied at each point of a window and of a
CONTROL write. The findings are listed below.

===== ======== =========================================== ======================================== ==========================================
Id    Severity Failing case                                Fix                                      Cover
===== ======== =========================================== ======================================== ==========================================
P1    serious  A CONTROL write of 0x2 whose reg_req rises  interface.rst 5.3 gives the outcome at   ``test=pass_cap``: 0x2 written before and
               before a descriptor's handshake and whose   the ports: a window uses a write whose   during windows, then against the
               reg_ack rises after it. interface.rst 5.3   reg_ack rose before its descriptor's     descriptor of a window whose CRC fails on
               names a clk cycle that the ports do not     handshake, never one whose reg_req rose  pass 1 at 14 offsets from the request, and
               show, so a bench cannot say whether a       after it, and either value otherwise     cut by a port reset as that descriptor is
               window whose CRC never passes reports       (for every shadowed setting)             offered. An acknowledge before the
               PASSES 1 or 3. A write abandoned by a port                                           handshake must cap the window, a request
               reset during the acceptance is the same                                              after it must not
               case
P2    serious  rst_n asserted between the rise of reg_req  interface.rst 6.1 states that such a     ``test=pass_cap``: core reset of minimum
               and of reg_ack of a CONTROL write of 0x2.   write leaves PASS_CAP at 0 or at the     length in every clk cycle of a 0x2 write,
               interface.rst 6.1 lets the write be         written value, shown by a read, and that the descriptor of a window whose CRC fails
               performed and then cleared, or wait and be  a window accepted before its reg_ack     on pass 1 in the first cycle after the
               performed after the release, and the ports  rises may run capped or not              release, then a read. A read of 0 must go
               do not show which. A descriptor in the                                               with an uncapped window
               first cycle after the release can also be
               accepted before the waiting write is
               performed
P3    minor    interface.rst 5.2 lists PASS_CAP without a  interface.rst 5.2 gives both versions:   ``test=registers``: the frozen bench
               condition, but the frozen database has bit  bit 1 reads as 0 and ignores writes on   expects bit 1 to read 0, and the bench of
               1 reserved (plan.rst 8.3). A register run   the frozen database, and is PASS_CAP on  ``eco/pass_cap.patch`` expects PASS_CAP,
               written from interface.rst expects 0x2 back the ECO database                         both on RTL. The ECO netlist does not
               after writing it and fails on the frozen                                             exist yet
               netlist
P4    minor    0x2 written to CONTROL, then a core reset,  interface.rst 5.2 reads "the value last  ``test=pass_cap``: 0x2 written, a core
               then a read. interface.rst 5.2 says bit 1   written since the last core reset"       reset, a read of 0, then a window whose
               reads back the value last written (1), and                                           CRC fails on pass 1 runs uncapped
               6.1 says PASS_CAP returns to 0
P5    minor    PASS_CAP set after a window's descriptor    plan.rst 8.3 opens "When the window's    ``test=pass_cap`` (case ``pass_cap``): 0
               was accepted, with its CRC failing on the   copy of PASS_CAP is 1", and step 5 reads written during a capped window and 0x2
               first pass. plan.rst 8.3 opens "When        "If the CRC passed, if the window's copy during an uncapped one, each window
               CONTROL.PASS_CAP is set", which reads as    of PASS_CAP is 1, or if this was the     checked against the model with its own
               the register at the exit and stops the      third pass"                              copy, and CONTROL read back during the
               window after pass 1, against 8.2. Step 5 of                                          window
               8.1 can also be parsed as "if the CRC
               passed, the window is capped"
===== ======== =========================================== ======================================== ==========================================

The other cases held. A write with BIST_START at 1 or at 0, a refused start
and a write during the self-test each have one stated outcome. A window
whose CRC passes on pass 1 runs the same phases capped or not, and a packet
error runs no pass either way. The status word of a capped window (PASSES 1,
ERROR 0, the pass-1 CRC result and offset) and its data words, which come
from the second read-out of the pass-1 decisions without the CRC bits, are
fully defined. The latency table was recomputed with ``model/cycles.py`` as
4 + 747 + 801 + 9,296 + 520 + 520 + 4 = 11,892 cycles, and no window at
L = 2 is longer with one pass, so the bound of 12,500 cycles leaves 608
against the 247 cycles of overhead that run R2 measured over three passes.
With both resets, PASS_CAP is 0 at the later release, as section 6.3 of
interface.rst states.

The shadow rule can be seen at the ports only through PASSES of a window
whose CRC fails on pass 1, so every cover above uses such a window, and the
reference model must first take the window's copy of PASS_CAP. The specified
behaviour needs two flip-flops on ``clk`` (the register bit and its shadow
copy, both cleared by the core reset), a multiplexer for each, an OR on the
sequencer's exit branch alone so that CRC_OK keeps the real result, and a few
gates for the write strobe and read bit 1. By count that fits in two or three
spare groups. The register bit sits in the ``clk`` domain, so the ``clk_reg``
spares of m4 are not needed for it.
