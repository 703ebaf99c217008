# Onehunga-PUSCH

Onehunga-PUSCH (`pusch`) is an iterative NB-IoT PUSCH receiver block for IHP
SG13G2 at 122.88 MHz. It stores a window of up to 24 slots from two antennas
in four sample memories, estimates the channel and the frequency offset,
combines and despreads the data, and runs a four-iteration max-log-MAP turbo
decoder. When the CRC fails it re-encodes the decoded block and estimates
again from it, for up to three passes. It holds twelve SRAM macros and two
element lanes.

![Routed design (run R1)](runs/pusch_final.png)

The picture is the routed and filled database of run R1 (`runs/route.rst`):
the sample and reference memories along the north edge, sample and LLR
memories along the south edge, and the decoder's four memories as an island
in the east half. Decap and fill cover every free row site.

## Status

The design is not signed off. Run R1 took the full design through clock
tree, routing, fill and GDS, and `signoff run signoff/pusch.toml` ran on it
in full, in both modes (`func`, `shift`). Every check that failed, and every
own check that failed, is listed with its figure in `signoff/pending`. The
RTL is frozen at commit 7316bdc, the last commit that changed `rtl/`, with a
core of 2,970.24 x 1,485.54 um (4.412 mm2) and a die of 3,000.96 x 1,515.78 um
(4.549 mm2), the outline that 52% utilization gave for that RTL. The flow
takes the core from `PUSCH_CORE_SIZE` in `flow/floorplan.mk`. After the
freeze, an RTL change needs a reason from a report, a review or a failing
test.

Layout figures come from run R1, built from commit f67d10d with the clock
hook of commit 1b089bb. Bench figures come from commit 7316bdc (the current
RTL). The following table compares the targets with the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.138 ns, slack at least 0 | -1.612 ns at the slow corner, 414 endpoints | R1, `slack` |
| Hold | slack at least 0 | -0.065 ns (fast), -0.033 ns (typical) | R1, `slack` |
| Slew, capacitance | Liberty and SDC limits | 51 slew and 28 capacitance misses | R1, `electrical` |
| Clock slew | 150 ps | 228.7 ps at one pin (typical) | R1, `clocks` |
| Status word latency | 48,000 cycles | 40,075 cycles (workload, three passes) | `signoff --only bench` at 7316bdc |
| Decoder-aided pass | about 15,000 cycles | 14,308 cycles | same |
| Bench, gate simulation | every run passes | 16 of 16 on RTL; 24 of 24 on both netlists | R1, `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% and 70% | pass, pass | R1; `signoff --only coverage,mutants` at 7316bdc |
| Equivalence | final netlist equal to synthesis | pass | R1, `equiv` |
| Netlist against RTL | equal | 966 registers not shown equal | R1, `rtl` |
| Routing, antenna, LVS, grid | clean | pass | R1 |
| DRC | clean | 89 density markers (no metal fill yet; TopMetal2 is the chip's), no other marker | R1, `drc` |
| Static IR drop | 1.6% at the measured power | VDD 1.10%, VSS 0.92% | R1, `ir` |
| Power | reported | 98.5 mW in the decoder-aided sweep, 91.5 mW over the whole pass | R1, `power` |
| Current density | 56% of the DC limit at the measured power | 70% on Metal1 near (880, 272) um; other layers at most 28% | R1, `scripts/current_density.py` |
| Macro clock lead | 0.80 ns slow, 0.35 ns fast | ten macros 0.83 to 1.19 ns; LLR macros 0.55 ns (slow), 0.24 ns (fast) | R1, `scripts/clock_report.py` |
| Scan | full, 8 chains | 8 chains shift clean (9,691 flops) | R1, `scripts/scan_shift_sim.py` |
| Reset | no control output unknown | pass | R1, `scripts/reset_sim.py` |
| Outline | about 2:1 at 52% | core 2,953.44 x 1,477.98 um (2.00:1), die 2,984.16 x 1,508.22 um; the current RTL gives a core of 2,970.24 x 1,485.54 um | R1, `scripts/check_floorplan.py`; CI |
| Spares | about 1%, 150 um | 807 cells (0.97%), farthest cell 151 um after routing | R1, same |
| Size | about 32,000 instances (ceiling 96,000 logic cells) | 60,038 logic cells at R1 | R1, `size` |

The constraints set no slew limit on clock paths, so no clock-pin slew
script runs. The design is about twice the planned size (`runs/lanes.rst`).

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
| `scripts/` | The project's own checks and the layout picture |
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
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make fill` | Flow stages, each redone when its inputs' content changes |
| `make signoff` | Full sign-off run, the whole-pass power run and the project's own checks (floorplan, scan shift, reset, clock report, current density), then the layout picture |
| `make scan-sim`, `make reset-sim`, `make clock-report` | One own check at a time |
| `python3 model/gen_cases.py` | Writes the bench cases |
| `python3 model/cycles.py --check` | Cycle model and latency margin |

`build/` holds every result and is not committed.
