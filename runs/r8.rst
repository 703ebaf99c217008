.. ===========================================================================
.. r8.rst: the reset and arbitration change laid out (run R8)
.. ===========================================================================

=================================================================
Run R8: the register port's resets and the refused start laid out
=================================================================

R8 lays out the RTL change of plan 10.6 (the third change after the freeze:
the refused self-test start, the assertion ``table_mirror``, and the reset
crossings of the register port and the register file) as a new run of the
frozen design, with the pass-cap ECO applied again. A fresh clone of commit
6989629, with an empty ``build/`` and no lock to compare, ran ``make fill
NUM_CORES=12`` from 15:14 to 17:40 UTC (2 h 26 min, largest process
9.4 GB). The clone then moved to 9e725bb, whose later commits changed the
bench, the tests and the documents but no input of a stage, and ran ``make
signoff NUM_CORES=14``, which reused every stage. Its ECO build stopped on
the ECO script (section 8). The script was fixed (76fc673), the ECO was
built again by hand beside the frozen design's sign-off, and ``make
signoff`` then went on to the ECO's sign-off. That found the ECO database
faulty, and the run was stopped before the ECO's record and the views. The
ECO was built again with a further fix of the script, and later signed
off, recorded and written out as views from the same clone.

The frozen design's sign-off gives SIGNOFF OPEN with 27 checks passed and
``drc`` open on TM2.c alone. Setup and hold are met in both modes at every
corner, with and without the metal fill, and the spare groups now reach
every cell. The clock report still misses the register skew and the slow
insertion delay. The first pass-cap ECO on R8's database was faulty
(section 8). The second ECO build, with the script fixed, gives SIGNOFF
OPEN with 28 checks passed and ``drc`` open on TM2.c alone, and the
hand-off views were written from it. R8 is not a release, because its
``make signoff`` was held and resumed around ECO steps run by hand.

1. Changes since R7
===================

The following table lists the changes that R8 is the first full run of.

==================================== ============================================
Change                               Reason
==================================== ============================================
Metal fill keeps each pass's boxes   R7: two Metal4 fill rectangles 0.414 um
apart (986c711)                      apart (M4Fil.b)
Spare groups over every free bin     R7: a clock buffer 161 um from its nearest
(9d7a3a6)                            group
Refused start, ``table_mirror``,     Plan 10.6, third change: the start refused
resets of the port and the register  against the RESET word closed the input
file on ``clk`` edges, port reset    stream, the assertion failed from a random
level sampled once (6989629)         start, and resets could tear or repeat an
                                     access
Pass-cap ECO decode of up to three   R8's netlist (section 8)
nets (76fc673)
==================================== ============================================

2. Flow up to routing
=====================

Stage times at 12 threads were 429 s for the netlist, 84 s for the
floorplan, 374 s for placement, 294 s for detailed placement, 211 s for the
tree, 326 s for the repair on global-route parasitics and 1,807 s for
routing. The tree hung 115 groups on the 32 taps. The repair on
global-route parasitics started at -1.83 ns of setup and +0.01 ns of hold,
inserted 87 hold buffers, and ended at +0.51 ns of setup and +0.08 ns of
hold on its own estimate. Global routing had no overflow on any layer
(30.0% usage), and detailed routing ended with no violation and
4,805,735 um of wire.

3. Repair after routing
=======================

The repair stage took 4,472 s, the final stage 557 s and the fill 178 s.
Its log reads as follows.

.. code-block:: text

   == routed
   worst slack max -0.39
   worst slack min 0.04
   Rebuffer chains of 3 or more removed: 0, 0 cells
   [INFO RSZ-0032] Inserted 27 hold buffers.
   [INFO RSZ-0038] Inserted 81 buffers in 77 nets.
   ECO: 638 nets touched, 466 wires removed
   [INFO GRT-0015] Inserted 33 diodes.
   ECO: 653 nets touched with diodes, 602 more wires removed
   ECO: electrical round 1, 38 pins within 10% of their limit
   ECO: 20 buffers inserted
   ECO: electrical round 2, 1 pins within 10% of their limit
   ECO: 1 buffers inserted
   [INFO GRT-0015] Inserted 13 diodes.
   == after ECO
   worst slack max 0.24
   worst slack min 0.10

4. Sign-off of the frozen design
================================

``signoff run signoff/pusch.toml --record`` (7 threads, beside the ECO
build; the sign-off and the own checks ran from 17:41 to 19:07 UTC) gave
SIGNOFF OPEN with 27 checks passed and ``drc`` open on TM2.c alone. The figures are compared
with R7 below.

=================================== ========================== ==========================
Figure                              R7                         R8
=================================== ========================== ==========================
Setup slack, slow                   +0.049 ns                  +0.241 ns
Hold slack, fast                    +0.075 ns                  +0.093 ns
Slew, slow                          0 pins, worst 0.540 ns     0 pins, worst 0.524 ns at
                                    (0.595 ns)                 ``sample2`` ``A_BIST_ADDR[2]``
Capacitance, slow                   0 pins, worst 50.3 fF      0 pins, worst 51.3 fF at
                                    (64 fF)                    ``metric1`` ``B_DOUT[6]``
Clock slew, typical                 46.3 ps                    41.4 ps
Routing                             0 of 83,936 nets open      0 of 83,471 nets open
DRC                                 TM2.c and M4Fil.b (2)      TM2.c
IR drop, VDD and VSS                0.957% and 0.856%          0.988% and 0.879%
Power, sweep and whole pass         97.6 and 91.6 mW           98.4 and 93.1 mW
Cell area                           1,381,295 um2              1,386,189 um2
Wire length                         4,785,919 um               4,802,058 um
Status word latency                 40,078 cycles              40,078 cycles
Mutants, all and control            86.7% and 90.0%            86.7% and 85.0%
=================================== ========================== ==========================

The worst setup path runs from ``turbo_decoder.backward.llr_request`` to
``turbo_decoder.boundaries.interleaved_set[3][49]``. Hold is worst in scan
shift at the fast corner (+0.093 ns), and in ``func`` at +0.098 ns, on a
scan input of ``turbo_decoder.forward.gamma_par[7]`` from a spare
flip-flop. The new reset copies are timed as recovery and removal: the
worst removal is +0.678 ns (slow) and +0.242 ns (fast), from
``port_core_reset.stage2`` to ``register_port.request_sync``.

5. DRC and the fill
===================

Sign-off's DRC found TM2.c alone, the rule that the pending rows name. The
fill's densities, from the fill stage's log, are given below. The margin is
to the rule's minimum (35% global, 25% in each 800 um window).

========== ======== ======== ======== ============= ================= ========
Layer      Before   After    Margin   Worst window  Margin, window    Shapes
========== ======== ======== ======== ============= ================= ========
Metal2     15.24%   37.01%   2.01%    27.36%        2.36%             196,398
Metal3     19.78%   37.02%   2.02%    27.27%        2.27%             102,228
Metal4     16.34%   37.03%   2.03%    28.57%        3.57%             154,790
Metal5     21.03%   37.03%   2.03%    32.85%        7.85%             80,336
TopMetal1  19.83%   27.08%   2.08%    --            --                6,597
========== ======== ======== ======== ============= ================= ========

Timing with the fill, taken as grounded (``scripts/fill_timing.py``,
209 s), passed in both modes, as the following table shows (ns).

====== ====== ====== ========= ========= ======== =========================
Mode   Corner Check  No fill   With fill Change   Endpoints failing
====== ====== ====== ========= ========= ======== =========================
func   slow   setup  +0.241    +0.216    -0.025   0 of 22,470
func   fast   hold   +0.098    +0.100    +0.002   0 of 22,460
shift  slow   setup  +21.914   +21.740   -0.174   0 of 22,488
shift  fast   hold   +0.093    +0.100    +0.008   0 of 21,407
====== ====== ====== ========= ========= ======== =========================

The probe of ``runs/fill_timing.rst`` (section 1) was repeated on R8's
frozen database with ``signoff`` 1.6d. Two Metal3 ``dbFill`` bars of
846 x 1 um were written 0.6 um above and below the longest Metal3 segment of
``net34898`` into a copy of ``6_final.odb``, and ``signoff run --only
parasitics`` on the copy (568 s at one thread) gave SPEFs equal to
sign-off's own but for the date line, with ``net34898`` at 0.226353 pF in
both. The extraction still leaves out fill held in the database, so the
``fill_timing`` row keeps its 'tool:' reason. The control case with the
bars on a ground net was not repeated on R8.

6. Clock tree
=============

``scripts/clock_report.py`` on the final layout, with sign-off's
extraction and without derate, gave the figures below.

=============================== ========= ========= =========
Figure                          Target    R7        R8
=============================== ========= ========= =========
Register skew, slow             0.35 ns   0.481 ns  0.455 ns
Register skew, fast             0.20 ns   0.235 ns  0.240 ns
Latest register, slow           2.20 ns   2.469 ns  2.467 ns
Latest register, fast           1.20 ns   1.167 ns  1.183 ns
Smallest macro lead, slow       0.80 ns   1.007 ns  1.111 ns
Smallest macro lead, fast       0.35 ns   0.414 ns  0.468 ns
=============================== ========= ========= =========

The tree is R7's, on a placement that moved with the spare groups and the
RTL change, and its figures are within 0.03 ns of R7's. The latest
registers are again those of ``decoder_gate.gate`` in the east half (tap
25, 2.429 to 2.467 ns). The tap arrivals were not read again for R8, so the
causes that R7's record gives (the east trunk branches' detours round the
decoder island, and that gate's depth below its taps) are R7's reading.

7. The project's own checks
===========================

======================= ====== ================================================
Script                  Result Figures
======================= ====== ================================================
``check_floorplan.py``  Pass   9 of 9: spares 102 groups, 924 cells (1.09%),
                               farthest cell 133 um from a group
``scan_shift_sim.py``   Pass   8 chains, 10,114 scan flip-flops
``reset_sim.py``        Pass
``clock_report.py``     Fail   section 6
``current_density.py``  Pass   Metal5 37.4% (VDD), Metal1 rails 35.2% (VSS),
                               against 56%
``fill_timing.py``      Pass   section 5
======================= ====== ================================================

8. Pass-cap ECO
===============

In ``make signoff``, ``make eco-build`` patched a copy of the sources and
synthesized the patched RTL beside the frozen design's sign-off, and
``flow/eco_pass_cap.tcl`` then stopped on R8's final database:

.. code-block:: text

   [ERROR FLW-0942] No net or pair of nets decodes the CONTROL address.

The script finds the decode of address 0x01 by its function among the nets
computed from the held address alone. In R8's netlist the address is
decoded for the self-test start as ``acc_addr[7:2] == 0`` (``_079786_``,
high at addresses 0 to 3) and the two low bits, which go into the gate that
also takes the write and the data, so no net or pair of nets gives the
decode. The search now also takes a product of three nets (76fc673). The
frozen design's sign-off was still running, so the shell of ``make
signoff`` was held with SIGSTOP before its ECO steps, ``make eco-tree``,
``eco-db`` and ``eco-final`` were run by hand from the existing patched
netlist (7 threads, 18:27 to 19:25 UTC), and the shell was then let go on
to ``eco-sign``, ``eco-record`` and ``views``.

The script then found the decode in ``acc_addr[0]``, ``_079786_`` and
``_110729_`` (low at address 3 alone) and the write in ``_079764_``, took
11 spare cells (one more than on R7), at 6.5 to 102.9 um from the logic
that each one joins, and renamed two spare flip-flops after the RTL
registers. Its route went from 291 violations to none, one net
(``net32298``) broke an antenna rule, and the metal-only antenna repair
lifted 13 of its guides, after which no net broke one.

The ECO's sign-off (``signoff run signoff/pusch_eco.toml --record`` in the
patched tree, 14 threads) found two faults of the ECO database, and was
stopped at 19:48 UTC, after 22 minutes and its ``equiv`` check, so that it
gave no verdict, ``make eco-record`` and ``make views`` did not run, and no
views were written from R8. Up to there it had passed ``design``, ``size``,
``structure``, ``antenna``, ``bench``, ``placement``, ``parasitics``,
``slack``, ``corners``, ``crossings``, ``grid``, ``constrained``,
``exceptions``, ``clocks``, ``sdc``, ``mutants``, ``frozen`` (8 of 8),
``macros``, ``coverage`` and ``power``. ``equiv`` failed on the first
fault below: "1 of 9933 registers' next states differ from the synthesised
netlist: sequencer.crc_ok".

- ``gatesim``, 23 of 24: the run ``test=pass_cap`` fails on the ECO's final
  netlist from all four starts, and passes on the patched RTL's own netlist.

  .. code-block:: text

     MISMATCH: output beat 34 (packet 0) expected 10100bd02 got 10100bd03
     MISMATCH: output beat 38 (packet 2) expected 103021802 got 103021803

  A capped window's status word reports CRC_OK = 1 where its CRC failed.
  The script ORs the cap into the loads of ``crc_ok`` whose cone reaches the
  state register. On R8's netlist that load is one inverter, ``_220460_``,
  which also feeds ``crc_ok``'s own D, so the cap set ``crc_ok`` itself. The
  script's check compared the exit loads' endpoints only with those of the
  other loads of ``crc_ok``. It then stopped with FLW-0949 when an exit load
  reaches ``crc_ok``'s D (00900a3), and on R8's frozen database it stopped
  there; the change below takes it one cell further.
- ``electrical``, 13 of 19: ``_110729_`` already drove 8 loads, so its
  driver ``_132200_`` drives 9 against the limit of 8, in both modes at
  every corner. The search now leaves out every net at the fanout limit
  (28ab3ba). On R8's frozen database it then gives ``acc_addr[0]``, the
  complement of ``acc_addr[1]`` and ``_079786_``, with 7, 4 and 2 loads
  before the change, as read by the script's own search.

A third change (18ed471) then follows the first cause one cell further.
On R8's frozen database the inverter ``_220460_`` drives two loads:
``_177373_/B``, which reaches only ``crc_ok``'s D, and ``_220466_/A1``,
which reaches the state and the registers that follow it (25 endpoints) and
not ``crc_ok``'s D. The inverter now keeps ``crc_ok``, and ``_220466_/A1``
takes NOR(``crc_ok``, cap), the complement of the OR, from the spare NOR2
that the change already takes. Built again by hand from 19:52 UTC at 6
threads, the script reported:

.. code-block:: text

   ECO: CONTROL address from {{acc_addr\[0\]} 0} {{acc_addr\[1\]} 1} {_079786_ 0}, write from {_079764_ 0}
   ECO: READ exit load _220466_/A1, of the complement

That build ran to the end (``eco-db`` and ``eco-final``, 19:52 to 20:29
UTC). It took 11 spare cells, its route went from 343 violations to none,
and no net broke an antenna rule. Sign-off's own checks of the three
faults alone (``signoff run signoff/pusch_eco.toml --only
gatesim,equiv,electrical``, 14 threads, 8 minutes) then passed on it:
``gatesim`` 24 of 24 with ``test=pass_cap`` on the final netlist,
``equiv`` with every register's next state equal, and ``electrical`` 19 of
19. Each check's only failure was the pending row of R8's first ECO
database, under which nothing failed any more, so the three rows were
removed.

Later the clone, moved to 5cbb3c6 (documents and pending rows only),
ran ``make eco-sign ECO_JOBS=14`` on this database from 21:06 to
22:34 UTC, then ``make eco-record`` and ``make views``. The ECO's sign-off
gave SIGNOFF OPEN with 28 checks passed and ``drc`` open on TM2.c alone:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4386 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN pusch_eco (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

The ECO database's figures are compared with the frozen design's below.

=================================== ========================== ==========================
Figure                              Frozen design              Pass-cap ECO
=================================== ========================== ==========================
Setup slack, slow                   +0.241 ns                  +0.241 ns
Hold slack, fast                    +0.093 ns                  +0.098 ns
Setup and hold with the fill        +0.216 and +0.100 ns       +0.216 and +0.100 ns
Slew, capacitance, fanout           pass                       pass, worst 0.524 ns and
                                                               51.3 fF as on the frozen
Routing                             0 of 83,471 nets open      0 of 83,480 nets open
Frozen layers and placement         --                         8 of 8, 178 nets rerouted
Gate simulation                     24 of 24                   24 of 24, ``pass_cap``
                                                               included
Capped status latency               --                         12,004 cycles (12,500)
IR drop, VDD and VSS                0.988% and 0.879%          0.988% and 0.879%
Power, sweep and whole pass         98.4 and 93.1 mW           98.4 and 93.1 mW
Clock skew and insertion, slow      0.455 and 2.467 ns         0.455 and 2.467 ns
DRC                                 TM2.c                      TM2.c
=================================== ========================== ==========================

Of the ECO's own checks (``make eco-checks``), scan shift (8 chains),
reset, current density (Metal5 37.4%) and timing with the fill pass, and
the clock report fails as on the frozen design, so ``make eco-sign`` exited
non-zero on that script alone. ``runs/signoff.csv`` now holds R8's figures
for both databases, and ``make views`` wrote the hand-off views from the ECO
database (section 10).

9. Tests of the RTL change
==========================

Each of the three tests below was run on the RTL before the change (commit
69d2932) and on the changed RTL (6989629), with the same test files.

The bench's self-test run ends with a start written while the RESET status
word waits (``tb/pusch_tb.sv``, ``start_against_reset_word``). With
``out_tready`` held low, a 3-cycle core reset and the RESET word waiting, a
CONTROL write of 0x1 with no input beat offered must leave ``in_tready``
high in every cycle from its rise to 40 cycles after the write's
acknowledge, STATUS must read 0x00000010 and COUNT 0, and the RESET word
must stay and then leave unchanged. Before the change the run failed:

.. code-block:: text

   ERROR: 353331.6 ns in_tready fell 55 cycles after its rise, with the RESET word waiting and a start written
   NOTE bist: in_tready low for 2 cycles around a refused start
   BENCH FAIL: 1 errors, first: in_tready fell 55 cycles after its rise, with the RESET word waiting and a start written

After it the run passes (45,871 cycles against 43,357 before the new part).

``make random-start`` (``scripts/random_start_bench.py``) builds the bench
with the sign-off bench's flags and runs its early and workload runs from
random power-up states (``+verilator+rand+reset+2``, seeds 1 to 8). Before
the change all 16 runs failed on the estimator's assertion in the first
window (``table_mirror`` at 21,985 ns in the early run and 22,131 ns in the
workload run). After it all 16 pass, and 40 seeds of the early run pass as
well. From a random state a reset synchronizer can power up low and pass no
edge to the flip-flops behind it, which the simulator then leaves at their
random values, where the silicon's asynchronous clear acts on the level. So
with ``+random_start`` alone the bench holds ``test_mode`` high until 1 ns
after the resets fall, before the first clock edge. Without that plusarg
the twelve sign-off runs are unchanged.

``make port-reset-sim`` (``scripts/port_reset_sim.py``) synthesizes pusch
with yosys, keeping its own wiring of the reset synchronizers,
``register_port`` and ``registers``, turns every other unit into an idle
stub, and simulates the 1,536 gates (1,477 before the change) in Icarus
with timed models (``tb/port_reset_cells.sv``). Each gate has a seeded
transport delay of 40 to 150 ps, each flip-flop a clock-to-output of 150 to
300 ps and its own clear arrival of 0 to 1 ns, and a flip-flop whose input
changes within 0.2 to 0.3 ns before its edge, or 50 ps after it, takes a
random bit. ``tb/port_reset_tb.sv`` drives the port as a four-phase host and
lands each reset at 48 points of a cycle of its clock. The results for
seeds 1 to 4 are given below as failing runs of all runs.

======== ============================================ ========== ==========
Scenario Reset lands                                  Before     After
======== ============================================ ========== ==========
a        Port reset, in the performing cycle of a     12 of 192  0 of 192
         DMRS_PHASE write
b        Port reset, after a write or a self-test     13 of 384  0 of 384
         start was performed
c        Core reset, in the performing cycle of a     11 of 384  0 of 384
         read of ID or DMRS_PHASE
d        Port reset with the request held through     18 of 576  0 of 576
         it, after the access was performed
e        Either or both resets every 2.3 ns through   8 of 4,608 0 of 4,608
         an access
f        Port reset between ``reg_ack`` and the       0 of 384   0 of 384
         host's first sample of it
======== ============================================ ========== ==========

Before the change the simulation showed each fault of the change's
reasons: DMRS_PHASE read back as 0x409893, between the old 0x14f690 and the
new 0xeb096f (a), writes and self-test starts performed twice where
``xack`` cleared ahead of ``xreq_seen`` (b), DMRS_PHASE reads that returned
a mix of the register and the reset value (c), and a held request taken
again after ``reset_seen`` took the reset at an edge that ``req_dropped``
missed (d).

Scenario f first failed on both RTLs (27 of 384). A port reset that falls
0.9 to 1.9 ns before the host's sampling edge clears ``reg_ack`` and the
``reg_rdata`` flip-flops one at a time, so a host that still samples the
access after asserting the reset can see ``reg_ack`` high with a partly
cleared word. That access is abandoned by the reset, and interface 6.2 now
says that from the assertion of ``rst_reg_n`` the host takes neither output
for it. The host model follows that rule, and f passes on both.

The model's limits: the clocks are ideal, the gates are yosys's generic
cells with uniform random delays rather than the kit's cells and the
extracted wires, a synchronizer's first stage settles within its
clock-to-output, transport delays pass glitches that real gates would
filter, the other units are idle stubs (no stream traffic and no running
self-test), performed accesses are counted by one monitor flip-flop, and
four seeds were run. In a control run of seed 1 on the RTL before the
change with skew and capture windows set to zero, a and c no longer failed,
while b (6 of 96) and d (4 of 144) still did, from the spread of gate
delays alone.

The mutants check of sign-off drew a new survivor, ``port_core_reset.stage1``
stuck at 1, which keeps the port reset from the ``clk`` side. There
``request_sync`` and ``xack`` still clear through the handshake within a
few cycles of the port reset, so the only difference that reasoning finds
is how late an access that waits on a core reset is acknowledged, and no
rule of the specification bounds that. It is listed here, and the mutants
bars pass (control 17 of 20).

10. Outcome
===========

R8 shows that the reset and arbitration change lays out cleanly: the frozen
design signs off with TM2.c alone open, setup and hold are met with and
without the fill (+0.241 and +0.216 ns of setup, R7 +0.049 and +0.032 ns),
the fill has no M4Fil.b marker, and every cell is within 133 um of a spare
group. The clock report misses its skew as on R7.

R8's first pass-cap ECO was faulty, for two causes in its script that the
new netlist exposed: a READ exit load shared with ``crc_ok``'s own next
value, and a decode net at the fanout limit. The script now avoids both
(28ab3ba, 18ed471). The ECO built with them signs off with TM2.c alone
open, with the same setup slack as the frozen design and +0.098 ns of hold.

``make views`` (3 minutes) wrote the GDS, LEF, netlists, Liberty and SPEF
at three corners, SDC and reports from the ECO database into
``build/views``, one timing model a session. The models' clock tree paths
on ``clk`` reach 2.381 ns (slow), 1.597 ns (typical) and 1.140 ns (fast),
within 0.01 ns of R7's, and ``doc/integration.rst`` section 1.5 gives
them to the chip.
