# Onehunga-PUSCH

Onehunga-PUSCH (`pusch`) is an iterative NB-IoT PUSCH receiver block for IHP
SG13G2 at 122.88 MHz. It stores a window of up to 24 slots from two antennas
in four sample memories, estimates the channel and the frequency offset,
combines and despreads the data, and runs a four-iteration max-log-MAP turbo
decoder. When the CRC fails it re-encodes the decoded block and estimates
again from it, for up to three passes. It holds twelve SRAM macros and two
element lanes.

![Placed cells by unit (run R5)](runs/pusch_units.png)

The picture shows run R5's layout with the standard cells coloured by unit
and the macros labelled (`scripts/unit_picture.py`): the sample and
reference memories along the north edge, sample and LLR memories along the
south edge, and the decoder's four memories as an island in the east half.
Data flows from the input stream on the west edge through the lanes,
estimator and combiner to the decoder and the output stream on the east
edge. `runs/pusch_final.png` shows the same routed database with decap and
fill.

## Status

Release 1.0 is commit 5fdce06. The figures below come from run R5 (`runs/r5.rst`),
made at commit a1ba1e4 by `make signoff NUM_CORES=14` in a fresh clone with
an empty `build/`. That one command built the frozen design to GDS, signed
it off, applied the pass-cap ECO to its final database and signed that off
with its own configuration (`signoff/pusch_eco.toml`), ran the project's
own checks on both, and wrote the hand-off views from the ECO database.

**The block is not signed off.** Both sign-offs end in SIGNOFF FAIL. Setup
and hold are met in both modes at every corner, as are the netlist against
the RTL, LVS, routing, IR drop, clock slew, the bench and the gate
simulations. What is left is listed with its figure and cause in
`signoff/pending`:

- 29 pins over their slew limit and 4 over their capacitance limit at the
  slow corner. The repair after routing judged nets by wire load models
  and never saw their extracted wires. After the release it runs on
  placement estimates, which left 17 and 2 pins on R5's routed database
  (trial R5b in `runs/r5.rst`); the nets that detour around the decoder's
  macros stay over.
- TM2.c, the TopMetal2 global density. TopMetal2 belongs to the chip,
  which draws and fills it over the block, so the block leaves it empty.
- One antenna ratio of 417 against 200 on a net that the pass-cap ECO
  rerouted. The ECO script reports antennas but repairs none, and a
  metal-only repair needs jumpers to a higher layer.
- The clock report's register skew (0.70 ns against 0.35 ns), latest
  arrival (2.64 ns against 2.20 ns) and three macro leads at the slow
  corner.

The RTL was frozen at commit 7316bdc. One change followed, with sign-off's
`rtl` report as its reason: 399 registers that hold a constant or are never
read were removed (plan 10.6). The core is 2,970.24 x 1,485.54 um (4.412 mm2)
and the die 3,000.96 x 1,515.78 um (4.549 mm2), the outline that 52%
utilization gave, taken from `PUSCH_CORE_SIZE` in `flow/floorplan.mk`.

The pass cap (CONTROL bit 1) is specified in plan 8.3 and interface 5.2 to
6.3, reviewed in `doc/design_review.rst` section 5, and written as a patch
in `eco/`. The metal-only ECO (`flow/eco_pass_cap.tcl`) took ten spare cells
and rerouted the 24 nets it touched on R5's database (sign-off counts 92
nets with changed wires, since the router also moved neighbours). Chip integration is described in
`doc/integration.rst`.

The following table compares the targets with the ECO database of run R5.
Where the frozen design differs, its figure is given too.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock, setup | 8.138 ns, slack at least 0 | +0.051 ns at the slow corner (frozen +0.049 ns) | `slack` |
| Hold | slack at least 0 | +0.100 ns at the fast corner | `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | 29 slew and 4 capacitance pins over at the slow corner; fanout met | `electrical` |
| Clock slew | 150 ps | 139.2 ps (typical) | `clocks` |
| Status word latency | 48,000 cycles | 40,075 cycles (workload, three passes) | `bench` |
| Capped status latency | 12,500 cycles | 12,003 cycles | `bench`, goal |
| Decoder-aided pass | about 15,000 cycles | 14,308 cycles | `bench` |
| Bench, gate simulation | every run passes | 16 of 16 on RTL; 24 of 24 on both netlists, BIST of all twelve macros included | `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% and 70% | lines 96.3%, branches 92.7%; mutants 86.7%, control 90.0% | `coverage`, `mutants` |
| Equivalence, netlist against RTL | equal | pass against the patched RTL | `equiv`, `rtl` |
| Frozen layers and placement | unchanged but for spares | pass, 8 of 8 | `frozen` |
| Routing, LVS, grid | clean | pass | `routing`, `lvs`, `grid` |
| Antenna | ratio at most 200 | one net at 417 (frozen design: pass) | `antenna` |
| DRC | clean | TM2.c only (TopMetal2 is the chip's) | `drc` |
| Static IR drop | 1.6% at the measured power | VDD 0.975%, VSS 0.881% | `ir` |
| Power | reported | 99.1 mW in the decoder-aided sweep, 92.8 mW over the whole pass (frozen) | `power` |
| Current density | 56% of the DC limit at the measured power | Metal5 37.3%, Metal1 rails 28.5% (frozen) | `scripts/current_density.py` |
| Clock tree | skew 0.35 ns, insertion 2.20 ns, macro lead 0.80 ns (slow) | skew 0.70 ns, insertion 2.64 ns, three leads of 0.58 to 0.77 ns | `scripts/clock_report.py` |
| Scan | full, 8 chains | 8 chains shift clean (9,966 flops) | `scripts/scan_shift_sim.py` |
| Reset | no control output unknown | pass | `scripts/reset_sim.py` |
| Outline | about 2:1 at 52% | core 2,970.24 x 1,485.54 um (2.00:1), die 3,000.96 x 1,515.78 um | `scripts/check_floorplan.py` |
| Spares | about 1%, 150 um | 872 cells (1.04%), farthest cell 131 um | same |
| Size | about 62,000 logic cells at L = 2 (ceiling 64,000) | 61,732 logic cells (61,695 in the patched RTL) | `size` |

The constraints set no slew limit on clock paths, so no clock-pin slew
script runs. The design has one level, which sign-off times flat, so no flat
timing script is needed. The design is about twice the first planned size of
32,000 instances (`runs/lanes.rst`).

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
| `make signoff` | Sign-off of the frozen design with the whole-pass power run and the project's own checks (floorplan, scan shift, reset, clock report, current density) and the layout pictures; beside it the pass-cap ECO (`eco-signoff`: patched tree, netlist, ECO database, its sign-off and own checks); then the hand-off views |
| `make scan-sim`, `make reset-sim`, `make clock-report` | One own check at a time |
| `make views` | Hand-off views of the ECO database into `build/views` (GDS, netlists, LEF, Liberty and SPEF at each corner, SDC, reports), after `make signoff` |
| `python3 model/gen_cases.py` | Writes the bench cases |
| `python3 model/cycles.py --check` | Cycle model and latency margin |

`build/` holds every result and is not committed.
