# ==============================================================================
# config.mk
# ORFS settings for pusch on IHP SG13G2
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
DESIGN_JSON ?= design.json

export PLATFORM             = ihp-sg13g2
export DESIGN_NAME          := $(shell /usr/bin/python3 flow/sources.py top $(DESIGN_JSON))
export DESIGN_NICKNAME      = pusch
export VERILOG_FILES        := $(shell /usr/bin/python3 flow/sources.py files $(DESIGN_JSON))
export VERILOG_INCLUDE_DIRS := $(shell /usr/bin/python3 flow/sources.py inc $(DESIGN_JSON))
export SDC_FILE             = constraints/impl.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# SRAM views come from the PDK. The platform's copy of the 512x64 Liberty gives
# its outputs a maximum capacitance in farads, which stops the resizer.
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
         RM_IHPSG13_1P_512x32_c2_bm_bist \
         RM_IHPSG13_1P_512x16_c2_bm_bist \
         RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_HOME  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macro_view = $(SRAM_HOME)/$(1)/$(2)

export ADDITIONAL_LEFS      = $(foreach m,$(MACROS),$(call macro_view,lef,$(m).lef))
export ADDITIONAL_GDS       = $(foreach m,$(MACROS),$(call macro_view,gds,$(m).gds))
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(call macro_view,lib,$(m)_slow_1p08V_125C.lib))
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(call macro_view,lib,$(m)_fast_1p32V_m55C.lib))
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(MACROS),$(call macro_view,lib,$(m)_typ_1p20V_25C.lib))
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Setup is judged at the slow corner and hold at both, so the flow repairs
# against both and synthesis maps against the slow one.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Signal wires stay on Metal2 to Metal5 and reach the cell pins on Metal1.
# TopMetal1 carries only the grid, and TopMetal2 is left to the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Estimates before extraction use wire RC fitted to a routed run's extraction
# (runs/rc_calibration.rst) in place of the platform's.
export LAYER_PARASITICS_FILE = flow/wire_rc.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
include flow/synth.mk flow/floorplan.mk flow/place.mk flow/clock.mk flow/route.mk
