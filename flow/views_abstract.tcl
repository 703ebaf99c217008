# ==============================================================================
# views_abstract.tcl
# Abstract LEF and netlists of the final database
# ==============================================================================
# Run by flow/views.mk under openroad -exit, with the paths in the environment.

read_db $::env(VIEWS_ODB)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every layer that carries a shape is obstructed over the whole block, which
# covers Metal1 to TopMetal1 and leaves TopMetal2 to the chip. The supply pins
# are the five TopMetal1 taps of each rail that flow/taps.tcl placed.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The logic netlist leaves out the fill and decap cells, which have no logic.
# The netlist with supplies keeps every cell, for LVS at the chip.
write_verilog -remove_cells $::env(VIEWS_PHYSICAL_CELLS) $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_SUPPLY)
