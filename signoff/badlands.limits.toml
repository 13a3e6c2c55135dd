kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.7
uncertainty_ns = [0.05, 0.291]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.469]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [1.0, 6.2]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_ovr"
modes = ["func"]
input_ns = [1.0, 6.2]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_rx_*"
modes = ["func"]
input_ns = [2.0, 26.0]
output_ns = [0.0, 26.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "host_tx_*"
modes = ["func"]
input_ns = [2.0, 26.0]
output_ns = [0.0, 26.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_block_cycles_max"
max = 3000

[[goal]]
figure = "bench_accumulate_latency_max"
max = 24

[[goal]]
figure = "die_area_um2"
max = 10400625
