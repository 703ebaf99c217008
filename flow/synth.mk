# ==============================================================================
# synth.mk
# Synthesis settings
# ==============================================================================
# The area script maps for delay here, and the buffers that ABC adds are
# removed before the floorplan.
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8138
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_REPEATABLE_BUILD = 1

# Flip-flops keep the names and encodings of the RTL, so that the sign-off
# check against the RTL pairs them by name. The FSM pass is left out because it
# recodes state registers and small counters (ingress.packet_state) to one-hot.
export SYNTH_ARGS             = -nofsm
export SYNTH_CANONICALIZE_TCL = flow/keep_register_names.tcl
