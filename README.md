# Onehunga-PUSCH

Onehunga-PUSCH (`pusch`) is an iterative NB-IoT PUSCH receiver block for IHP
SG13G2 at 122.88 MHz. It stores a window of up to 24 slots from two antennas
in four sample memories, estimates the channel and the frequency offset,
combines and despreads the data, and runs a four-iteration max-log-MAP turbo
decoder. When the CRC fails it re-encodes the decoded block and estimates
again from it, for up to three passes. It holds twelve SRAM macros and two
element lanes.

![Placed cells by unit (run R4)](runs/pusch_units.png)

The picture shows run R4's layout with the standard cells coloured by unit
and the macros labelled (`scripts/unit_picture.py`): the sample and
reference memories along the north edge, sample and LLR memories along the
south edge, and the decoder's four memories as an island in the east half.
Data flows from the input stream on the west edge through the lanes,
estimator and combiner to the decoder and the output stream on the east
edge. `runs/pusch_final.png` shows the same routed database with decap and
fill.

## Status

The design is not signed off. Run R4 (`runs/r4.rst`) rebuilt it with
`make signoff` in a fresh clone, with no stage taken from an earlier build,
through synthesis, the clock tree, the repair on global-route parasitics,
routing, the repair on extracted parasitics, metal fill and GDS, and ran
`signoff run signoff/pusch.toml` in full in both modes (`func`, `shift`).
The verdict was SIGNOFF FAIL with 23 checks passed. Setup, the netlist
against the RTL, routing, LVS, antennas, IR drop and DRC apart from the
TopMetal2 density are met. What is left is one hold endpoint at -0.036 ns,
four slew and four capacitance pins, clock slew at six spare flip-flops, the
clock report's skew, insertion and macro lead limits, and TM2.c, which
stays because TopMetal2 belongs to the chip. Each is listed with its figure
and cause in `signoff/pending`. R4 matches no single commit: it started at
86ac573 and took the clock tree scripts of b5fda0a before its tree stage and
the repair stage of 430b6c5 before that stage (`runs/r4.rst`).

The RTL was frozen at commit 7316bdc. One change followed, with sign-off's
`rtl` report as its reason: 399 registers that hold a constant or are never
read were removed (plan 10.6). The core is 2,970.24 x 1,485.54 um (4.412 mm2)
and the die 3,000.96 x 1,515.78 um (4.549 mm2), the outline that 52%
utilization gave, taken from `PUSCH_CORE_SIZE` in `flow/floorplan.mk`.

The pass cap (CONTROL bit 1) is specified (plan 8.3, interface 5.2 to 6.3),
reviewed (`doc/design_review.rst` section 5) and written as a patch in
`eco/` with its bench run; the metal-only ECO on spare cells
(`flow/eco_pass_cap.tcl`) was applied to run R4's database with nine
spare cells and an incremental route of 23 nets (`runs/eco_pass_cap.rst`).
Its own sign-off (`signoff/pusch_eco.toml`, with a `[frozen]` table) gave
SIGNOFF FAIL with 25 checks passed: equivalence with the patched RTL,
frozen, gate simulation with the capped run and the capped latency goal
(12,003 of 12,500 cycles) pass; R4's hold, electrical and clock slew misses
remain, with one fanout miss that the ECO added. Release 1.0 is not made.

The following table compares the targets with run R4's results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.138 ns, slack at least 0 | +0.043 ns at the slow corner | R4, `slack` |
| Hold | slack at least 0 | -0.036 ns at the fast corner, one endpoint in each mode | R4, `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | 4 slew and 4 capacitance pins over; fanout met | R4, `electrical` |
| Clock slew | 150 ps | 218.3 ps at six spare flip-flops (typical) | R4, `clocks` |
| Status word latency | 48,000 cycles | 40,075 cycles (workload, three passes) | R4, `bench` |
| Decoder-aided pass | about 15,000 cycles | 14,308 cycles | same |
| Bench, gate simulation | every run passes | 16 of 16 on RTL; 24 of 24 on both netlists | R4, `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% and 70% | lines 96.3%, branches 92.7%; mutants 86.7%, control 90.0% | R4, `coverage`, `mutants` |
| Equivalence, netlist against RTL | equal | pass, pass | R4, `equiv`, `rtl` |
| Routing, antenna, LVS, grid | clean | pass | R4 |
| DRC | clean | TM2.c only (TopMetal2 is the chip's) | R4, `drc` |
| Static IR drop | 1.6% at the measured power | VDD 1.08%, VSS 0.95% | R4, `ir` |
| Power | reported | 99.8 mW in the decoder-aided sweep, 94.0 mW over the whole pass | R4, `power` |
| Current density | 56% of the DC limit at the measured power | Metal5 56.0% (VDD), Metal1 rails 33.9% | R4, `scripts/current_density.py` |
| Clock tree | skew 0.35 ns, insertion 2.20 ns, macro lead 0.80 ns (slow) | skew 0.94 ns, insertion 2.85 ns, leads 0.55 to 1.01 ns | R4, `scripts/clock_report.py` |
| Scan | full, 8 chains | 8 chains shift clean (9,982 flops) | R4, `scripts/scan_shift_sim.py` |
| Reset | no control output unknown | pass | R4, `scripts/reset_sim.py` |
| Outline | about 2:1 at 52% | core 2,970.24 x 1,485.54 um (2.00:1), die 3,000.96 x 1,515.78 um | R4, `scripts/check_floorplan.py` |
| Spares | about 1%, 150 um | 944 cells (1.12%), farthest cell 134 um | R4, same |
| Size | about 62,000 logic cells at L = 2 (ceiling 64,000) | 61,732 logic cells | R4, `size` |

The constraints set no slew limit on clock paths, so no clock-pin slew
script runs. The design has one level, which sign-off times flat, so no flat
timing script is needed. The design is about twice the first planned size of 32,000 instances
(`runs/lanes.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`) |
| `eco/` | The pass-cap change as a patch, and its make targets |
| `rtl/` | SystemVerilog, one module a file; `rtl/gen/` holds the table generators |
| `model/` | Bit-exact Python reference model, cycle model, case generator and their tests |
| `tb/` | Self-checking top-level bench, twelve runs |
| `tests/cases/` | Bench cases written by `model/gen_cases.py`, and the floorplan check's bad input |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | Tcl library and settings that drive the installed ORFS flow |
| `scripts/` | The project's own checks, the wire RC fit, metal fill and the layout pictures |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `runs/` | Run table, run records and the layout pictures |

## Use

The project needs the installed `signoff` command (the sign-off of record),
OpenROAD-flow-scripts with the IHP SG13G2 kit, yosys with read_slang,
Verilator, Icarus Verilog, KLayout's Python module, and Python 3 with NumPy
and pytest.

| Command | What it does |
|---|---|
| `make ci` | Model tests, sign-off lock to mutants, flow through global placement, early sign-off, floorplan check (the test command; `.ci/run` calls it) |
| `make place`, `make cts`, `make grt-repair`, `make route`, `make eco`, `make final`, `make fill` | Flow stages, each redone when its inputs' content changes |
| `make signoff` | Full sign-off run, the whole-pass power run and the project's own checks (floorplan, scan shift, reset, clock report, current density), then the layout picture |
| `make scan-sim`, `make reset-sim`, `make clock-report` | One own check at a time |
| `make views` | Hand-off views into `build/views` (GDS, netlists, LEF, Liberty and SPEF at each corner, SDC, reports), after `make signoff` |
| `python3 model/gen_cases.py` | Writes the bench cases |
| `python3 model/cycles.py --check` | Cycle model and latency margin |

`build/` holds every result and is not committed.
