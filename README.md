# Onehunga-PUSCH

Onehunga-PUSCH (`pusch`) is an iterative NB-IoT PUSCH receiver block for IHP
SG13G2 at 122.88 MHz. It stores a window of up to 24 slots from two antennas
in four sample memories, estimates the channel and the frequency offset,
combines and despreads the data, and runs a four-iteration max-log-MAP turbo
decoder. When the CRC fails it re-encodes the decoded block and estimates
again from it, for up to three passes. It holds twelve SRAM macros and two
element lanes.

![Placed cells by unit (run R7)](runs/pusch_units.png)

The picture shows run R7's layout with the standard cells coloured by unit
and the macros labelled (`scripts/unit_picture.py`): the sample and
reference memories along the north edge, sample and LLR memories along the
south edge, and the decoder's four memories as an island in the east half.
Data flows from the input stream on the west edge through the lanes,
estimator and combiner to the decoder and the output stream on the east
edge. `runs/pusch_final.png` shows the same routed database with decap and
fill.

## Status

The latest release is 1.1, commit 5add90f, built by run R6
(`runs/r6.rst`). The main branch has moved on since. Its latest whole run
is R7 (`runs/r7.rst`): a fresh clone of commit 42fc7aa, with an empty
`build/` and no lock to compare, ran `make signoff NUM_CORES=14` once,
without a restart, in 3 h 21 min (largest process 14.3 GB). That command
builds the frozen design to GDS, signs it off, applies the pass-cap ECO to
its final database and signs that off with its own configuration
(`signoff/pusch_eco.toml`), runs the project's own checks on both, and
writes the hand-off views from the ECO database. In R7 the ECO's sign-off
was stopped by the out-of-memory killer, because a DRC run of the fixed fill
shared the machine, and it was run again alone (`runs/r7.rst`, section 8).

R7 is not a release. Its fill broke the Metal4 fill spacing at one place,
one clock buffer stood outside the spare cells' reach, and the clock tree
misses its skew. The first two are fixed on the main branch since
(986c711, 9d7a3a6) and have not yet been through a whole run, so release
1.2 waits for the next one.

**The block is not signed off.** The ECO database's sign-off ends in
SIGNOFF OPEN with 28 checks passed and `drc` open on TM2.c alone. The
frozen design's ends in SIGNOFF OPEN with 27 passed and `drc` open on TM2.c
and on the two M4Fil.b markers of its fill. Setup and hold are met in both
modes at every corner, without the metal fill in sign-off and with it in
`scripts/fill_timing.py`. Slew, capacitance and fanout, the netlist against
the RTL, LVS, routing, antennas, IR drop, clock slew, the bench and the
gate simulations pass. What is left:

- TM2.c, the TopMetal2 global density. TopMetal2 belongs to the chip,
  which draws and fills it over the block, so the block leaves it empty.
  Its rows in `signoff/pending` are the only ones under `drc`, and they
  name that rule alone.
- M4Fil.b, two markers of the Metal4 fill spacing in R7's GDS, where two
  fill rectangles of one site stand 0.41 um apart. It stood under the
  pending row of TM2.c, which then named every DRC item. The fill now keeps
  its boxes apart and stops on any pair that is not (986c711). Sign-off's
  DRC of R7's layout with the fixed fill, stopped before its last deck
  ended, found TM2.c alone in the nine decks that ended, M4Fil.b's among
  them.
- Spare reach: a clock buffer of tap 1 stands 161 um from its nearest
  spare group, against 150 um (`scripts/check_floorplan.py`). The spare
  groups now cover the whole core (9d7a3a6); CI's placement of that commit
  gives 102
  groups, 924 cells (1.15%), and a farthest cell of 133 um.
- The clock report (fourth attempt, a tree balanced by design): register
  skew 0.481 ns (slow) and 0.235 ns (fast) against 0.35 and 0.20 ns, and
  insertion delay 2.469 ns (2.478 ns on the ECO database) against 2.20 ns
  at the slow corner. The trunk's
  east half reaches its taps up to 0.27 ns after the west half, because its
  branches route around the decoder's macros (plan 10.4.5).
- Timing with the metal fill: sign-off's extraction leaves out fill held
  in the database, so it cannot time the GDS as drawn (a 'tool:' row), and
  `scripts/fill_timing.py` stands in. On R7 it passes.

The RTL was frozen at commit 7316bdc. Two changes followed, each with a
report's reason (plan 10.6): 399 registers that hold a constant or are
never read were removed, and, after release 1.1, the output stream got a
register slice and the estimator's sweep a registered reference, with R6's
timing with the fill as reason. The core is 2,970.24 x 1,485.54 um
(4.412 mm2) and the die 3,000.96 x 1,515.78 um (4.549 mm2), the outline
that 52% utilization gave, taken from `PUSCH_CORE_SIZE` in
`flow/floorplan.mk`.

The pass cap (CONTROL bit 1) is specified in plan 8.3 and interface 5.2 to
6.3, reviewed in `doc/design_review.rst` section 5, and written as a patch
in `eco/`. The metal-only ECO (`flow/eco_pass_cap.tcl`) took ten spare cells
and rerouted the 24 nets it touched on R7's database. Chip integration is
described in `doc/integration.rst`, whose section 1.5 gives R7's figures.

The following table compares the targets with the ECO database of run R7.
Where the frozen design differs, its figure is given too. Sign-off times
the database, which holds no metal fill, so the timing of R7's GDS with its
fill comes from `scripts/fill_timing.py`, run in `make signoff` on both
databases with the fill taken as grounded (an upper bound). Release 1.1's
figures (R6) are in `runs/r6.rst`.

| Target | Limit | Measured (run R7) | Check |
|---|---|---|---|
| Core clock, setup | 8.138 ns, slack at least 0 | +0.049 ns at the slow corner (frozen the same), without the metal fill | `slack` |
| Setup with the metal fill | slack at least 0 | +0.032 ns at the slow corner (frozen +0.032 ns), fill taken as grounded | `scripts/fill_timing.py` |
| Hold | slack at least 0 | +0.073 ns at the fast corner (frozen +0.075 ns) without the fill; +0.077 ns with it (frozen +0.079 ns) | `slack`, `scripts/fill_timing.py` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner in both modes; worst slew 0.540 ns against 0.595 ns at a macro input (slow, frozen) | `electrical` |
| Clock slew | 150 ps | 46.3 ps (typical, frozen) | `clocks` |
| Status word latency | 48,000 cycles | 40,078 cycles (workload, three passes) | `bench` |
| Capped status latency | 12,500 cycles | 12,004 cycles | `bench`, goal |
| Decoder-aided pass | about 15,000 cycles | 14,309 cycles | `bench` |
| Bench, gate simulation | every run passes | 16 of 16 on RTL; 24 of 24 on both netlists, BIST of all twelve macros included | `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% and 70% | lines 96.3%, branches 92.7%; mutants 86.7%, control 90.0% | `coverage`, `mutants` |
| Equivalence, netlist against RTL | equal | pass against the patched RTL | `equiv`, `rtl` |
| Frozen layers and placement | unchanged but for spares | pass, 8 of 8 | `frozen` |
| Routing, LVS, grid | clean | pass, 0 of 83,944 nets open | `routing`, `lvs`, `grid` |
| Antenna | ratio at most 200 | pass | `antenna` |
| DRC | clean | TM2.c only (TopMetal2 is the chip's); frozen design also M4Fil.b, two markers of its fill, fixed since | `drc` |
| Static IR drop | 1.6% at the measured power | VDD 0.957%, VSS 0.856% (frozen) | `ir` |
| Power | reported | 97.6 mW in the decoder-aided sweep, 91.6 mW over the whole pass | `power` |
| Current density | 56% of the DC limit at the measured power | Metal5 38.1%, Metal1 rails 26.9% | `scripts/current_density.py` |
| Clock tree | skew 0.35 ns, insertion 2.20 ns, macro lead 0.80 ns (slow) | **skew 0.481 ns, insertion 2.478 ns** (frozen 2.469 ns), every lead met (at least 1.007 ns); fast: **skew 0.235 ns** against 0.20 ns, insertion 1.171 ns (frozen 1.167 ns), leads at least 0.414 ns against 0.35 ns | `scripts/clock_report.py` |
| Scan | full, 8 chains | 8 chains shift clean (10,048 flops) | `scripts/scan_shift_sim.py` |
| Reset | no control output unknown | pass | `scripts/reset_sim.py` |
| Outline | about 2:1 at 52% | core 2,970.24 x 1,485.54 um (2.00:1), die 3,000.96 x 1,515.78 um | `scripts/check_floorplan.py` |
| Spares | about 1%, 150 um | 879 cells (1.04%), **farthest cell 161 um** (frozen) | same |
| Size | about 62,000 logic cells at L = 2 (ceiling 64,000) | 61,878 logic cells | `size` |

The constraints set no slew limit on clock paths, so no clock-pin slew
script runs. The design has one level, which sign-off times flat, so no flat
timing script is needed. The design is about twice the first planned size of
32,000 instances (`runs/lanes.rst`).

### Since release 1.1

The following changes have landed since release 1.1. R7 is the first whole
run of those up to 42fc7aa; the last two have had no whole run.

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
  every free part of the core (9d7a3a6).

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
| `make ci` | Model tests, sign-off lock to mutants, the bench from random power-up states, the timed simulation of the register port's resets, flow through global placement, early sign-off, floorplan check (the test command; `.ci/run` calls it) |
| `make place`, `make cts`, `make grt-repair`, `make route`, `make eco`, `make final`, `make fill` | Flow stages, each redone when its inputs' content changes |
| `make signoff` | Sign-off of the frozen design with the whole-pass power run and the project's own checks (floorplan, scan shift, reset, clock report, current density, timing with the fill) and the layout pictures; beside it the pass-cap ECO is built (`eco-build`: patched tree, netlist, ECO database), and after it signed off with its own checks (`eco-sign`); then the hand-off views |
| `make scan-sim`, `make reset-sim`, `make clock-report` | One own check at a time |
| `make random-start` | The bench's early and workload runs from eight random power-up states each, with the design's assertions on (`scripts/random_start_bench.py`) |
| `make port-reset-sim` | Timed gate simulation of the register port, its register file and the reset synchronizers, with each reset landing at 48 points of a clock cycle (`scripts/port_reset_sim.py`) |
| `make views` | Hand-off views of the ECO database into `build/views` (GDS, netlists, LEF, Liberty and SPEF at each corner, SDC, reports), after `make signoff` |
| `python3 model/gen_cases.py` | Writes the bench cases |
| `python3 model/cycles.py --check` | Cycle model and latency margin |

`build/` holds every result and is not committed.
