# ==============================================================================
# floorplan.mk
# Outline, macros, pins, rows and grid
# ==============================================================================
# outline.tcl sets DIE_AREA and CORE_AREA before the floorplan is initialized.
# The core, width and height in um, was frozen with the RTL. Left empty,
# PUSCH_CORE_SIZE gives way to a core sized from the synthesized area.
export PUSCH_UTILIZATION   = 0.52
export PUSCH_CORE_SIZE    ?= 2970.24 1485.54

export PRE_FLOORPLAN_TCL   = flow/outline.tcl
export MAKE_TRACKS         = flow/tracks.tcl
export FASTROUTE_TCL       = flow/fastroute.tcl
export POST_FLOORPLAN_TCL  = flow/scan_replace.tcl
export IO_CONSTRAINTS      = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL         = flow/rows.tcl
export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/taps.tcl
