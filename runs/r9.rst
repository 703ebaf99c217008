.. ===========================================================================
.. r9.rst: release 1.2 in one uninterrupted make signoff (run R9)
.. ===========================================================================

===============================================================
Run R9: release 1.2, one uninterrupted ``make signoff``
===============================================================

R9 is the run of record of release 1.2. A fresh clone of commit 5cbb3c6,
with an empty ``build/`` and no lock to compare, ran ``make signoff
NUM_CORES=14`` once, from 21:20 UTC to 03:11 UTC (5 h 51 min), with no stage
reused and no restart. It built the frozen design to the filled GDS, signed
it off, built the pass-cap ECO beside that sign-off, signed the ECO off,
ran the project's own checks on both and wrote the hand-off views. Until
22:34 UTC the run shared the machine with the ECO sign-off of run R8
(``runs/r8.rst``, section 8), and for 36 minutes with a CI run at 4
threads, which cost it time but, as below, changed no result.

The commit holds the same stage inputs as run R8's (6989629 for the frozen
design, 18ed471 for the ECO script), and R9 reproduced R8's databases byte
for byte although R8 built the frozen design at 12 threads and R9 at 14.
The following table gives the files compared (MD5, first 12 digits).

=================================== ============== ==========================
File                                MD5            Equal to R8's
=================================== ============== ==========================
``1_2_yosys.v`` (synthesis)         71bee54b4d3f   yes
``3_place.odb``                     fe4cef47e339   yes
``4_cts.odb``                       729def86ae72   yes
``5_route.odb``                     085ec46b4fbc   yes
``6_final.odb``                     c06ee638a77c   yes
``6_final.gds`` (with the fill)     b89515a33e76   yes
ECO ``6_final.odb``                 afc298b2fd89   yes
ECO ``6_final.gds``                 0da8fa5a753c   yes
=================================== ============== ==========================

1. Sign-off
===========

Both sign-offs end in SIGNOFF OPEN with ``drc`` open on TM2.c alone, the
rule that the pending rows name:

.. code-block:: text

   SIGNOFF OPEN pusch (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pusch_eco (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

Every figure that the two sign-offs record (102 for the frozen design, 110
for the ECO) equals R8's but the simulator's run time. The main ones are
given below (``runs/r8.rst``, sections 4 and 8).

=================================== ========================== ==========================
Figure                              Frozen design              Pass-cap ECO
=================================== ========================== ==========================
Setup slack, slow                   +0.241 ns                  +0.241 ns
Hold slack, fast                    +0.093 ns                  +0.098 ns
Setup and hold with the fill        +0.216 and +0.100 ns       +0.216 and +0.100 ns
Routing                             0 of 83,471 nets open      0 of 83,480 nets open
Gate simulation                     24 of 24                   24 of 24, ``pass_cap``
                                                               included
Capped status latency               --                         12,004 cycles (12,500)
IR drop, VDD and VSS                0.988% and 0.879%          0.988% and 0.879%
Power, sweep and whole pass         98.4 and 93.1 mW           98.4 and 93.1 mW
Clock skew and insertion, slow      0.455 and 2.467 ns         0.455 and 2.467 ns
DRC                                 TM2.c                      TM2.c
=================================== ========================== ==========================

2. The project's own checks
===========================

The own checks give the same results as on R8. ``check_floorplan.py``
(9 of 9, spares 924 cells, farthest cell 133 um), scan shift (8 chains),
reset, current density (Metal5 37.4%) and timing with the fill pass on
both databases. The clock report fails on both, with register skew
0.455 ns (slow) and 0.240 ns (fast) and insertion delay 2.467 ns (slow),
as the pending row ``clock_report`` lists. ``make signoff`` therefore exited
non-zero, as it must while an own check fails.

3. Views
========

``make views`` wrote the GDS, LEF, netlists, Liberty and SPEF at three
corners, SDC and reports from the ECO database into ``build/views``, one
timing model a session. The three Liberty models equal R8's but for
their date lines, so ``doc/integration.rst`` section 4.3 gives their clock
tree paths for both runs.

4. Outcome
==========

R9 is release 1.2. It carries the reset and arbitration change of plan
10.6 and the pass cap as a metal-only ECO, both signed off with TM2.c
alone open. The block is not signed off, for TM2.c, the clock report and
the timing with the fill that sign-off cannot measure, each listed in
``signoff/pending``.
