# ==============================================================================
# keep_register_names.tcl
# Register arrays mapped before synthesis, for sign-off naming
# ==============================================================================
# Arrays of registers become flip-flops here, one word at a time, so that each
# keeps the RTL index (natural_set[1][54]). Left to the memory passes, words
# are joined into wide ports and renumbered from zero.
# The pass is called through yosys because Tcl's own proc shadows it.
yosys proc
memory_collect
memory_map
