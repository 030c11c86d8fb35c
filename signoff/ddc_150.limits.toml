# Rainbowfish-DDC 150 MHz grade limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# estimate about 31,000 instances; synthesis may reach 1.5 x this ceiling
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name           = "clk_dec"
modes          = ["func"]
period_ns      = 13.334
uncertainty_ns = [0.05, 0.400]

[[timing.clock]]
name           = "bb_clk"
modes          = ["func"]
period_ns      = 13.334
uncertainty_ns = [0.05, 0.400]

[[timing.clock]]
name           = "clk_adc"
modes          = ["func"]
period_ns      = 6.667
uncertainty_ns = [0.05, 0.200]

[[timing.clock]]
name           = "clk_tx"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# modulator data and hop strobe, west edge
[[timing.port]]
name     = ["adc_data*", "hop_strobe"]
modes    = ["func"]
input_ns = [0.3, 3.2]

# TX pass-through bus, north in and south out
[[timing.port]]
name     = "tx_in*"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "tx_out*"
modes     = ["func"]
output_ns = [0.0, 4.0]

# baseband output against the forwarded clock at its pin
[[timing.port]]
name      = ["bb_i*", "bb_q*", "bb_valid"]
modes     = ["func"]
output_ns = [0.0, 5.6]
against   = "pin"

# register ring
[[timing.port]]
name     = ["ring_in_valid", "ring_in_data*"]
modes    = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["ring_out_valid", "ring_out_data*"]
modes     = ["func"]
output_ns = [0.0, 20.0]

# scan chains, 30% of the scan clock period each way
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 12.0]

# drivers and loads on every port, clocks included
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# sustained output rate at D = 1, one complex output every two clk_adc cycles
[[goal]]
figure = "bench_out_per_kcycle"
min    = 500

# outline frozen at the grade's RTL freeze, 52% starting utilization at 1.5:1, die 2,302.20 x 1,542.24 um
[[goal]]
figure = "die_area_um2"
max    = 3551000
