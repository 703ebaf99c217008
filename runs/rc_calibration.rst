.. ===========================================================================
.. rc_calibration.rst: wire RC before routing fitted to R2's extraction
.. ===========================================================================

==========================================================
Run record: wire RC before routing, fitted to R2
==========================================================

Before routing, OpenROAD estimates wire parasitics from the per-layer and
average RC set by ``set_layer_rc`` and ``set_wire_rc``. R2 read +0.048 ns
setup after the clock tree on the platform's values and -2.97 ns on the
routed, extracted database, so those values were fitted again to R2's own
extraction. The result is ``flow/wire_rc.tcl``, which ORFS reads in place of
the platform's file when ``LAYER_PARASITICS_FILE`` names it.

1. Fit
======

The fit uses R2's final database (after the repair stage) and the slow-corner
SPEF that sign-off extracted from it, which carries the 1.12 capacitance
scale. ``scripts/fit_wire_rc.py`` reads the routed length of every net on
each layer and its via count on each cut layer from the DEF, and the total
capacitance and the sum of the resistors from the SPEF. Capacitance is
fitted by least squares against the layer lengths, and resistance against
the lengths and the via counts, with no constant term. Signal nets (81,064)
and clock nets (2,314) are fitted apart because the clock wires have wider
spacing. No signal wire runs on Metal1 in R2.

The resistance fit is exact to 0.2% on 80% of the nets. It gives 0.44 ohm/um
on each of Metal2 to Metal5 and 20.1 ohm for each via cut, which is the
kit's cut resistance that sign-off sets. The capacitance of a single net
scatters more (median -1.3%, 80% of nets within -24% and +30%) because the
coupling depends on the neighbours.

The following table compares the fitted values with the platform's. The fast
corner takes the slow capacitance times 0.88/1.12, and resistance is the same
at both corners.

============== ============ ============ ============= ============ ============
Layer          Platform R   Fitted R     Platform C    Fitted C     Fitted C
               (ohm/um)     (ohm/um)     (fF/um)       slow (fF/um) fast (fF/um)
============== ============ ============ ============= ============ ============
Metal2         2.535        0.4386       0.1691        0.1603       0.1260
Metal3         1.543        0.4411       0.1828        0.1872       0.1471
Metal4         0.631        0.4344       0.1665        0.1601       0.1258
Metal5         0.684        0.4398       0.0857        0.1977       0.1553
Via1 to Via4   2.0 ohm      20.0 ohm     --            --           --
Signal, H      2.073        0.7934       0.1731        0.2041       0.1604
Signal, V      2.073        0.7865       0.1731        0.1709       0.1343
Clock, H       2.486        0.8645       0.1448        0.2078       0.1633
Clock, V       2.486        0.8594       0.1448        0.1359       0.1067
============== ============ ============ ============= ============ ============

The averages for wires without routes (``set_wire_rc``, H and V) weight the
layer values of each direction by R2's routed length. Signal nets ran 20.2%
on Metal2, 39.3% on Metal3, 15.2% on Metal4 and 25.3% on Metal5, and clock
nets 24.7%, 49.3%, 15.9% and 10.1%. The placement estimate has no vias and
runs on Steiner trees, so a second pass compared the estimate made with
these averages against the extraction, net group by net group, and scaled
them by the ratio. The extracted totals were 1.067 times the estimated
capacitance and 1.801 times the estimated resistance for signal nets, and
1.036 and 1.962 for clock nets. The platform's high resistance per micron
has the same origin, since it carries the vias too.

2. Correlation
==============

``scripts/fit_wire_rc.tcl`` loads R2's final database through ORFS with
propagated clocks and times it with one parasitic source. The extracted
SPEFs give the 100 worst setup endpoints at the slow corner and the 100 worst
hold endpoints at the fast corner. Each estimate then times the worst path to
each of those endpoints, and the estimate minus the extraction is taken for
each endpoint. The placement estimate ignores the routes in the database.
The global-route estimate follows a fresh ``global_route`` with
``flow/fastroute.tcl`` on the final placement.

The following table gives the differences in nanoseconds. A positive slack
difference means that the estimate is optimistic. WNS is the design's worst
slack in the source (hold over both corners).

======= ======================= ====== ===== ====== ====== ===== ====== =======
Check   Source                  Arrival             Slack               WNS
------- ----------------------- ------------------- ------------------- -------
\                               mean   sd    worst  mean   sd    most
======= ======================= ====== ===== ====== ====== ===== ====== =======
Setup   Extracted (reference)   --     --    --     --     --    --     -0.73
Setup   Placement, platform     -0.609 0.718 -2.122 +0.745 0.573 +1.945 +0.15
Setup   Placement, layer mix    -0.826 0.809 -2.614 +0.670 0.592 +2.208 +0.06
Setup   Placement, wire_rc.tcl  -0.558 0.778 -2.290 +0.494 0.572 +1.989 -0.14
Setup   Global route, platform  -0.027 0.493 -1.529 +0.259 0.486 +1.663 -0.23
Setup   Global route,           +0.467 0.268 +1.041 -0.254 0.251 +0.425 -0.79
        wire_rc.tcl
Hold    Extracted (reference)   --     --    --     --     --    --     -0.29
Hold    Placement, platform     +0.366 0.057 +0.496 +0.129 0.106 +0.384 -0.03
Hold    Placement, layer mix    -0.061 0.047 -0.218 +0.124 0.103 +0.304 +0.02
Hold    Placement, wire_rc.tcl  +0.028 0.046 -0.131 +0.130 0.106 +0.316 +0.04
Hold    Global route, platform  +0.280 0.042 +0.438 -0.006 0.050 +0.158 -0.22
Hold    Global route,           +0.033 0.029 +0.114 -0.028 0.056 +0.070 -0.62
        wire_rc.tcl
======= ======================= ====== ===== ====== ====== ===== ====== =======

"Layer mix" is the first pass, before the scaling of section 1. The fitted
values bring the placement estimate 0.25 ns closer to the extraction on
average, and the global-route estimate from 0.26 ns optimistic to 0.25 ns
pessimistic with half the scatter. The global-route estimate with the fitted
values reads 16% more capacitance than the extraction in sum, mostly on
short nets (median net 1.48 times, top tenth of nets by capacitance 1.03
times).

3. Paths past the macros
========================

The placement estimate stays 1 to 2 ns optimistic on 21 of the 100 setup
endpoints, all in ``combiner.llr_wr_data``, ``turbo_decoder.backward``,
``turbo_decoder.metric1`` and ``turbo_decoder.outputs``. Their nets are
routed around the SRAM macros, which a Steiner tree crosses. The worst case
ends at ``turbo_decoder.backward.boundary_write_distance[0]``::

    placement estimate   0.038  0.534  0.571   9.352 v _169445_/Y (sg13g2_nand3_1)
    global route         0.178  2.391  1.990  12.056 v _169445_/Y (sg13g2_nand3_1)
    extracted            0.189  2.548  2.096  11.579 v _169445_/Y (sg13g2_nand3_1)

Its net (``_031899_``) joins two pins 203 um apart with 909 um of wire. The
gated clock ``decoder_clk`` behaves alike (0.080 pF estimated, 0.167 pF
extracted), which moves the decoder's clock latency. The global-route
estimate sees both detours. No change of RC per micron can, so these paths
are left to the repair on global-route parasitics.

4. Recommended margins
======================

The following margins follow from the table in section 2, with
``flow/wire_rc.tcl`` in use.

=========================== ========== ========= =========================================
Repair                      Setup (ns) Hold (ns) Basis
=========================== ========== ========= =========================================
Placement                   0.50       --        mean setup optimism 0.49 ns
After the clock tree        0.50       0.15      as placement, hold optimism mean 0.13 ns
After global route          0.45       0.10      most optimistic endpoint +0.43 ns setup,
                                                 +0.07 ns hold
=========================== ========== ========= =========================================

A larger margin before global routing would not reach the macro detours of
section 3, and would only add buffers elsewhere. After global route, 0.25 ns
of setup margin covers 95 of the 100 endpoints and 0.45 ns covers all of
them. The global-route estimate is 0.25 ns pessimistic on average, so
detailed routing then starts with about 0.7 ns in hand on a typical path.

5. Commands
===========

The fit ran twice, the second time with the placement estimate written by
the first pass's averages::

    python3 scripts/fit_wire_rc.py 6_final.def slow_1p08V_125C.spef --nets nets.csv
    python3 scripts/fit_wire_rc.py 6_final.def slow_1p08V_125C.spef \
        --placement placement_slow.spef

Each timing ran in a clone with R2's ``6_final.odb`` and ``6_final.sdc``
copied into its own results folder, at one thread, the extracted source
first::

    RC_ODB=6_final.odb RC_SDC=6_final.sdc RC_SOURCE=spef RC_OUT=corr/spef \
    RC_SPEF_SLOW=slow_1p08V_125C.spef RC_SPEF_FAST=fast_1p32V_m40C.spef \
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=... \
        NUM_CORES=1 run RUN_SCRIPT=scripts/fit_wire_rc.tcl RUN_LOG_NAME_STEM=rc_spef

    RC_SOURCE=placement RC_OUT=corr/final RC_ENDPOINTS=corr/spef/spef ... \
        run RUN_SCRIPT=scripts/fit_wire_rc.tcl LAYER_PARASITICS_FILE=flow/wire_rc.tcl

    python3 scripts/fit_wire_rc.py --paths corr/spef/spef.max.csv corr/final/placement.max.csv

6. Limits of this record
========================

The values were fitted and tested on the same database, so the correlation
above is better than a new run will see. The 3_place and 4_cts databases
were not timed, because their netlists differ from the extracted one, and
every estimate here is on the final placement with the repair's buffers.
Metal1 and the top vias were not fitted (no signal wire uses them), and
their values are the platform's and the kit's. Hold was compared at the
fast corner only, although R2's worst hold (-0.29 ns) is at the slow corner.
The global route on the final database left 23 pins on 22 nets without a
route (EST-0026), whose wires the estimate leaves out. The fill is not in the extraction, as in R2.

No stage has yet run with the new values, and no sign-off run was made.
Note that ORFS's detailed placement step sources the platform's file itself
after loading the design, which affects only its own reports.
