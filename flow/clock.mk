# ==============================================================================
# clock.mk
# Clock tree and the repair after it
# ==============================================================================
# The Liberty fanout limit of 8 binds the tree too, and the root needs buffers
# at a fixed distance to meet it. At 250 um the trunk is half as deep as at
# 100 um, for an insertion delay near 2.4 ns at the slow corner.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 250

# Repair waits for clock.tcl, which sources the SDC again once the tree has
# latencies, so that port budgets count from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/clock_pre.tcl
export POST_CTS_TCL           = flow/clock.tcl
export PUSCH_SDC              = constraints/impl.sdc
export SETUP_SLACK_MARGIN     = 0.0
export HOLD_SLACK_MARGIN      = 0.08
