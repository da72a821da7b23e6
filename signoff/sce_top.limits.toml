# SCE engine top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 28000                    # the top's own cells, twice the planned 14,000: a ceiling

[limits]
ir_drop_pct = 1.0                # the top's share of 2% per rail; each slice holds the other 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS

# North: pattern ingress, fail egress and run control, on core_clk
[[timing.port]]
name = ["pat_*", "fail_*", "run_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# South: unload data and its valid, from the formatter
[[timing.port]]
name = ["fmt_unload*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# South: load data, shift, scan enable and capture enables, to the formatter
[[timing.port]]
name = ["fmt_*"]
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# West: APB4 on apb_clk, in every mode
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every other port, and every port in scan shift: 40% of its clock's period
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS

# Throughput: slice shifts per 1000 slice-clocks in the workload's window
[[goal]]
figure = "bench_shift_permille"
min = 1000

# Halt on fail: clocks from a failing unload sample to shift stopped in every slice
[[goal]]
figure = "bench_halt_clocks"
max = 10

# OUTLINE
# Frozen at RTL freeze: 704.160 x 176.040 um, 4:1, eight slices in one row with 6.048 um channels
[[goal]]
figure = "die_area_um2"
max = 123961
