.. ===========================================================================
.. eco_pass_cap.rst: metal-only ECO of the pass cap on spare cells
.. ===========================================================================

=============================================
ECO: pass cap (CONTROL bit 1) on spare cells
=============================================

The pass cap is added to the frozen database by ``flow/eco_pass_cap.tcl``
(``make eco-db``), which rewires spare cells only and routes the nets that it
touches. ``make eco-final`` then writes the final report, the stream and the
metal fill of the ``eco`` variant, and ``make eco-synth`` synthesizes the
patched RTL for the equivalence check.

The script was developed on the final database of run R3, which holds the
netlist of run R2 with its routing intact. Run R2's own database could not be
used, as section 3 explains. The net names below are those of R3. On run R4's
database the same queries find other nets (for example an address decode of
two inverted terms, which takes a NOR2 in place of the NAND2).

1. Functional patch
===================

The patched RTL (``eco/pass_cap.patch``) adds two flip-flops to the register
file, clocked by ``clk`` and cleared by the core reset, a read-back of bit 1
at address CONTROL, and an OR at the sequencer's READ exit. Synthesis keeps
register names, so every net of the change is found from named registers.
The following table gives each net, what it carries and how the script
finds it.

=========================== ============================ =========================================
Net (run R3)                Carries                      Found by
=========================== ============================ =========================================
``_078872_``, ``_078895_``  ``acc_addr[7:2] == 0`` and   Truth tables over the eight
                            ``acc_addr[1:0] == 1``       ``register_port.acc_addr`` flip-flops: the
                                                         pair whose AND is ``acc_addr == 0x01``
``_078887_``                ``acc_valid & acc_we``       Truth tables over ``acc_we``,
                                                         ``core_ready``, ``request_sync.q`` and
                                                         ``xack``
``acc_wdata[1]``            write data bit 1             Q of ``register_port.acc_wdata[1]``
``ingress.pkt_start``       ``desc_accept``              Q of ``ingress.pkt_start``, checked to
                                                         reach the D input of
                                                         ``registers.set_llr_shift[0]``
reset buffer tree           core reset                   RESET_B of ``registers.bist_refused``,
                                                         nearest buffered copy
``_110069_``                ``acc_rdata[1]``             The input of the MUX2 in front of
                                                         ``register_port.xrdata[1]`` that is not
                                                         its own hold
``sequencer.crc_ok``        ``crc_ok``                   Q of ``sequencer.crc_ok``
``_220377_/A1``             READ exit                    The one load of ``crc_ok`` whose cone
                                                         reaches ``sequencer.state``. The other
                                                         two reach only the status word
                                                         (egress, COUNT, LAST_STATUS) and the
                                                         register's own hold, and no register is
                                                         reached by both
=========================== ============================ =========================================

With these nets the change is as follows:

* ``control_address_n = NAND2(acc_addr[7:2] == 0, acc_addr[1:0] == 1)``
* ``control_write = NOR2(control_address_n, INV(write))``
* ``registers.pass_cap`` loads ``MUX2(S = control_write, A0 = Q, A1 = acc_wdata[1])``
* ``registers.set_pass_cap`` loads ``MUX2(S = pkt_start, A0 = Q, A1 = pass_cap)``
* read data bit 1 becomes ``MUX2(S = control_address_n, A0 = pass_cap, A1 = acc_rdata[1])``
* the READ exit load takes ``INV(NOR2(crc_ok, set_pass_cap))``

The CRC_OK bit of the status word keeps ``crc_ok`` itself.

2. Spare cells
==============

Each cell is the nearest free spare of its kind to the logic it joins: the
drivers of its inputs for the gates, the load MUX2 of ``xrdata[1]`` for the
read-back, the READ exit for the OR, and the decode, read-back and shadow
cells for the pass-cap register. The flip-flops keep CLK, SCE, SCD and Q, so
both stay on their scan chains, and take the names that synthesis gives the
RTL registers. The following table lists the cells used.

=================================================== ============== =============
Spare cell (run R3)                                 Function       Distance (um)
=================================================== ============== =============
``spare_g21_nand2``                                 address decode 32.6
``spare_g72_inv1``                                  write inverted 101.2
``spare_g21_nor2``                                  CONTROL write  99.1
``spare_g21_mux2``                                  read-back      41.4
``spare_g27_mux2``                                  pass_cap load  140.5
``spare_g27_flop0``, now ``registers.pass_cap``     register       11.5
``spare_g52_flop0``, now ``registers.set_pass_cap`` shadow copy    4.0
``spare_g52_mux2``                                  shadow load    15.0
``spare_g52_nor2``                                  OR, inverted   31.4
``spare_g52_inv0``                                  OR             1.7
=================================================== ============== =============

The distance is from the cell to the point that it was chosen for. The
pass_cap MUX2 lies 140.5 um from the mean of the decode, read-back, shadow
and write data cells, which sit about 420 um apart across the register file
and the sequencer. The full instance names of the two registers end in
``$_DFFE_PN0P_``, as synthesis of the patched RTL names them.

3. Routing
==========

The wires of the 25 touched nets are removed and routed again after an
incremental global route. The router runs incrementally because the other
nets keep their wires, but every pass still covers the whole die. Pin access
took about 7 minutes and each of the first three passes about 15 minutes on
three threads. The whole script took 40 minutes.

============================ =========== ======================================
Pass                         Violations  Note
============================ =========== ======================================
0                            209         130 of them Metal1 spacing
1                            156
2                            154
3                            0
============================ =========== ======================================

The router's report and ``check_antennas`` both gave 0. Sign-off counted 103
nets rerouted, since the later passes also moved wires of neighbouring nets.

An antenna check follows the route. On run R5's database the incremental
global route ran the branch of a ``pkt_start`` copy (``net32067``, given a
new load at ``spare_g57_mux2``) 561 um east on one Metal3 guide to
``_133013_/A1``, with its only via up beside the mux, so the gate saw a
Metal3 ratio of 417 against 200. A metal-only change takes no diode. The
script therefore moves every guide of a violating net on Metal2 or Metal3
that spans more than one gcell two layers up, gives each gcell at a pin or
bend a guide on every layer up to Metal5, removes the net's wires and
routes it again. On R5's database that routed the net with 886 um on Metal5
and 29 um on Metal3, the router ended with no violation, and the antenna
check found none (3 threads, 81 minutes in all).

Run R2's final database cannot be routed incrementally. It holds 2,007 wires
that turn onto a point with an extension (mostly at the macro pins), a
remainder of the patch wires that its repair stage lost. The router's reader
joins such a turn into one segment and first stopped with DRT-1010. With
those wires removed, its first pass read the rest as 611,869 violations
(346,475 shorts and 231,291 minimum-area markers) at the same total wire
length as the routed design, and the run was stopped. Run R3's and run R4's
databases hold none of these wires. The script now counts them and stops
(``FLW-949``), which was seen on R2's database.

4. Checks
=========

The checks ran on run R3's ECO database (``6_1_fill.odb``, before the final
report), with sign-off run from the patched tree. The following table gives
the results.

===================================== ===========================================================
Check                                 Result
===================================== ===========================================================
``gatesim``                           24 of 24 runs pass on both netlists, ``test=pass_cap`` included
``equiv`` with the patched synthesis  fail, as expected: 118 registers, all in ``estimator``,
                                      whose constant registers R2's netlist still holds. Every
                                      other register, the two new ones, ``xrdata[1]`` and the
                                      sequencer's state included, is proved
``frozen``                            pass: ports, pins, pin order, outline, placement, clock
                                      tree and base layers unchanged. 0 cells moved or resized.
                                      The 2 cells added and removed are the two renamed flip-flops
``scripts/scan_shift_sim.py``         pass, 8 chains, 9,966 flip-flops
Router DRC after the route            0
Antennas (``check_antennas``)         0
===================================== ===========================================================

Not run on the ECO: ``make eco-final`` (final report, stream and fill),
``make eco-synth`` as a target (its netlist was made by the same synthesis
steps in the patched tree), timing, ``rtl``, routing, DRC and LVS in
sign-off. The equivalence check can pass only on a database of the current
RTL, such as run R4's.

5. On run R4's database
=======================

``make eco-db NUM_CORES=8``, ``make eco-synth`` and ``make eco-final`` ran
on a copy of run R4's final database (``base/6_final.odb``). The queries
found an address decode of two inverted terms (``_110105_``, ``_109898_``),
the write term ``_111027_`` and the READ exit load ``_220518_/A``. The
following table lists the spare cells used.

=================================================== ============== =============
Spare cell (run R4)                                 Function       Distance (um)
=================================================== ============== =============
``spare_g18_nand2``                                 address decode 11.8
``spare_g18_nor2``                                  CONTROL write  38.3
``spare_g18_mux2``                                  read-back      24.5
``spare_g94_nor2``                                  OR, inverted   99.1
``spare_g94_inv1``                                  OR             3.1
``spare_g94_flop0``, now ``registers.set_pass_cap`` shadow copy    14.9
``spare_g94_mux2``                                  shadow load    3.9
``spare_g6_mux2``                                   pass_cap load  127.8
``spare_g6_flop1``, now ``registers.pass_cap``      register       7.7
=================================================== ============== =============

The script touched 23 nets and removed 16 wires. The router's passes read
277, 170, 168 and then 0 violations, in 12 minutes 45 seconds at eight
threads, and ``check_antennas`` found none.

``signoff run signoff/pusch_eco.toml -j 10`` then ran in full from the
patched tree (``build/eco/tree``) on the ECO's database, in both modes. The
verdict was SIGNOFF FAIL with 25 checks passed. The following table gives
the results that differ from run R4's or that only the ECO has.

=============================== ===============================================================
Check                           Result
=============================== ===============================================================
``equiv``, ``rtl``              pass: the ECO's netlist equals the patched RTL's synthesis and
                                the patched RTL
``frozen``                      pass, 8 of 8: ports, pins, outline, placement, clock tree and
                                base layers kept; the exceptions are the rewired spares
``gatesim``                     24 of 24 on both netlists, ``test=pass_cap`` included
``goals``                       pass, 4 of 4: capped status latency 12,003 cycles (goal 12,500),
                                status latency 40,075 cycles (48,000)
``routing``, ``antenna``,       pass
``lvs``
``slack``                       hold -0.033 ns at the fast corner, R4's endpoint; setup met
``electrical``                  R4's 4 slew and 4 capacitance pins, and ``place32063/X`` with
                                9 loads against 8: the shadow load's MUX2 select went on a copy
                                of ``pkt_start`` that already had 8
``clocks``                      R4's 218.3 ps at six spare flip-flops
``drc``                         TM2.c only
``record``                      error: the run was made without ``--record``, so
                                ``runs/signoff.csv`` has no row for ``pusch_eco``
``lock``                        not applicable: the patched tree has no lock beside it
=============================== ===============================================================

On the ECO's netlist ``scripts/scan_shift_sim.py`` passed (8 chains, 9,982
flip-flops, no error) and ``scripts/reset_sim.py`` passed.
``scripts/clock_report.py`` gave R4's figures (skew 0.941 ns, latest arrival
2.849 ns, slow) and failed as on R4, and ``scripts/current_density.py``
passed on the ECO's IR results.

The script must take a copy of a net with room under the fanout limit, and
the ECO's sign-off must run with ``--record`` and with the lock compared.

Both were done for run R5, whose ECO and its sign-off are recorded in
``r5.rst``, section 5.
