.. ===========================================================================
.. runs.rst: table of the implementation runs
.. ===========================================================================

==============
Run table
==============

Every run below used the full RTL with all twelve macros at 8.138 ns. Timing
is at the slow corner (1.08 V, 125 C) with 250 ps uncertainty and 5% derates,
worst of all endpoints. Runs P1 to P6 used ideal clocks and parasitics
estimated from placement by OpenSTA (``estimate_parasitics -placement``).
R1 and R2 give the sign-off figures, with propagated clocks and parasitics
extracted from the routed layout. Hold is the worst of the slow, typical and
fast corners, and DRC counts the router's own check.

==== ================================= ================ ========= ========= ====== ========== ===== =====================
Run  RTL                               Stage reached    WNS (ns)  TNS (ns)  Hold   Overflow   DRC   Core (um), cells
==== ================================= ================ ========= ========= ====== ========== ===== =====================
P1   L = 1, first estimator            global place     -0.56     -13.42    --     --         --    2682 x 1697, 1.16 mm2
P2   L = 2, half-size estimator        global place     -1.08     -77.83    --     --         --    2682 x 1678, 1.14 mm2
P3   as P2                             detail place     -1.21     -93.23    --     --         --    2682 x 1678, 1.14 mm2
P4   lane select copies, 2:1 outline   detail place     -0.47     -16.05    --     --         --    3000 x 1501, 1.14 mm2
P5   smaller lane and DFT              detail place     -1.13     -18.32    --     --         --    2954 x 1478, 1.07 mm2
P6   unmerged selects, owner flags     global place     -0.10     -0.52     --     --         --    2953 x 1478, 1.20 mm2
R1   as P6                             GDS              -1.61     -193.5    -0.065 0          0     2953 x 1478, 1.36 mm2
R2   frozen RTL, names kept, ECO, fill GDS              -0.73     -4.42     -0.368 0          0     2970 x 1486, 1.38 mm2
R3   as R2, repair stage rerun         GDS              -0.73     --        --     0          0     as R2
R4   no constant registers, fitted     GDS              +0.04     0         -0.036 0          0     2970 x 1486, 1.38 mm2
     RC, global-route repair, tree
R5   as R4, local repair after         GDS, ECO         +0.049    0         +0.100 0          0     2970 x 1486, 1.37 mm2
     routing, release 1.0
R6   as R5, slew buffered on           GDS, ECO         +0.053    0         +0.095 0          0     2970 x 1486, 1.37 mm2
     extracted wires, release 1.1
T1   output slice, registered          routing          --        --        --     --         --    2970 x 1486, --
     reference, fill allowance         (stopped)
T2   T1's placement, H-tree trunk,     GDS (trial)      +0.162    0         +0.066 0          0     2970 x 1486, --
     rebuffer chains removed
R7   T2 with the trunk on the default  GDS, ECO         +0.049    0         +0.075 0          0     2970 x 1486, 1.38 mm2
     rule, whole ``make signoff``
R8   reset and arbitration change,     GDS, ECO         +0.241    0         +0.093 0          0     2970 x 1486, 1.39 mm2
     fixed fill, spares over the core
R9   as R8, whole ``make signoff``,    GDS, ECO, views  +0.241    0         +0.093 0          0     2970 x 1486, 1.39 mm2
     release 1.2
R10  as R9, diodes at the SRAMs,       GDS              +0.215    0         +0.097 0          0     2970 x 1486, 1.41 mm2
     strict antenna check
R11  as R10, diodes on SRAM nets,      GDS, sign-off in +0.476    0         +0.099 0          0     2970 x 1486, 1.41 mm2
     tree held and sized               part
==== ================================= ================ ========= ========= ====== ========== ===== =====================

P1 used the flow's own global placement report; P2 to P6 used the
project's path listing on the saved database. The records in
``placement.rst`` give the causes and fixes up to P6, ``route.rst`` gives
run R1, ``r2.rst`` runs R2 and R3, ``r4.rst`` run R4 and its trials R4b and
R4c, ``r5.rst`` run R5, the run of release 1.0, with its trials R5a and R5b,
``r6.rst`` run R6, the run of release 1.1, ``t2.rst`` the trials T1
and T2 of the changes after it, ``r7.rst`` run R7, the first whole run
of those changes, which is not a release, ``r8.rst`` run R8, the
layout of the reset and arbitration change of plan 10.6, ``r9.rst``
run R9, the run of release 1.2, which reproduced R8's databases, and
``r10.rst`` run R10, the first layout with diodes at the SRAMs, and
``r11.rst`` run R11, the first with the clock tree held and sized. R11's
slack comes from the checks of sign-off that need no GDS (``r11.rst``,
section 6). T2's slack comes from sign-off's timing
checks alone, with 38 trunk nets of its clock tree only partly extracted
(``t2.rst``, section 3). Cell area is the
standard-cell area after placement (P1 to P6) or after routing, before
decap and fill (R1 to R11).
