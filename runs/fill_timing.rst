.. ===========================================================================
.. fill_timing.rst: timing with the metal fill on run R6's layout
.. ===========================================================================

==============================================================
Run record: timing with the metal fill on run R6's layout
==============================================================

Release 1.1 (run R6) met setup by +0.053 ns and hold by +0.095 ns in
sign-off, which extracts the database. The metal fill was added to the
stream alone, so none of that timing included it. This record finds out
whether sign-off can see fill held in the database, times R6's layout with
its fill, and measures the fill of ``scripts/metal_fill.py`` as it was
changed in answer. Every figure here is on R6's final database (commit
5add90f), which was not changed.

1. Fill held in the database
============================

Sign-off's extraction reads the final database and runs OpenRCX with the
kit's rules (its script is left in ``build/signoff/pusch/parasitics/``). A
probe read R6's ``6_final.odb`` three times, extracted it with the same
rules and cut resistances, and wrote the SPEF. Two Metal3 bars of 975 x 1 um
were placed 0.6 um above and below the 975 um Metal3 segment of
``net34421``, once as ``dbFill`` objects and once as the special wires of a
new ground net. The net's total capacitance in the nominal SPEF is given in
the following table.

=========================== ================== ==========================
Case                        ``net34421`` (pF)  SPEF against no fill
=========================== ================== ==========================
No fill                     0.284965           --
Two ``dbFill`` bars         0.284965           byte-identical
Same bars on a ground net   0.313705           --
=========================== ================== ==========================

The probe was repeated with sign-off itself (``signoff`` 1.6d). The same
two ``dbFill`` bars were written into a copy of R6's ``6_final.odb``, and
``signoff run signoff/pusch.toml --only parasitics`` was run on the copy and
on the original (391 and 408 s at one thread). The three SPEFs of the copy
equal the original's but for the date line, and ``net34421`` holds
0.284965 pF in both.

The extraction leaves out fill held in the database, so sign-off cannot
time the layout as drawn. This stands in ``signoff/pending`` under
``fill_timing``, with a reason that starts with 'tool:', and the fill stays
in the stream. ``scripts/fill_timing.py`` times it instead (plan 10.5.2).

2. Timing with R6's own fill
============================

``scripts/fill_timing.py`` on R6's ``6_final.odb`` and ``6_final.gds``
(617,724 fill shapes) took 141 s at 4 processes. Without the fill its SPEF
equals sign-off's typical SPEF but for the date line, and its endpoint
slacks equal sign-off's in all four mode and corner cases within 0.03 ps.
The following table gives WNS in ns without and with the fill, taken as
grounded.

====== ====== ====== ========= ========= ========= ==========================
Mode   Corner Check  No fill   With fill TNS fill  Endpoints failing
====== ====== ====== ========= ========= ========= ==========================
func   slow   setup  +0.053    -0.100    -0.224    3
func   fast   hold   +0.095    +0.086    0         0
shift  slow   setup  +21.998   +21.899   0         0
shift  fast   hold   +0.095    +0.086    0         0
====== ====== ====== ========= ========= ========= ==========================

The worst endpoints were ``estimator.est_lane_c[19]`` (+0.187 ns without
fill, -0.100 ns with it) and ``egress.out_tdata[24]`` (+0.053 ns, -0.087 ns).
The first runs from the reference position select through the reference
read data of the north-east macros and a 10-bit negation, the second from
``out_tready`` through a hold delay cell and ten size-1 cells. Both were
cut where they start (plan 10.6). The check was run on R6's ECO database
too and failed the same way (-0.102 ns).

The check failed, as it must, on R6's layout, on a stream without fill, on a
missing input, on a constraint that names a missing port, on a SPEF with one
net removed and on a truncated result file. With the clock period raised to
8.5 ns in a copy of the constraints, it passed.

3. Fill model
=============

The fill is judged as grounded, an upper bound on its capacitance. A
floating model, each fill shape a node of its own removed by charge
conservation, was tried by making every fill shape a net (617,724 nets, 75 s,
1.4 GB). The kit's rules give no coupling between a wire and a conductor
0.42 um or more beside it on one layer (Metal2 over substrate: 0.118 fF/um
at 0.21 um, 0 from 0.42 to 2.52 um), and every fill shape keeps at least
0.6 um, so all 814,595 couplings between fill and signal nets came out 0.
The fill above and below a wire is counted as ground in the wire's own
capacitance, with nothing to share out, so the floating model was not built.
Extracted as signal nets, the same fill added 60.7 pF to the signal nets
against 73.3 pF as a ground net.

4. Fill to a target, clear of the critical wires
================================================

The fill of R6 took every free site from 0.6 um (Metal2, Metal3) and 1.0 um
(Metal4, Metal5). Since the extraction counts only the fill above and below
a wire, the fill was changed in two ways (plan 10.5.1). It is drawn to 37%
global and 27% per window, farthest from the wires first, and it keeps clear
of the wires of timing-critical nets on their own layer and on the layers
above and below. The following table gives the global density before the
fill and after each version, with the worst 800 um window.

========= ======= ================ ================ ================
Layer     Drawn   R6's fill        To target,       To target, clear
                                   same layer only  above and below
========= ======= ================ ================ ================
Metal2    15.3%   40.1% (30.6%)    37.0% (27.4%)    37.0% (26.7%)
Metal3    20.0%   40.3% (29.6%)    37.0% (27.0%)    37.0% (26.4%)
Metal4    16.2%   46.8% (32.0%)    37.1% (30.1%)    37.0% (27.1%)
Metal5    21.0%   43.5% (33.1%)    37.0% (32.7%)    37.0% (32.5%)
TopMetal1 19.8%   --               27.1%            27.1%
========= ======= ================ ================ ================

The last version is the one committed (632b525). Its worst window on
Metal3 lies 1.4 points above the rule's 25%, and 1.2 points at the worst
offset of the windows on the 100 um tile grid. The sign-off DRC of the second
version on R6 (``--only drc``, 2,955 s) found only TM2.c, and so did that
of the last version (3,490 s at 3 threads).

The keep-away file of R6 held 1,222 nets with 207 mm of wire: the 258 nets
of paths with less than 0.5 ns of setup slack at the slow corner, and 1,019
clock nets of paths with less than 0.15 ns of hold slack at the fast corner.
The second version had also kept clear of 1,228 data nets of hold paths,
where fill only helps. The following table gives the timing of R6's layout
with each fill, grounded.

=========================== ============ ================ ================
Item                        R6's fill    To target,       To target, clear
                                         same layer only  above and below
=========================== ============ ================ ================
func setup, slow (ns)       -0.100       -0.024           +0.026
``est_lane_c[19]`` change   -0.286       -0.147           -0.075
``out_tdata[24]`` change    -0.140       -0.077           -0.027
func hold, fast (ns)        +0.086       +0.093           +0.096
shift setup, slow (ns)      +21.899      +21.939          +21.936
Signal net capacitance      +9.2%        +7.1%            +7.0%
=========================== ============ ================ ================

Fitted over every signal net, the committed fill adds 0.0050, 0.0189,
0.0162 and 0.0067 fF/um on Metal2 to Metal5 at the nominal extraction (R6's
fill: 0.0057, 0.0232, 0.0216 and 0.0111). These are the allowance that the
placement and global-route estimates now count at the slow corner
(``flow/fill_allowance.tcl``). Spread over a net by its length on each
layer, the allowance gave the whole
design's added capacitance within 8% of the grounded extraction, but single
nets range from 40% under to 80% over, so it does not replace the check.

5. Commands
===========

The runs used R6's results folder (``build/flow/results/ihp-sg13g2/pusch/base``
of that build) and were made from the project's root::

    python3 scripts/fill_timing.py --odb 6_final.odb --gds 6_final.gds --out build/fill_timing/r6 --jobs 4
    python3 scripts/keep_away.py --jobs 4 BASE build/fill/keep_away.txt
    python3 scripts/metal_fill.py --threads 4 --keep-away build/fill/keep_away.txt 6_1_merged.gds build/fill/6_final.gds
    python3 scripts/fill_timing.py --odb 6_final.odb --gds build/fill/6_final.gds --out build/fill_timing/new --jobs 4

The keep-away step took 40 s, the fill 186 s and the check 170 s.
