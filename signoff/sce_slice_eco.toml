include = "signoff/sce_slice.limits.toml"
design = "designs/sce_slice_eco.json"

# Release 1.1: the chain compare disable, made on the 1.0 final slice. The
# reference netlist is the patched RTL synthesized with the 1.0 settings.
[files]
synth = "build/eco/sce_slice/orfs/results/asap7/sce_slice/base/1_2_yosys.v"
odb = "build/eco/sce_slice/11_timing.odb"
gds = "build/eco/sce_slice/11_timing.gds"

[frozen]
start = "build/sce_slice/9_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

# TARGETS OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# MODES

[[mode]]
name = "func"
sdc = ["constraints/sce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_slice_shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# PORT BUDGETS

# Lane port and credit registers in the spine straight above the slice
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Configuration stage and merge node at the slice pair
[[timing.port]]
name = ["cfg_*", "rec_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Run control, advance and reset registers at the centre of the spine
[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Formatter inputs, straight from the top's ports through their buffers
[[timing.port]]
name = ["fmt_unload*"]
modes = ["func"]
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Formatter outputs, straight to the top's ports through their buffers
[[timing.port]]
name = ["fmt_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan chains, straight through the top's port buffers
[[timing.port]]
name = ["test_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Formatter and scan chains in scan shift: the top's 40% plus its port buffers
[[timing.port]]
name = ["fmt_*", "test_*"]
modes = ["shift"]
input_ns = [0.0, 4.05]
output_ns = [0.0, 4.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every other port in scan shift: 40% of the period
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# POWER

[power]
workload = "test=workload"
