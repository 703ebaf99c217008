# ==============================================================================
# Makefile
# Implementation flow and checks for pusch
# ==============================================================================
# Every result goes under build/. A stage runs again when the content of its
# inputs changes (flow/stamp.py keeps a key for each), and then every stage
# after it runs too.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := final

FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
DESIGN_JSON ?= design.json
NUM_CORES   ?= 4
PYTHON      ?= /usr/bin/python3
PYTHON_EXE  ?= python3
export FLOW_HOME PDK_ROOT DESIGN_JSON

WORK    := build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/pusch/base
LOGS    := $(WORK)/logs/ihp-sg13g2/pusch/base
STAMPS  := build/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)
STAMP = $(PYTHON) flow/stamp.py

# ------------------------------------------------------------------------------
# Inputs of each stage
# ------------------------------------------------------------------------------
design_field = $(shell $(PYTHON) flow/sources.py $(1) $(DESIGN_JSON) 2>/dev/null)
RTL_FILES     = $(DESIGN_JSON) $(call design_field,files) \
                $(foreach dir,$(call design_field,inc),$(sort $(wildcard $(dir)/*)))
TOOL_VERSIONS = $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
SDC_FILES     = constraints/impl.sdc constraints/pusch.sdc /opt/signoff/sdc.tcl
SETUP_FILES   = flow/config.mk flow/sources.py

NETLIST_INPUTS   = $(RTL_FILES) $(SETUP_FILES) flow/synth.mk flow/keep_register_names.tcl
SYNTH_INPUTS     = $(STAMPS)/netlist.done $(SDC_FILES)
FLOORPLAN_INPUTS = $(STAMPS)/synth.done flow/wire_rc.tcl flow/fill_allowance.tcl flow/floorplan.mk flow/setup.tcl flow/outline.tcl flow/tracks.tcl \
                   flow/fastroute.tcl flow/scan_replace.tcl flow/pins.tcl flow/macros.tcl \
                   flow/rows.tcl flow/pdn.tcl flow/taps.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.done flow/place.mk flow/global_place.tcl \
                   flow/spares.tcl flow/scan_stitch.tcl
DETAIL_INPUTS    = $(STAMPS)/place.done
CTS_INPUTS       = $(STAMPS)/detail.done flow/clock.mk flow/clock_pre.tcl flow/clock.tcl flow/clock_fanout.tcl \
                   flow/rebuffer_chains.tcl $(SDC_FILES)
CLOCK_SIZE_INPUTS = $(STAMPS)/cts.done flow/clock_size.tcl flow/clock_balance.tcl flow/clock_hold.tcl \
                    flow/fastroute.tcl
GRT_REPAIR_INPUTS = $(STAMPS)/clock_size.done flow/grt_repair.tcl flow/fastroute.tcl flow/rebuffer_chains.tcl \
                    flow/clock_hold.tcl
ROUTE_INPUTS     = $(STAMPS)/grt_repair.done flow/route.mk flow/antennas.tcl flow/decap.tcl \
                   flow/route_diodes.tcl flow/macro_diodes.tcl flow/clock_hold.tcl flow/setup.tcl
ECO_INPUTS       = $(STAMPS)/route.done flow/eco.tcl flow/route_lib.tcl flow/clock_fanout.tcl flow/rebuffer_chains.tcl \
                   flow/macro_diodes.tcl flow/diode_moves.tcl flow/clock_hold.tcl
FINAL_INPUTS     = $(STAMPS)/eco.done flow/names.tcl
FILL_INPUTS      = $(STAMPS)/final.done scripts/metal_fill.py scripts/keep_away.py \
                   constraints/func.sdc constraints/shift.sdc $(SDC_FILES)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
.PHONY: FORCE synth floorplan place cts clock-size grt-repair route eco final fill
synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
clock-size: $(STAMPS)/clock_size.done
grt-repair: $(STAMPS)/grt_repair.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
final:     $(STAMPS)/final.done
fill:      $(STAMPS)/fill.done

# A stage's rule runs the ORFS steps in order, then records the key it ran
# from, which the next stage's key includes.
define stage
$(STAMPS)/$(1).key: $(filter $(STAMPS)/%,$($(2)_INPUTS)) FORCE
	@$(STAMP) $$@ $$($(2)_INPUTS) --text "$(TOOL_VERSIONS)" --output $(3)

$(STAMPS)/$(1).done: $(STAMPS)/$(1).key
	@echo "== $(1)"
	@mkdir -p $(LOGS)
	@start=$$$$(date +%s) && \
	$(ORFS) $(4) && \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> build/stage_times.txt
	cp $$< $$@
endef

$(eval $(call stage,netlist,NETLIST,$(RESULTS)/1_2_yosys.v,\
    do-yosys-canonicalize do-yosys))
$(eval $(call stage,synth,SYNTH,$(RESULTS)/1_synth.odb,\
    do-1_synth))
$(eval $(call stage,floorplan,FLOORPLAN,$(RESULTS)/2_floorplan.odb,\
    do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,place,PLACE,$(RESULTS)/3_3_place_gp.odb,\
    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,detail,DETAIL,$(RESULTS)/3_place.odb,\
    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,cts,CTS,$(RESULTS)/4_cts.odb,\
    do-4_1_cts do-4_cts))
$(eval $(call stage,clock_size,CLOCK_SIZE,$(RESULTS)/4_1_clock_size.odb,\
    run RUN_SCRIPT=flow/clock_size.tcl RUN_LOG_NAME_STEM=4_1_clock_size))
# The repair on global-route parasitics writes the repaired placement back as
# 4_cts.odb, which the route stage routes afresh.
$(eval $(call stage,grt_repair,GRT_REPAIR,$(RESULTS)/4_2_grt_repair.odb,\
    run RUN_SCRIPT=flow/grt_repair.tcl RUN_LOG_NAME_STEM=4_2_grt_repair))
$(eval $(call stage,route,ROUTE,$(RESULTS)/5_route.odb,\
    do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,eco,ECO,$(RESULTS)/6_1_fill.odb,\
    run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco))
$(eval $(call stage,final,FINAL,$(RESULTS)/6_1_merged.gds,\
    run RUN_SCRIPT=flow/names.tcl RUN_LOG_NAME_STEM=6_0_names \
    do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))

# Metal fill goes into the stream, on the filler datatypes, so the database
# and its extraction stay as routed. The wires of timing-critical nets, from
# the final database's own timing, are kept clear of it.
$(STAMPS)/fill.key: $(STAMPS)/final.done FORCE
	@$(STAMP) $@ $(FILL_INPUTS) --text "$(TOOL_VERSIONS)" --output $(RESULTS)/6_final.gds

$(STAMPS)/fill.done: $(STAMPS)/fill.key
	@echo "== fill"
	@start=$$(date +%s) && \
	$(PYTHON_EXE) scripts/keep_away.py --jobs $(NUM_CORES) $(RESULTS) $(RESULTS)/keep_away.txt \
	    > $(LOGS)/6_2_keep_away.log && \
	$(PYTHON_EXE) scripts/metal_fill.py --threads $(NUM_CORES) --keep-away $(RESULTS)/keep_away.txt \
	    $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds | tee $(LOGS)/6_3_metal_fill.log && \
	echo "fill $$(( $$(date +%s) - start )) s" >> build/stage_times.txt
	cp $< $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
.PHONY: check-floorplan early power-sources signoff ci clean

check-floorplan: $(STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py --results $(RESULTS)

early: $(STAMPS)/place.done
	signoff run signoff/pusch.toml -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb

# The taps move with the outline. This copies them into the sign-off
# configuration, and check-floorplan fails until it has been run.
power-sources: $(STAMPS)/floorplan.done
	$(PYTHON) flow/power_sources.py $(RESULTS)/power_taps.json signoff/pusch.toml

# Sign-off, then the project's own checks of what sign-off does not measure.
# The pass power run measures the whole decoder-aided pass beside the
# estimation sweep that the main run judges.
FINAL_NETLIST := $(RESULTS)/6_final.v
CLOCK_LIMITS  := --min-lead-slow 0.80 --min-lead-fast 0.35 --max-skew-slow 0.35 --max-skew-fast 0.20 \
               --max-insertion-slow 2.20 --max-insertion-fast 1.20
TECH_LEF      := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The ECO is built beside the frozen design's sign-off, each with half the
# cores, and signed off after it. On run R6 the two sign-offs side by side
# ran out of memory on a 47 GB machine, where the ECO's sign-off process held
# 12 GB when it was stopped. The hand-off views follow from the ECO database.
# The strict antenna check of each GDS runs beside them on two threads, and
# the ECO's sign-off then takes its result (--reuse, by content).
STRICT_ANTENNA = $(PYTHON_EXE) scripts/antenna_strict.py
STRICT_ANTENNA_BASE = $(STRICT_ANTENNA) --gds $(RESULTS)/6_final.gds \
    --odb $(RESULTS)/6_final.odb --out build/antenna_strict/base
BASE_JOBS = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))
SIDE_JOBS = $(shell echo $$(( $(NUM_CORES) / 2 > 0 ? $(NUM_CORES) / 2 : 1 )))

signoff: $(STAMPS)/fill.done
	status=0; \
	$(STRICT_ANTENNA_BASE) --threads 2 > build/antenna_strict_base.log 2>&1 & strict=$$!; \
	{ side=0; \
	  $(MAKE) --no-print-directory eco-build ECO_JOBS=$(SIDE_JOBS) || side=1; \
	  $(STRICT_ANTENNA_ECO) --threads 2 || side=1; \
	  exit $$side; } > build/eco_build.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory base-signoff NUM_CORES=$(BASE_JOBS) || status=1; \
	wait $$eco || status=1; \
	wait $$strict || status=1; \
	cat build/eco_build.log build/antenna_strict_base.log; \
	$(MAKE) --no-print-directory eco-sign ECO_JOBS=$(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory eco-record || status=1; \
	$(MAKE) --no-print-directory views NUM_CORES=$(NUM_CORES) || status=1; \
	exit $$status

.PHONY: base-signoff
base-signoff: $(STAMPS)/fill.done
	status=0; \
	signoff run signoff/pusch.toml -j $(NUM_CORES) --record || status=1; \
	signoff run signoff/pusch.toml -j $(NUM_CORES) --only power --out build/signoff/pass_power \
	    -D power_from=da_pass_start_ns -D power_to=da_pass_end_ns || status=1; \
	$(PYTHON) scripts/check_floorplan.py --results $(RESULTS) --final || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --work build/sims/scan_shift || status=1; \
	$(PYTHON) scripts/reset_sim.py --netlist $(FINAL_NETLIST) --work build/sims/reset || status=1; \
	$(PYTHON) scripts/clock_report.py --odb $(RESULTS)/6_final.odb --sdc $(RESULTS)/6_final.sdc \
	    --spef-slow build/signoff/pusch/parasitics/slow_1p08V_125C.spef \
	    --spef-fast build/signoff/pusch/parasitics/fast_1p32V_m40C.spef \
	    $(CLOCK_LIMITS) --out build/clock_report/final || status=1; \
	$(PYTHON) scripts/current_density.py --ir-dir build/signoff/pusch/ir --odb $(RESULTS)/6_final.odb \
	    --lef $(TECH_LEF) --limit-pct 56 --out build/current_density/base || status=1; \
	$(PYTHON) scripts/fill_timing.py --odb $(RESULTS)/6_final.odb --gds $(RESULTS)/6_final.gds \
	    --jobs 4 --out build/fill_timing/base || status=1; \
	$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/6_final.odb runs/pusch_final.png || status=1; \
	$(PYTHON_EXE) scripts/unit_picture.py $(RESULTS)/6_final.odb runs/pusch_units.png || status=1; \
	exit $$status

.PHONY: scan-sim reset-sim clock-report antenna-strict antenna-selftest

scan-sim: $(STAMPS)/final.done
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --work build/sims/scan_shift

reset-sim: $(STAMPS)/final.done
	$(PYTHON) scripts/reset_sim.py --netlist $(FINAL_NETLIST) --work build/sims/reset

# Antenna ratios on the stream, counting a diode or driver only from the metal
# that joins it, and the check's own test on three small layouts
antenna-strict: $(STAMPS)/fill.done
	$(STRICT_ANTENNA_BASE) --threads $(NUM_CORES)

antenna-selftest:
	$(PYTHON_EXE) scripts/antenna_strict.py --selftest --threads 2 --out build/antenna_strict/selftest

clock-report: $(STAMPS)/cts.done
	$(PYTHON) scripts/clock_report.py --odb $(RESULTS)/4_cts.odb --sdc $(RESULTS)/4_cts.sdc \
	    $(CLOCK_LIMITS) --out build/clock_report/cts

# Arrivals along the trunk and below each tap of the final database, on the
# slow corner of sign-off's extraction (a reading, not a check)
SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: clock-trunk
clock-trunk: $(STAMPS)/final.done
	mkdir -p build/clock_trunk
	CLOCK_REPORT_ODB=$(RESULTS)/6_final.odb CLOCK_REPORT_SDC=$(RESULTS)/6_final.sdc \
	CLOCK_REPORT_SPEF=build/signoff/pusch/parasitics/slow_1p08V_125C.spef \
	CLOCK_REPORT_STDCELL_LIB=$(SLOW_LIB) CLOCK_REPORT_SRAM_LIBS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib \
	CLOCK_REPORT_SRAM_CORNER=slow_1p08V_125C CLOCK_TRUNK_OUT=build/clock_trunk/slow.tsv \
	openroad -exit -no_init -threads 1 scripts/clock_trunk.tcl > build/clock_trunk/slow.log 2>&1
	grep -qx end build/clock_trunk/slow.tsv

# The bench from random power-up states, with the design's assertions on
.PHONY: random-start
random-start:
	$(PYTHON) scripts/random_start_bench.py --work build/sims/random_start --jobs $(NUM_CORES)

# Timed gate simulation of the register port's resets
.PHONY: port-reset-sim
port-reset-sim:
	$(PYTHON) scripts/port_reset_sim.py --work build/sims/port_reset --jobs $(NUM_CORES)

# Every part runs even after one fails, so that a landing sees all its faults.
ci:
	status=0; \
	$(PYTHON) -m pytest -q model/tests scripts/tests || status=1; \
	signoff run signoff/pusch.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants || status=1; \
	$(MAKE) --no-print-directory random-start || status=1; \
	$(MAKE) --no-print-directory port-reset-sim || status=1; \
	$(MAKE) --no-print-directory antenna-selftest || status=1; \
	if $(MAKE) --no-print-directory place; then \
	    $(MAKE) --no-print-directory early || status=1; \
	    $(MAKE) --no-print-directory check-floorplan || status=1; \
	else \
	    status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(WORK) $(STAMPS) build/stage_times.txt

# ------------------------------------------------------------------------------
# Hand-off views and the pass-cap change
# ------------------------------------------------------------------------------
include eco/eco.mk flow/views.mk
