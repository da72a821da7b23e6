# SCE slice: the specification's limits for the hardened slice partition
kind = "block"
kit = "asap7"
cells = 54000                    # twice the planned 27,000: a ceiling, not the estimate

[limits]
ir_drop_pct = 1.0                # the slice's share of 2% per rail; the top holds the other 1.0%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }   # every SRAM at full load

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

# OUTLINE
# Frozen at RTL freeze: 82.512 x 151.200 um, from 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12476
