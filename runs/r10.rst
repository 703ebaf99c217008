.. ===========================================================================
.. r10.rst: antenna diodes at the SRAMs (run R10)
.. ===========================================================================

====================================
Run R10: antenna diodes at the SRAMs
====================================

R10 is the first layout with a diode beside every SRAM input and beside
every gate that an SRAM output drives (plan 10.5.3), and the first run of
the strict antenna check (``scripts/antenna_strict.py``). The synthesis,
floorplan, placement, tree and repair on global-route parasitics are those
of release 1.2, since their inputs did not change. They were rebuilt in an
empty ``build/`` from commit fc4faef with ``make grt-repair NUM_CORES=14``,
and ``3_place.odb`` equals R9's (MD5 fe4cef47e339). The later stages ran
from commit 07229dd for routing and from 5a72574 for the repair after
routing and everything after it, all in the same build folder and at 14
threads. R10 is not a release, because it did not run as one ``make
signoff`` from a fresh clone.

1. Diodes before global routing
===============================

Stage times were 429 s for the netlist, 81 s for the floorplan, 335 s for
placement, 317 s for detailed placement, 218 s for the tree, 294 s for the
repair on global-route parasitics and 1,422 s for routing. The route
stage's first hook added the SRAM diodes and legalized them:

.. code-block:: text

   Diodes: 2560 SRAM inputs and 480 gates driven by SRAMs, 3040 without a diode in reach
   max displacement           27.6 u
   Diodes: 3040 added as SRAM_DIODE_*, 31 beyond reach

The 31 diodes beyond the 45 um reach stand 45.1 to 50.6 um from their pins,
all at the SRAMs of the decoder island (``extrinsic0`` and ``metric0``),
where the rows in front of the pins are full. Global routing had no
overflow (30.1% usage), ``repair_antennas`` then added 221 diodes on other
nets, and detailed routing left 8 nets over their antenna ratio for the
repair stage.

2. First repair after routing
=============================

The first repair stage (3,134 s, commit 07229dd) ended with the setup slack
at -2.29 ns in the final report, where the routed database had started at
+0.07 ns. The worst path ran from ``sample_store.sample2.expect_q[0]`` to
``sample2.macro/A_BIST_DIN[4]`` through 40 buffers:

.. code-block:: text

   fanout35263/X fanout35262/X place31121/X fanout35233/X place31120/X ...
   fanout35106/X   sample_store.sample2.macro/A_BIST_DIN[4]   11.80 data arrival time
                                                              -2.29 slack (VIOLATED)

The resizer counts a diode toward its driver's fanout limit of eight, so
every buffer of the chain that carries one self-test data bit to 64 SRAM
pins saw its fanout doubled by the pins' diodes, and ``repair_design`` put
a fanout buffer after each of them. Sign-off's fanout limit leaves diodes
out. The run was stopped during the fill, and 5a72574 takes the diodes off
their nets while ``repair_design`` runs and moves a diode onto its pin's new
net where a repair splits the net (``flow/diode_moves.tcl``).

3. Repair attempts that were stopped
====================================

Two further repair stages were stopped before the one of record (section
4). Both changed the connectivity of the diodes inside the repair's
incremental global route.

- 5a72574 took all 3,261 diodes off their nets for ``repair_design`` and
  put them back. It touched 760 nets, but its incremental route started
  from 105,993 violations and refused three times on DRT-1231, each time at
  the scan input of a flip-flop beside an SRAM, and the route of every net
  from its guides that 8daae92 falls back to stood at 110,861 violations
  after three iterations, where the route stage's own route went from
  11,009 to 4,990.
- 891c329 also removed the wires of the 3,077 nets whose diodes had been
  lifted. Its route started clean, but refused on the same pins, which are
  scan inputs on those nets (``read_out.read_beat[0]/SCD`` on
  ``extrinsic0.din_q[11]``, beside the diode of ``A_DIN[11]``).

.. code-block:: text

   [ERROR DRT-1231] Pin turbo_decoder.read_out.read_beat\[0\]$_DFF_PN0_/SCD does not have access point
   [ERROR DRT-1231] Pin llr_store.llr0.expect_q\[2\]$_DFF_P_/SCD does not have access point
   [ERROR DRT-1231] Pin sample_store.sample1.rdata\[38\]$_DFFE_PP_/SCD does not have access point

The routed database is clean by ``drt::check_drc`` with and without
the diodes lifted and put back (0 violations each, 456 s), so the lifting
itself leaves no fault in the wires. Since 371eea2 no connection changes
for the repair: the 93 nets whose loads other than diodes are within the
fanout limit, and which only their diodes take over it, are set dont_touch
while ``repair_design`` runs.

The strict antenna check ran on the unfilled GDS of the first repair stage
(section 2), whose timing was not usable, to see the diodes' effect (1,941 s
at 4 threads). No SRAM pin and no gate driven by an SRAM is over the limit.
One net is, at a scan flip-flop beside ``llr0``:

.. code-block:: text

   Markers: 8
   Ant.b_Metal4 ratio 200.8, gate at (2323.150, 263.270)-(2323.280, 264.010) llr_store.llr0.din_q\[18\]$_DFF_P_ (sg13g2_sdfrbpq_1)

Each of its two gates is marked on Metal4 and again on every layer above,
since the ratio is cumulative. The flow's ``check_antennas`` had found no
net over its ratio on that database (``eco_antennas.log`` empty). Which of
the cell's inputs carries the marked gate was not determined.

4. Repair after routing of record
=================================

The repair stage of 371eea2 took 3,668 s. Its log reads as follows.

.. code-block:: text

   == routed
   worst slack max 0.07
   worst slack min 0.05
   [INFO RSZ-0032] Inserted 41 hold buffers.
   Diodes: 93 nets over the fanout limit of 8 only by their diodes, kept from repair_design
   [INFO RSZ-0038] Inserted 66 buffers in 66 nets.
   Diodes: 22 added as SRAM_DIODE_*, 0 beyond reach
   ECO: 725 nets touched, 563 wires removed
   ECO: electrical round 1, 234 pins within 10% of their limit
   ECO: 221 buffers inserted
   ECO: electrical round 2, 17 pins within 10% of their limit
   ECO: 17 buffers inserted
   Diodes: 14 moved to the new net of their pin
   [INFO GRT-0015] Inserted 28 diodes.
   == after ECO
   worst slack max 0.21
   worst slack min 0.10

Every route of the stage ended with no violation, and its final
``check_antennas`` found no net over its ratio. The 93 nets kept from
``repair_design`` are those that the diodes take past the fanout limit in
the flow's own count, which reports them up to 16 against 8; sign-off
counts loads without diodes. Keeping them from the repair left more pins
near their slew and capacitance limits on the extracted wires, and the
first electrical round buffered 221 of them (40 on the first repair stage).

5. Sign-off of the frozen design
================================

``make signoff NUM_CORES=14`` started the frozen design's sign-off at 7
threads at 05:21 UTC, beside the ECO build and the strict antenna checks.
It ended at 06:36 UTC in SIGNOFF OPEN with ``drc`` open on TM2.c alone, the
rule that the pending row names:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 125 s
   PASS  electrical   19 of 19 items passed, 266 s
   PASS  slack        39 of 39 items passed, 268 s
   PASS  lvs          13 of 13 items passed, 1638 s
   PASS  routing      6 of 6 items passed, 1733 s
   PASS  gatesim      24 of 24 items passed, 1735 s
   OPEN  drc          3 of 4 items passed, 4462 s
   SIGNOFF OPEN pusch (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The main figures are compared with R9's below.

=================================== ========================== ==========================
Figure                              R9                         R10
=================================== ========================== ==========================
Setup slack, func, slow             +0.241 ns                  +0.215 ns
Hold slack, fast                    +0.093 ns                  +0.097 ns
Setup and hold with the fill        +0.216 and +0.100 ns       +0.146 and +0.097 ns
IR drop (worst rail)                0.988%                     0.989%
Power, sweep and whole pass         98.4 and 93.1 mW           98.5 and 93.2 mW
Cell area                           1,386,189 um2              1,406,287 um2
Wire length                         4,802,058 um               4,821,425 um
Clock skew and insertion, slow      0.455 and 2.467 ns         0.494 and 2.457 ns
Clock skew, fast                    0.240 ns                   0.265 ns
Current density, worst              Metal5 37.4%               Metal5 37.3%
=================================== ========================== ==========================

The project's own checks on the frozen design: ``check_floorplan.py`` 9 of
9 (spares 924 cells, 1.05%, farthest cell 133 um), scan shift through all
8 chains (10,114 flops), reset, current density and timing with the fill
(``scripts/fill_timing.py``, 233 s) pass. The clock report fails, as on
R9, with skew 0.494 ns (slow) and 0.265 ns (fast) and insertion delay
2.457 ns (slow), and the strict antenna check fails (section 6).

6. Strict antenna check
=======================

The strict check of the frozen design's filled GDS (``6_final.gds``, MD5
96ed47db02c2) ran beside the sign-off at 2 threads, from 05:21 to 05:58
UTC. Every SRAM input and every gate driven by an SRAM is within the
limit, and the final database holds 3,062 SRAM diodes and 271 from
``repair_antennas``, with every one of the 3,040 pins served. Two nets are
over the limit, each marked at its two gates on each layer from the first
one over:

.. code-block:: text

   Markers: 20
   Ant.b_Metal2 ratio 216.8, gate at (2723.580, 741.640)-(2723.710, 742.190) place30852 (sg13g2_buf_1) A=turbo_decoder.extrinsic0.bist_addr_q\[8\]
   Ant.b_Metal4 ratio 200.8, gate at (2323.150, 263.270)-(2323.280, 264.010) llr_store.llr0.din_q\[18\]$_DFF_P_ (sg13g2_sdfrbpq_1)

``place30852`` is a buffer on the net that drives
``extrinsic0.macro/A_BIST_ADDR[8]``, whose SRAM pin has its diode, but the
metal that reaches the buffer joins neither the diode nor the driver
below Metal3. The second net was also over the limit on the first repair
stage's layout (section 3). Both pass the flow's ``check_antennas`` and
sign-off's ``antenna`` check. They stay a miss of the check, listed in
``signoff/pending``. The ECO's filled GDS, checked after the ECO build
(06:09 to 06:46 UTC, 2 threads), shows the same 20 markers on the same two
nets.

7. Open
=======

- The ECO of R10 was built beside the frozen sign-off and its GDS checked
  by the strict antenna check, but its sign-off and the views had not
  finished when this record was written.
- The two nets of section 6 need a diode at their gates. A repair from the
  strict check's own markers, which ``repair_antennas`` cannot give, has
  not been written.
- The fallback of 8daae92, which routes every net from its guides after
  three refused routes, was seen only in the stopped run of 5a72574, where
  it did not converge in three iterations. It did not run in the stage of
  record.
