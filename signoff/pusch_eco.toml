# ==============================================================================
# pusch_eco.toml
# Sign-off configuration of the pass-cap ECO
# ==============================================================================
# Run from the patched tree (make eco-tree), so design.json is the patched one,
# with the pass_cap bench run.
include  = "signoff/pusch.limits.toml"
design   = "design.json"
patience = 3

# The power window is the decoder-aided estimation sweep. The whole pass is
# measured beside it with -D power_from=da_pass_start_ns -D power_to=da_pass_end_ns.
[vars]
power_from = "da_sweep_start_ns"
power_to   = "da_sweep_end_ns"

# ------------------------------------------------------------------------------
# ECO database
# ------------------------------------------------------------------------------
# make eco-synth writes the patched RTL's netlist, and make eco-db and
# eco-final the ECO database and its stream, all in the eco variant.
[files]
synth = "build/flow/results/ihp-sg13g2/pusch/eco/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/pusch/eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/pusch/eco/6_final.gds"

# Only the spare cells that take the pass cap are rewired, and two of their
# flip-flops now carry the names of the RTL registers.
[frozen]
start  = "build/flow/results/ihp-sg13g2/pusch/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
except = ["spare_g*", "registers.pass_cap*", "registers.set_pass_cap*"]
reason = "the spare flip-flops and gates that take the pass cap, rewired in metal"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ------------------------------------------------------------------------------
# The stream and register ports keep their functional budgets while shifting.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# In operation the scan ports are cut by false paths, so only their driver and
# load are given.
[[timing.port]]
name   = "scan_in*"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name    = "scan_out*"
modes   = ["func"]
load_ff = 10

# Clocks, resets and test pins are driven like the data pins.
[[timing.port]]
name   = "clk*"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst*"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_4"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The Liberty views are the PDK's, as in the flow. The platform's copy of the
# 512x64 view gives its outputs a maximum capacitance in farads.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement and drive scan_out, which the RTL ties low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 23, so these bits of a write are ignored"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["register_port.xreq", "register_port.xack"]
reason = "four-phase request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["register_port.acc_addr", "register_port.acc_wdata", "register_port.acc_we"]
reason = "held address, data and direction are stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["register_port.xrdata"]
to     = ["register_port.reg_rdata"]
reason = "read data is loaded before the acknowledge and sampled only after it is synchronized"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rst_reg_n"]
modes  = ["shift"]
reason = "test_mode takes each reset around its synchronizer, and the tester holds both resets while shifting"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The heaviest load is the estimation sweep of a decoder-aided pass. The five
# taps per rail are written by flow/power_sources.py from the placed grid.
[power]
mode    = "func"
from_ns = "$power_from"
to_ns   = "$power_to"

[power.sources]
VDD = [["TopMetal1", 510.360, 1513.280], ["TopMetal1", 1510.360, 1513.280], ["TopMetal1", 2510.360, 1513.280], ["TopMetal1", 760.360, 2.500], ["TopMetal1", 2260.360, 2.500]]
VSS = [["TopMetal1", 485.360, 1513.280], ["TopMetal1", 1485.360, 1513.280], ["TopMetal1", 2485.360, 1513.280], ["TopMetal1", 735.360, 2.500], ["TopMetal1", 2235.360, 2.500]]

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------
# A capped window sends its status word within 12,500 cycles of its last element
[[goal]]
figure = "bench_max_capped_status_latency_cycles"
max    = 12500
