# ==============================================================================
# views_timing.tcl
# Liberty timing model of the block, one corner
# ==============================================================================
# Run by flow/views.mk under openroad -exit. Each corner gets a session of its
# own, because with several corners loaded a fast model can take the slow
# corner's clock to output.

read_db $::env(VIEWS_ODB)

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
read_liberty $::env(VIEWS_STDCELL_LIB)

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    lappend macro_masters $master
  }
}
foreach master [lsort -unique $macro_masters] {
  read_liberty [file join $::env(VIEWS_SRAM_LIBS) ${master}_$::env(VIEWS_SRAM_CORNER).lib]
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max
report_worst_slack -min

# The chip applies its own derate to the model's arcs, so the block's derate is
# removed here to avoid counting it twice.
unset_timing_derate

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
write_timing_model -library_name pusch_$::env(VIEWS_CORNER) -cell_name pusch $::env(VIEWS_LIB)
