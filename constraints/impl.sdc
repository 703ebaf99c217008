# ==============================================================================
# impl.sdc
# Functional clocks for placement, tree and routing
# ==============================================================================
# test_mode and scan_en are left free here, unlike in either sign-off mode, so
# that timing repair in the flow also sees the shift paths between scan flops.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period  8.138 [get_ports clk]
create_clock -name clk_reg -period 20.000 [get_ports clk_reg]

source constraints/pusch.sdc

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Their setup budgets belong to the 40 ns shift clock and cannot be met at
# the core period, so setup is left to shift mode. Hold stays, with the
# minimum delays of pusch.sdc, so that hold repair covers the chain heads and
# the chain outputs.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
