# Fluting-DFE limits

kind = "block"
kit = "asap7"

# Planned size
# The unit estimates add up to 51,000 cells. The size check allows 1.5 times
# this value, 102,000 synthesised cells, which is twice the estimate.
cells = 68000

[timing]
# Longest bound on a crossing or an asynchronous input, one core period
max_delay_ns = 1.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Converter bus from the adjacent neighbor
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Output samples to the modem across the die
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Switch handshake with the modem
[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Signal layers
# The top level keeps a third of the M7 tracks over the block.
[routing]
top_layer = "M7"

# Static drop on each rail
[limits]
ir_drop_pct = 3

# Macro power assumed for the drop
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 3.0, fakeram7_64x256 = 5.0 }

# Listen-mode context change, last sample of one link to the first of the next at the mixer
[[goal]]
figure = "bench_context_change_cycles"
max = 64

# Switch request to the first wide-mode output, including the bank in progress
[[goal]]
figure = "bench_switch_cycles"
max = 2048

# Three listen links within each bank's 1,024 cycles
[[goal]]
figure = "bench_listen_bank_cycles"
max = 960

# Sustained 2.0 GS/s input with no sample lost
[[goal]]
figure = "bench_dropped_samples"
max = 0

# Outline at the starting utilization of 46% and 1.6:1, fixed at RTL freeze:
# 12,096 um2 of synthesized cells and 6,131 um2 of macros give a core of
# 250.56 x 157.68 um inside a die of 254.88 x 162.00 um (41,290.6 um2).
[[goal]]
figure = "die_area_um2"
max = 41291
