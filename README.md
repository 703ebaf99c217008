# Onehunga-PUSCH

Onehunga-PUSCH (`pusch`) is an iterative NB-IoT PUSCH receiver block for IHP
SG13G2 at 122.88 MHz. It stores a window of up to 24 slots from two antennas
in four sample memories, estimates the channel and the frequency offset,
combines and despreads the data, and runs a four-iteration max-log-MAP turbo
decoder. When the CRC fails it re-encodes the decoded block and estimates
again from it, for up to three passes. It holds twelve SRAM macros and two
element lanes.

![Placed cells by unit (run R10)](runs/pusch_units.png)

The picture shows run R10's layout with the standard cells coloured by unit
and the macros labelled (`scripts/unit_picture.py`): the sample and
reference memories along the north edge, sample and LLR memories along the
south edge, and the decoder's four memories as an island in the east half.
Data flows from the input stream on the west edge through the lanes,
estimator and combiner to the decoder and the output stream on the east
edge. `runs/pusch_final.png` shows the same routed database with decap and
fill.

## Status

The latest release is 1.2, built by run R9 (`runs/r9.rst`): a fresh
clone of commit 5cbb3c6, with an empty `build/` and no lock to compare, ran
`make signoff NUM_CORES=14` once, without a restart (5 h 51 min). It built
the frozen design to the filled GDS, signed it off, built and signed off
the pass-cap ECO with its own configuration (`signoff/pusch_eco.toml`), ran
the project's own checks on both and wrote the hand-off views. Release 1.2
holds the RTL change that makes the register port and the self-test start
keep their rules at any timing of a reset (plan 10.6, third change). R9
reproduced run R8 (`runs/r8.rst`) byte for byte, database by database. R8
was the first layout of that change, and its records give the fixes that
the pass-cap ECO script needed on it (76fc673, 28ab3ba, 18ed471). Release
1.1 (commit 5add90f, run R6) is described in `runs/r6.rst`.

Since release 1.2, every SRAM input and every gate that an SRAM output
drives has an antenna diode of its own, and `scripts/antenna_strict.py`
checks each filled GDS with the kit's antenna deck in a stricter form,
which counts a diode or a driver only from the metal layer that joins it
(plan 10.5.3). The flow's `check_antennas` and sign-off's `antenna` check
judge an SRAM pin by its LEF and do not see the SRAM's own wiring. Run R10
(`runs/r10.rst`) is the first layout of that change. Its frozen design ends in SIGNOFF OPEN with
`drc` open on TM2.c alone and 28 checks passed, among them slack (setup
+0.215 ns at the slow corner, hold +0.097 ns at the fast corner; +0.146 and
+0.097 ns with the fill), electrical, antenna, routing, LVS, IR drop and
the gate simulations. The strict antenna check on its filled GDS finds no
SRAM pin and no gate that an SRAM drives over the limit, but two nets of
standard cells, at ratios of 216.8 and 200.8 against 200 (a listed miss).
The pass-cap ECO of R10 has been built, but its sign-off and the views have
not run. R10 is not a release, and the table below gives release 1.2's figures.

**The block is not signed off.** Both databases end in SIGNOFF OPEN with
`drc` open on TM2.c alone: the frozen design with 27 checks passed, and the
pass-cap ECO database with 28. Setup and hold are met in both modes at
every corner, without the metal fill in sign-off and with it in
`scripts/fill_timing.py`. Slew, capacitance and fanout, the netlists
against the RTL, LVS, routing, antennas, IR drop, clock slew, the bench and
the gate simulations, the capped run on the ECO's final netlist included,
pass. What is left:

- TM2.c, the TopMetal2 global density. TopMetal2 belongs to the chip,
  which draws and fills it over the block, so the block leaves it empty.
  Its rows in `signoff/pending` are the only ones under `drc`, and they
  name that rule alone.
- The clock report (fourth attempt, a tree balanced by design): register
  skew 0.455 ns (slow) and 0.240 ns (fast) against 0.35 and 0.20 ns, and
  insertion delay 2.467 ns against 2.20 ns at the slow corner, on both
  databases. The trunk's east half reaches its taps up to 0.27 ns after the
  west half, because its branches route around the decoder's macros (R7's
  reading, plan 10.4.5).
- The strict antenna check (`scripts/antenna_strict.py`) on R10's filled
  GDS: the input of `place30852` on `turbo_decoder.extrinsic0.bist_addr_q[8]`
  at a ratio of 216.8 from Metal2 up, and a gate of
  `llr_store.llr0.din_q[18]` at 200.8 from Metal4 up, against 200. Both nets
  pass the flow's `check_antennas` and sign-off's `antenna` check.
- Timing with the metal fill: sign-off's extraction leaves out fill held
  in the database, so it cannot time the GDS as drawn (a 'tool:' row,
  tried again on R8 with the same result), and `scripts/fill_timing.py`
  stands in. On R9 it passes on both databases.

The RTL was frozen at commit 7316bdc. Three changes followed, each with a
report's or a test's reason (plan 10.6): 399 registers that hold a
constant or are never read were removed; after release 1.1 the output
stream got a register slice and the estimator's sweep a registered
reference, with R6's timing with the fill as reason; and the register port,
the register file and the self-test start got the reset and arbitration
change that R8 and R9 lay out. The core is 2,970.24 x 1,485.54 um (4.412 mm2) and
the die 3,000.96 x 1,515.78 um (4.549 mm2), the outline that 52%
utilization gave, taken from `PUSCH_CORE_SIZE` in `flow/floorplan.mk`.

The pass cap (CONTROL bit 1) is specified in plan 8.3 and interface 5.2 to
6.3, reviewed in `doc/design_review.rst` section 5, and written as a patch
in `eco/`. The metal-only ECO (`flow/eco_pass_cap.tcl`) took ten spare cells
on R7's database and eleven on R8's. Chip integration is described in
`doc/integration.rst`, whose section 1.5 gives release 1.2's figures and
the clock tree paths of its timing models.

The following table compares the targets with release 1.2's pass-cap ECO
database (run R9), from which the hand-off views were written. Where the frozen
design differs, its figure is given too. Sign-off times the database, which
holds no metal fill, so the timing of the GDS with its fill comes from
`scripts/fill_timing.py`, with the fill taken as grounded (an upper bound).
Release 1.1's figures (R6) are in `runs/r6.rst`.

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
| Antenna | ratio at most 200 | pass | `antenna` |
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

### Changes in release 1.2

Release 1.2 holds the following changes over release 1.1. R7 was the
first whole run of those up to 42fc7aa, R8 the first layout of them all,
and R9 the run of record.

- Timing with the metal fill (`scripts/fill_timing.py`, plan 10.5.2) runs
  in `make signoff` on both designs. It times every endpoint in both modes
  at both corners with the fill of the final GDS taken as grounded, and
  fails on a negative slack.
- The fill is drawn to 37% global and 27% per window instead of to the
  most the rules allow, farthest from the wires first, and clear of the
  wires of timing-critical nets (plan 10.5.1). On R7 the fill took
  0.016 ns from the worst setup path (R6: 0.286 ns with the old fill).
- The output stream has a register slice and the estimator registers its
  reference before the conjugate (plan 10.6).
- The placement and global-route estimates count the fill's capacitance,
  and setup repair's chains of small rebuffer cells are removed (plan
  10.5).
- The clock tree is balanced by design: an H-tree trunk from the clock pin
  to 32 taps on the default wire rule, each group of registers behind one
  cell at its nearest tap, and macro branches from the feed (plan 10.4).
  With the double-width rule of trial T2 the repair stage's rerouting had
  left 38 trunk nets open (`runs/t2.rst`).
- `make signoff` no longer runs a lock comparison in the ECO's sign-off,
  which failed in a checkout without a lock.
- After R7: the fill keeps each pass's boxes apart by the fill space and
  stops on any pair closer than that (986c711), and the spare groups cover
  every free part of the core (9d7a3a6). On R8 the fill has no M4Fil.b
  marker and the farthest cell stands 133 um from a spare group.
- The register file and the `clk` side of the register port take both
  resets on a `clk` edge, core values reach the register file only through
  flip-flops, the port reset's level is sampled once, and a start refused
  against a waiting RESET word leaves the input stream open (plan 10.6,
  interface 6). The bench's self-test run tests the refused start, `make
  random-start` runs the bench from random power-up states with the
  assertions on, and `make port-reset-sim` lands each reset at 48 points of
  a clock cycle in a timed gate simulation of the port; each of these
  failed on the RTL before the change and passes on it (`runs/r8.rst`,
  section 9).
- The pass-cap ECO finds its address decode and write among products of up
  to three nets, below the fanout limit (76fc673, 28ab3ba), and stops when
  the load of `crc_ok` that it would take for the READ exit also reaches
  `crc_ok`'s own next value (00900a3), unless that load is an inverter
  whose own loads split into the two paths, which then take the cap apart
  (18ed471).
- The interface specification states nine bounds and rules that it had
  left open, among them the access time (at most 12 `clk_reg` cycles), the
  self-test length (28,285 `clk` cycles) and what a host does with a
  request held through a port reset.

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
| `make antenna-selftest` | The strict antenna check on three small layouts, one of which must pass and two fail (`scripts/antenna_strict.py --selftest`) |
| `make random-start` | The bench's early and workload runs from eight random power-up states each, with the design's assertions on (`scripts/random_start_bench.py`) |
| `make port-reset-sim` | Timed gate simulation of the register port, its register file and the reset synchronizers, with each reset landing at 48 points of a clock cycle (`scripts/port_reset_sim.py`) |
| `make views` | Hand-off views of the ECO database into `build/views` (GDS, netlists, LEF, Liberty and SPEF at each corner, SDC, reports), after `make signoff` |
| `python3 model/gen_cases.py` | Writes the bench cases |
| `python3 model/cycles.py --check` | Cycle model and latency margin |

`build/` holds every result and is not committed.
