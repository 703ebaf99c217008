# Onehunga-PUSCH

Onehunga-PUSCH (`pusch`) is an iterative NB-IoT PUSCH receiver block for IHP
SG13G2 at 122.88 MHz. It stores a window of up to 24 slots from two antennas
in four sample memories, estimates the channel and the frequency offset,
combines and despreads the data, and runs a four-iteration max-log-MAP turbo
decoder. When the CRC fails it re-encodes the decoded block and estimates
again from it, for up to three passes. It holds twelve SRAM macros and two
element lanes.

![Placed cells by unit (release 1.2, run R9)](runs/pusch_units.png)

The picture shows release 1.2's layout with the standard cells coloured by
unit and the macros labelled (`scripts/unit_picture.py`): the sample and
reference memories along the north edge, sample and LLR memories along the
south edge, and the decoder's four memories as an island in the east half.
Data flows from the input stream on the west edge through the lanes,
estimator and combiner to the decoder and the output stream on the east
edge. `runs/pusch_final.png` shows the same routed database with decap and
fill. `make signoff` draws both pictures again from the layout that it
builds.

## Status

**The block is not signed off.** The delivered layout is release 1.2
(commit fc4faef), built by run R9 (`runs/r9.rst`) in one `make signoff`
from a fresh clone with an empty `build/`. Both its databases, the frozen
design and the pass-cap ECO, end in SIGNOFF OPEN with `drc` open on TM2.c
alone, and the hand-off views were written from the ECO database. Its
open items are these:

- TM2.c, the TopMetal2 global density. TopMetal2 belongs to the chip,
  which draws and fills it over the block, so the block leaves it empty.
  Its rows in `signoff/pending` are the only ones under `drc`.
- The kit's antenna rule, as the strict antenna check
  (`scripts/antenna_strict.py`, plan 10.5.3) counts it on the filled GDS:
  net31507, which drives `reencoder.reference1.macro/A_BIST_ADDR[6]`,
  stands at 224 on Metal4 against 200. The flow's `check_antennas` and
  sign-off's `antenna` check pass it, since they judge an SRAM pin by its
  LEF, which leaves out the SRAM's own wiring.
- The clock report (`scripts/clock_report.py`): register skew 0.455 ns
  (slow) and 0.240 ns (fast) against 0.35 and 0.20 ns, and insertion delay
  2.467 ns against 2.20 ns at the slow corner.
- Timing with the metal fill: sign-off's extraction leaves out fill held
  in the database (a 'tool:' row in `signoff/pending`), and
  `scripts/fill_timing.py` stands in. It passes on both databases.

The flow now holds the mends of the antenna and clock items (plan 10.4.5
and 10.5.3): a diode at every SRAM input and at every gate on a net that
reaches one, a clock tree held in place through every legalization after
it, sizing of the tree's buffers on the global routes, and antenna repair
against limits 10% below the technology's. Run R11 (`runs/r11.rst`) is
their layout, and it has not finished. The strict antenna check of its
frozen design's filled GDS finds one net over 200, net10231 at the D input
of `registers.status_copy[18]`, at 208.3 from Metal2 up, and sign-off's
`antenna` check fails the same gate at 207.35. The repair stage's antenna
rounds leave that gate over its ratio, and two more rounds of the same
repair (`flow/eco_antenna.tcl`, a trial outside the flow) each added a
diode to the net and left the gate at 207.35. The checks of sign-off
that need no GDS otherwise pass on R11, with setup slack of +0.476 ns and
hold slack of +0.099 ns. On sign-off's extraction its clock report gives
register skew 0.457 ns (slow) and 0.233 ns (fast), both within the figures
listed for the tree before the antenna work (0.481 and 0.235 ns, run R7),
and insertion delay 2.489 ns at the slow corner, 20 ps past its listed
2.469 ns. The frozen design's DRC, LVS and gate simulation, the pass-cap
ECO, its sign-off and the hand-off views have not run on R11. Release 1.2
stays the delivered layout, and the table below gives its figures.

The RTL was frozen at commit 7316bdc. Three changes followed, each with a
report's or a test's reason (plan 10.6): 399 registers that hold a
constant or are never read were removed, the output stream got a register
slice and the estimator's sweep a registered reference, and the register
port, the register file and the self-test start got a reset and
arbitration change. The core is 2,970.24 x 1,485.54 um (4.412 mm2) and the
die 3,000.96 x 1,515.78 um (4.549 mm2), the outline that 52% utilization
gave, taken from `PUSCH_CORE_SIZE` in `flow/floorplan.mk`.

The pass cap (CONTROL bit 1) is specified in plan 8.3 and interface 5.2 to
6.3, reviewed in `doc/design_review.rst` section 5, and written as a patch
in `eco/`. The metal-only ECO (`flow/eco_pass_cap.tcl`) took eleven spare
cells on release 1.2's database. Chip integration is described in
`doc/integration.rst`, whose section 1.5 gives release 1.2's figures and
the clock tree paths of its timing models.

The following table compares the targets with release 1.2's pass-cap ECO
database (run R9), from which the hand-off views were written. Where the
frozen design differs, its figure is given too. Sign-off times the
database, which holds no metal fill, so the timing of the GDS with its
fill comes from `scripts/fill_timing.py`, with the fill taken as grounded
(an upper bound).

| Target | Limit | Measured (run R9, pass-cap ECO database) | Check |
|---|---|---|---|
| Core clock, setup | 8.138 ns, slack at least 0 | +0.241 ns at the slow corner, without the metal fill | `slack` |
| Setup with the metal fill | slack at least 0 | +0.216 ns at the slow corner, fill taken as grounded | `scripts/fill_timing.py` |
| Hold | slack at least 0 | +0.098 ns at the fast corner without the fill, +0.100 ns with it (frozen design +0.093 ns without the fill) | `slack`, `scripts/fill_timing.py` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner in both modes; worst slew 0.524 ns against 0.595 ns at a macro input (slow) | `electrical` |
| Clock slew | 150 ps | 41.4 ps (typical) | `clocks` |
| Status word latency | 48,000 cycles | 40,078 cycles (workload, three passes) | `bench` |
| Capped status latency | 12,500 cycles | 12,004 cycles on the patched RTL's bench; the capped run passes on the ECO's final netlist | `bench`, `gatesim`, goal |
| Decoder-aided pass | about 15,000 cycles | 14,309 cycles | `bench` |
| Bench, gate simulation | every run passes | 16 of 16 on RTL; 24 of 24 on both netlists, BIST of all twelve macros included | `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% and 70% | lines 96.3%, branches 92.7%; mutants 86.7%, control 85.0% | `coverage`, `mutants` |
| Equivalence, netlist against RTL | equal | pass | `equiv`, `rtl` |
| Frozen layers and placement | unchanged but for spares | pass, 8 of 8, 178 nets rerouted | `frozen` |
| Routing, LVS, grid | clean | pass, 0 of 83,480 nets open | `routing`, `lvs`, `grid` |
| Antenna | ratio at most 200 | **net31507 at 224** on Metal4, to `reencoder.reference1.macro/A_BIST_ADDR[6]`, counted with the SRAM's own metal and gates; sign-off's check, which reads the SRAMs' LEF, passes | `scripts/antenna_strict.py`, `antenna` |
| DRC | clean | TM2.c only (TopMetal2 is the chip's) | `drc` |
| Static IR drop | 1.6% at the measured power | VDD 0.988%, VSS 0.879% | `ir` |
| Power | reported | 98.4 mW in the decoder-aided sweep, 93.1 mW over the whole pass | `power` |
| Current density | 56% of the DC limit at the measured power | Metal5 37.4%, Metal1 rails 35.2% | `scripts/current_density.py` |
| Clock tree | skew 0.35 ns, insertion 2.20 ns, macro lead 0.80 ns (slow) | **skew 0.455 ns, insertion 2.467 ns**, every lead met (at least 1.110 ns); fast: **skew 0.240 ns** against 0.20 ns, insertion 1.183 ns, leads at least 0.467 ns against 0.35 ns | `scripts/clock_report.py` |
| Scan | full, 8 chains | 8 chains shift clean (10,114 flops) | `scripts/scan_shift_sim.py` |
| Reset | no control output unknown | pass | `scripts/reset_sim.py` |
| Outline | about 2:1 at 52% | core 2,970.24 x 1,485.54 um (2.00:1), die 3,000.96 x 1,515.78 um | `scripts/check_floorplan.py` |
| Spares | about 1%, 150 um | 924 cells (1.09%), farthest cell 133 um, before the ECO took 11 | same |
| Size | about 62,000 logic cells at L = 2 (ceiling 64,000) | 61,778 logic cells (frozen design 61,915) | `size` |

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
| `tb/` | Self-checking top-level bench, twelve runs; the timed gate bench of the register port's resets and its cell models |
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
| `make ci` | Model tests, the clock report's judgement on small record files (`scripts/tests`), sign-off lock to mutants, the bench from random power-up states, the timed simulation of the register port's resets, the strict antenna check's self-test, flow through global placement, early sign-off, floorplan check (the test command; `.ci/run` calls it) |
| `make place`, `make cts`, `make clock-size`, `make grt-repair`, `make route`, `make eco`, `make final`, `make fill` | Flow stages, each redone when its inputs' content changes |
| `make signoff` | Sign-off of the frozen design with the whole-pass power run and the project's own checks (floorplan, scan shift, reset, clock report, current density, timing with the fill) and the layout pictures; beside it the pass-cap ECO is built (`eco-build`: patched tree, netlist, ECO database), the strict antenna check runs on both GDS, and the ECO is then signed off with its own checks (`eco-sign`); then the hand-off views |
| `make scan-sim`, `make reset-sim`, `make clock-report`, `make antenna-strict` | One own check at a time |
| `make clock-trunk` | Arrivals along the clock trunk, at each tap and at the latest registers with the cells above them, at the slow corner of sign-off's extraction of the final database, once sign-off has run (`scripts/clock_trunk.tcl`); a reading, not a check |
| `make antenna-selftest` | The strict antenna check on three small layouts, one of which must pass and two fail (`scripts/antenna_strict.py --selftest`) |
| `make random-start` | The bench's early and workload runs from eight random power-up states each, with the design's assertions on (`scripts/random_start_bench.py`) |
| `make port-reset-sim` | Timed gate simulation of the register port, its register file and the reset synchronizers, with each reset landing at 48 points of a clock cycle (`scripts/port_reset_sim.py`) |
| `make views` | Hand-off views of the ECO database into `build/views` (GDS, netlists, LEF, Liberty and SPEF at each corner, SDC, reports), after `make signoff` |
| `python3 model/gen_cases.py` | Writes the bench cases |
| `python3 model/cycles.py --check` | Cycle model and latency margin |

`build/` holds every result and is not committed.
