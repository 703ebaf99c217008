# Onehunga-PUSCH: the specification's limits for the pusch level

kind = "block"
kit  = "ihp-sg13g2"

# Planned size about 32,000 instances; a ceiling of twice that
cells = 64000

[limits]
# 2% per rail at 1.25 times the decoder-aided pass power; static drop
# scales with current, so 2% / 1.25 at the measured power
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# Clocks: functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

# Clocks: scan shift at 25 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Input stream: the sample store is across the die
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Output stream: the MAC buffer abuts
[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Register port
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Scan shift: 40% of the shift period on each side
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 16.0]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Status word within 48,000 cycles of a window's last element
[[goal]]
figure = "bench_max_status_latency_cycles"
max    = 48000

# Outline fixed at RTL freeze: die 3,000.96 x 1,515.78 um from 52% starting
# utilization, about twice as long west to east as it is tall
[[goal]]
figure = "die_area_um2"
min    = 4548000
max    = 4549000
