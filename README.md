# Onehunga-PUSCH

Onehunga-PUSCH (`pusch`) is an iterative NB-IoT PUSCH receiver block for IHP
SG13G2 at 122.88 MHz. It stores a window of up to 24 slots from two antennas
in four sample memories, estimates the channel and the frequency offset,
combines and despreads the data, and runs a four-iteration max-log-MAP turbo
decoder. When the CRC fails it re-encodes the decoded block and estimates
again from it, for up to three passes. It holds twelve SRAM macros and two
element lanes.

![Routed design (run R2)](runs/pusch_final.png)

The picture is the routed database of run R2 (`runs/r2.rst`): the sample
and reference memories along the north edge, sample and LLR memories along
the south edge, and the decoder's four memories as an island in the east
half. Decap and fill cells cover every free row site. The metal fill lives
only in the stream.

## Status

The design is not signed off. Run R2 is the first run of the frozen RTL:
`make signoff` rebuilt it in a fresh clone through synthesis, the clock
tree, routing, the repair stage on extracted parasitics, metal fill and
GDS, and ran `signoff run signoff/pusch.toml` in full, in both modes
(`func`, `shift`), with the project's own checks after it. The verdict was
SIGNOFF FAIL, with 23 checks passed. Every check that failed, and every own
check that failed, is listed with its figure in `signoff/pending`. The
RTL is frozen at commit 7316bdc, the last commit that changed `rtl/`, with a
core of 2,970.24 x 1,485.54 um (4.412 mm2) and a die of 3,000.96 x 1,515.78 um
(4.549 mm2), the outline that 52% utilization gave for that RTL. The flow
takes the core from `PUSCH_CORE_SIZE` in `flow/floorplan.mk`. After the
freeze, an RTL change needs a reason from a report, a review or a failing
test.

Figures come from run R2 (`runs/r2.rst`), built from commit 865f930. The
repair stage now writes its database before the last extraction (commit
88024aa). A rerun from that stage (run R3) passed the routing check and
gave R2's slack, but had no verdict yet when these figures were written. The following table compares the targets with the measured
results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.138 ns, slack at least 0 | -0.732 ns at the slow corner, 15 endpoints | R2, `slack` |
| Hold | slack at least 0 | -0.293 ns (func), -0.368 ns (shift), three scan data inputs | R2, `slack` |
| Slew, capacitance | Liberty and SDC limits | 71 slew and 21 capacitance misses | R2, `electrical` |
| Clock slew | 150 ps | 255.1 ps at five spare flip-flops (typical) | R2, `clocks` |
| Status word latency | 48,000 cycles | 40,075 cycles (workload, three passes) | R2, `bench` |
| Decoder-aided pass | about 15,000 cycles | 14,308 cycles | same |
| Bench, gate simulation | every run passes | 16 of 16 on RTL; 24 of 24 on both netlists | R2, `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% and 70% | lines 96.3%, branches 92.7%; mutants 86.7%, control 90.0% | R2, `coverage`, `mutants` |
| Equivalence | final netlist equal to synthesis | pass | R2, `equiv` |
| Netlist against RTL | equal | 12 registers and 384 macro inputs not shown equal, all behind 399 constant registers | R2, `rtl` |
| Routing | clean | 19,440 minimum-area and 10 spacing markers (patch wires lost in the repair stage); none in R3 | R2, R3, `routing` |
| Antenna, LVS, grid | clean | pass | R2 |
| DRC | clean | TM2.c (TopMetal2 is the chip's), minimum-area and 5 spacing markers as under routing | R2, `drc` |
| Static IR drop | 1.6% at the measured power | VDD 1.09%, VSS 0.97% | R2, `ir` |
| Power | reported | 101.2 mW in the decoder-aided sweep, 94.6 mW over the whole pass | R2, `power` |
| Current density | 56% of the DC limit at the measured power | 153% on Metal1 cell pins near (850, 325) um; Metal5 57.2% | R2, `scripts/current_density.py` |
| Macro clock lead | 0.80 ns slow, 0.35 ns fast | nine macros 0.83 to 1.20 ns; LLR 0.53 and 0.59 ns, reference1 0.75 ns (slow) | R2, `scripts/clock_report.py` |
| Scan | full, 8 chains | 8 chains shift clean (9,966 flops) | R2, `scripts/scan_shift_sim.py` |
| Reset | no control output unknown | pass | R2, `scripts/reset_sim.py` |
| Outline | about 2:1 at 52% | core 2,970.24 x 1,485.54 um (2.00:1), die 3,000.96 x 1,515.78 um | R2, `scripts/check_floorplan.py` |
| Spares | about 1%, 150 um | 870 cells (1.03%), farthest cell 139 um | R2, same |
| Size | about 32,000 instances (ceiling 96,000 logic cells) | 61,726 logic cells | R2, `size` |

The constraints set no slew limit on clock paths, so no clock-pin slew
script runs. The design has one level, which sign-off times flat, so no flat
timing script is needed. The design is about twice the planned size (`runs/lanes.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module a file; `rtl/gen/` holds the table generators |
| `model/` | Bit-exact Python reference model, cycle model, case generator and their tests |
| `tb/` | Self-checking top-level bench, twelve runs |
| `tests/cases/` | Bench cases written by `model/gen_cases.py`, and the floorplan check's bad input |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | Tcl library and settings that drive the installed ORFS flow |
| `scripts/` | The project's own checks, the wire RC fit, metal fill and the layout pictures |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `runs/` | Run table, run records and the layout picture |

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
