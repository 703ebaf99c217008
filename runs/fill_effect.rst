.. ===========================================================================
.. fill_effect.rst: metal fill on the worst setup paths of R2
.. ===========================================================================

==========================================================
Run record: metal fill on the worst setup paths
==========================================================

The metal fill is added to the stream only, after routing, on datatype 22 of
Metal2 to Metal5 and TopMetal1. The parasitics that sign-off times with are
extracted from the database, so they do not see the fill. This record
estimates what the fill adds to the worst setup paths of run R2, for the
0.42 um fill of R2's own stream and for the current spacing of
``scripts/metal_fill.py`` (0.6 um to drawn metal on Metal2 and Metal3, 1.0 um
on Metal4 and Metal5).

1. Method
=========

``scripts/fill_effect.py`` reads the fill shapes of a GDS and adds them, in
memory, to R2's final database as the special wires of one new net of
signal type GROUND. R2's database file is read only. OpenRCX then counts
every fill shape as a grounded conductor. The real fill floats and couples
less, so the figures below are an upper bound. The fill of the whole die is
added, not a window, because the worst paths cross the macro field. The
0.42 um stream holds 717,990 fill shapes and the current one 621,722.

The extraction uses the kit's rules and the cut resistances of sign-off, and
the capacitance is scaled by 1.12 for the slow corner. Without fill it
reproduces sign-off's slow SPEF of R2 line for line. Timing is in the
functional mode at the slow corner, with ``constraints/func.sdc``, propagated
clocks and on-chip variation, and it gives R2's sign-off WNS of -0.732 ns
without fill. The 100 worst endpoints of the ``clk`` group are taken from
the run without fill, and the worst path to each of them is timed again on
each extraction with fill.

The script also counts the fill shapes that come closer to drawn metal than
0.42, 0.6 and 1.0 um in a window of 400 x 400 um, from (1200, 400) to
(1600, 800) um. In the current stream none comes closer than 0.6 um on
Metal2 and Metal3 or closer than 1.0 um on Metal4 and Metal5. In R2's stream
none comes closer than 0.42 um, and thousands come closer than 0.6 um on
every one of these layers.

2. Results
==========

The following table gives the change in setup slack and in the capacitance
of the path's data nets for the ten worst endpoints, followed by the worst
and mean change over the ten and over all 100 endpoints. A negative change
is a loss of slack.

===================================================== ========= ======== ======== ======== ========
Endpoint                                              Slack     Slack change      Path capacitance
                                                      no fill   (ps)              change
----------------------------------------------------- --------- ----------------- -----------------
\                                                     (ns)      0.42 um  Current  0.42 um  Current
===================================================== ========= ======== ======== ======== ========
``combiner.llr_wr_data[2]``                           -0.732    -549     -352     +12.4%   +8.3%
``combiner.llr_wr_data[1]``                           -0.705    -575     -382     +12.9%   +8.8%
``combiner.llr_wr_data[3]``                           -0.699    -682     -397     +14.4%   +9.0%
``turbo_decoder.backward.boundary_write_distance[0]`` -0.678    -609     -410     +14.5%   +9.8%
``combiner.llr_wr_data[4]``                           -0.449    -712     -517     +15.4%   +11.1%
``combiner.tail_wr_data[0]``                          -0.213    -490     -311     +12.7%   +8.2%
``combiner.tail_wr_data[3]``                          -0.184    -477     -303     +13.1%   +8.7%
``combiner.tail_wr_data[4]``                          -0.169    -485     -305     +13.9%   +8.7%
``combiner.tail_wr_data[2]``                          -0.169    -475     -302     +12.7%   +8.4%
``combiner.tail_wr_data[5]``                          -0.136    -527     -347     +12.5%   +8.4%
Ten worst endpoints, worst                            --        -712     -517     +15.4%   +11.1%
Ten worst endpoints, mean                             --        -558     -363     +13.5%   +8.9%
100 worst endpoints, worst                            --        -827     -544     +24.5%   +15.4%
100 worst endpoints, mean                             --        -399     -241     +14.8%   +9.1%
Design WNS (ns)                                       -0.732    -1.381   -1.096   --       --
Design TNS (ns)                                       -4.42     -24.16   -12.32   --       --
===================================================== ========= ======== ======== ======== ========

The clock tree is slowed as well as the data path. On the worst endpoint the
current fill delays the data by 305 ps from the launching register's output,
the launch clock and the register's clock-to-output by 155 ps together, and
the capture clock by 108 ps. The largest loss among the 100 endpoints is at
``llr_store.llr1.din_q[6]``, whose slack falls by 544 ps from +0.305 to
-0.239 ns.

Over the 81,064 signal nets the fill adds 14.7% (0.42 um) and 9.1% (current)
to the extracted capacitance. Fitted against the routed length on each
layer, the 0.42 um fill adds 0.015, 0.035, 0.040 and 0.025 fF/um on Metal2
to Metal5, and the current fill 0.009, 0.026, 0.024 and 0.013 fF/um. Against
the fitted wire capacitance of 0.160, 0.187, 0.160 and 0.198 fF/um, the
current fill adds 5%, 14%, 15% and 7%. No signal wire runs on Metal1.

3. Setup margin
===============

A setup margin of 0.55 ns, which is 6.7% of the 8.138 ns period, covers the
grounded bound of the current fill on all 100 endpoints. The 0.42 um fill
would need 0.83 ns. With either fill the design's WNS falls on
``combiner.llr_wr_data[3]``, one of the ten endpoints above. Sign-off times
without fill, so the slack that it reports must exceed this margin until
the fill is extracted with the design.

4. Commands
===========

The results of R2 are under ``build/flow/results/ihp-sg13g2/pusch/base``.
``6_final.gds`` is R2's filled stream, and ``filled.gds`` is R2's merged
stream filled again by ``scripts/metal_fill.py`` with the current spacing.
The script runs two OpenROAD processes at a time::

    python3 scripts/fill_effect.py --count 100 6_final.odb 6_final.def \
        constraints/func.sdc build/fill_effect r2=6_final.gds current=filled.gds

It ends with the following summary, in which the changes are in ps, the
path capacitance in percent, and WNS and TNS in ns::

    case             arrival            data        required           slack        path cap      WNS       TNS
               worst    mean   worst    mean   worst    mean   worst    mean   worst    mean
    none                                                                                       -0.732    -4.422
    r2         996.1   632.6   740.5   344.7   100.9   233.2  -827.0  -399.4    24.5    14.8   -1.381   -24.160
    current    657.1   396.5   480.7   200.6    61.2   156.0  -543.6  -240.5    15.4     9.1   -1.096   -12.323

It stops with an error when a stream holds no fill on datatype 22, as it did
on R2's merged stream without fill (``6_1_merged.gds``).

5. Not done
===========

- Floating fill was not modelled. OpenRCX has no option for it, so the
  effect lies between zero and the figures above.
- Only the functional mode at the slow corner was timed. Hold at the fast
  corner, the shift mode and the typical corner were not run with fill.
- No repair was run against the extraction with fill.
- The fill-to-metal spacing was measured in one window only.
