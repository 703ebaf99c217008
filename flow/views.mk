# ==============================================================================
# views.mk
# Hand-off views of the final database
# ==============================================================================
# The views are taken from the ECO database's filled layout and from its
# sign-off run, so make eco-signoff must have run first. A missing input stops
# the target.

VIEWS         := build/views
VIEWS_RESULTS := $(ECO_RESULTS)
SIGNOFF_DIR   := $(ECO_SIGNOFF)
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES   := func shift

STDCELL_LIBS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PHYSICAL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 \
                 sg13g2_decap_4 sg13g2_decap_8

# The SRAM views are characterized at -55 C for the fast corner.
sram_corner = $(subst m40C,m55C,$(1))

VIEWS_FILES = $(VIEWS)/gds/pusch.gds \
              $(VIEWS)/lef/pusch.lef \
              $(VIEWS)/verilog/pusch.v \
              $(VIEWS)/verilog/pusch_supply.v \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/lib/pusch_$(corner).lib) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spef/pusch_$(corner).spef) \
              $(VIEWS)/sdc/constraints/func.sdc \
              $(VIEWS)/sdc/constraints/shift.sdc \
              $(VIEWS)/sdc/constraints/pusch.sdc \
              $(foreach mode,$(VIEWS_MODES),$(VIEWS)/sdc/resolved/$(mode).sdc) \
              $(VIEWS)/reports/signoff.json

.PHONY: views views-reports
views: $(VIEWS_FILES) views-reports

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
$(VIEWS)/gds/pusch.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------
$(VIEWS)/lef/pusch.lef $(VIEWS)/verilog/pusch.v $(VIEWS)/verilog/pusch_supply.v &: \
        $(VIEWS_RESULTS)/6_final.odb flow/views_abstract.tcl
	@mkdir -p $(VIEWS)/lef $(VIEWS)/verilog $(VIEWS)/work
	VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb \
	VIEWS_LEF=$(VIEWS)/lef/pusch.lef \
	VIEWS_NETLIST=$(VIEWS)/verilog/pusch.v \
	VIEWS_NETLIST_SUPPLY=$(VIEWS)/verilog/pusch_supply.v \
	VIEWS_PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	openroad -exit -no_init flow/views_abstract.tcl > $(VIEWS)/work/abstract.log 2>&1

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------
# The model is written from the functional constraints without their driving
# cell, because write_timing_model counts the clock port's driver into every arc.
$(VIEWS)/work/func_undriven.sdc $(VIEWS)/work/pusch_undriven.sdc &: constraints/func.sdc constraints/pusch.sdc
	@mkdir -p $(VIEWS)/work
	sed -e '/^ *set_driving_cell/d' constraints/pusch.sdc > $(VIEWS)/work/pusch_undriven.sdc
	sed -e 's|constraints/pusch.sdc|$(VIEWS)/work/pusch_undriven.sdc|' constraints/func.sdc \
	    > $(VIEWS)/work/func_undriven.sdc
	! grep -n set_driving_cell $(VIEWS)/work/func_undriven.sdc $(VIEWS)/work/pusch_undriven.sdc

$(VIEWS)/lib/pusch_%.lib: $(VIEWS_RESULTS)/6_final.odb $(SIGNOFF_DIR)/parasitics/%.spef \
        $(VIEWS)/work/func_undriven.sdc flow/views_timing.tcl
	@mkdir -p $(@D)
	VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb \
	VIEWS_CORNER=$* \
	VIEWS_STDCELL_LIB=$(STDCELL_LIBS)/sg13g2_stdcell_$*.lib \
	VIEWS_SRAM_LIBS=$(SRAM_LIBS) \
	VIEWS_SRAM_CORNER=$(call sram_corner,$*) \
	VIEWS_SPEF=$(SIGNOFF_DIR)/parasitics/$*.spef \
	VIEWS_SDC=$(VIEWS)/work/func_undriven.sdc \
	VIEWS_LIB=$@ \
	openroad -exit -no_init flow/views_timing.tcl > $(VIEWS)/work/lib_$*.log 2>&1

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
$(VIEWS)/spef/pusch_%.spef: $(SIGNOFF_DIR)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sdc/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Sign-off writes each mode's constraints with the port budgets resolved to
# reference pins, so these stand without the sign-off helper.
$(VIEWS)/sdc/resolved/%.sdc: $(SIGNOFF_DIR)/timing/%/slow_1p08V_125C/effective.sdc
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
TIMING_REPORTS = setup hold max_slew max_capacitance max_fanout

$(VIEWS)/reports/signoff.json: $(SIGNOFF_DIR)/report.json
	@mkdir -p $(@D)
	cp $< $@

views-reports:
	@mkdir -p $(VIEWS)/reports/ir $(VIEWS)/reports/current_density
	for mode in $(VIEWS_MODES); do \
	    for corner in $(VIEWS_CORNERS); do \
	        mkdir -p $(VIEWS)/reports/timing/$$mode/$$corner && \
	        for report in $(TIMING_REPORTS); do \
	            cp $(SIGNOFF_DIR)/timing/$$mode/$$corner/$$report.rpt $(VIEWS)/reports/timing/$$mode/$$corner/ || exit 1; \
	        done; \
	    done; \
	done
	cp $(SIGNOFF_DIR)/ir/VDD.log $(SIGNOFF_DIR)/ir/VSS.log $(VIEWS)/reports/ir/
	cp build/current_density/eco/current_density.txt build/current_density/eco/current_density.json \
	    $(VIEWS)/reports/current_density/
