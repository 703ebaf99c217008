.. ===========================================================================
.. placement.rst: first placements of the full design
.. ===========================================================================

===============================
Run record: first placements
===============================

1. Outline
==========

The first synthesis of the full RTL gave about 1.14 mm2 of standard cells
(scan flip-flops counted, the ABC buffers that the flow removes left out),
about twice the plan's 0.6 mm2, beside 1.20 mm2 of macros. With the width
taken from the north macro row alone, 52% utilization gave a core of
2,682 x 1,678 um, only 1.6 times as wide as tall. The outline script now
takes the larger of the north row's width and sqrt(2 x area / 0.52), so the
core is 2:1. With the smaller lane and DFT it is 2,953.92 x 1,477.98 um at
52.0% (die 2,984.64 x 1,508.22 um), and the extra width opens the middle gap
of both macro rows. The outline is fixed at RTL freeze, which has not been
declared.

2. Timing
=========

The worst paths of P2 and P3 all started at ``sequencer.phase_comb``, the
select between the estimator and the combiner in front of the lanes:

    -1.211  sequencer.phase_comb/Q -> lanes[1].lane.antenna[0].low[3][15]/D

3.0 ns of that path was the buffer tree of the one select flop, followed by
the mux and the multiplier's first stage. The select now comes from
registered copies beside the lanes (``lane_select`` in ``rtl/pusch.sv``),
and P4 fell to -0.47 ns. Synthesis merged the eight copies into one flop,
so a tree of 1.7 ns remains in P4.

P5 (smaller lane and DFT) moved the worst path to the same select's other
load, the gating of the lane results into the estimator:

    -1.135  sequencer.phase_comb/Q -> estimator.g_part[1].carry[0]/D

P6 gates the lane results with owner flags (``est_owner`` and
``comb_owner`` in ``rtl/pusch.sv``) that follow ``phase_comb`` one cycle
late, as the selects do, and each select copy now loads only when it differs
from ``phase_comb``. The compare with its own output makes every copy a
different cell to synthesis, and the netlist of P6 holds all sixteen copies
and both owner flags (18 flops, against one in P5). The worst paths are now
in the estimator's own pipeline and at an LLR macro's read data:

    -0.097  estimator.stage[4]/Q -> estimator.est_lane_c[9]/D
    -0.089  llr_store.llr1.macro/A_DOUT[0] -> llr_store.llr1.rdata[0]/D
    -0.087  estimator.weight_shift[3]/Q -> estimator.g_part[1].carry[0]/D

The following table gives the global placement figures before and after.

==== ========== ==========
Run  WNS (ns)   TNS (ns)
==== ========== ==========
P5   -1.13      -18.32
P6   -0.10      -0.52
==== ========== ==========

P6 meets the trial target of -0.41 ns (5% of the period) at global
placement, with ideal clocks and estimated parasitics. The bench passes on
the changed RTL (16 of 16 items).

The macro read paths (for example ``sample1.macro/A_DOUT`` to its capture
register, -0.22 ns in P2) rest on the macro clock lead of design review R10,
which the clock tree step does not build yet.

3. Not run
==========

Clock tree, routing and sign-off of P6 are recorded in ``route.rst``.
