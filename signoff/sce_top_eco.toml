include = "signoff/sce_top.limits.toml"
design = "designs/sce_top_eco.json"

# The routed slice's hand-off views. A run on a top built from other views
# of the slice names their folder with -D slice_views=FOLDER.
[vars]
slice_views = "build/eco/sce_slice/views"

[files]
synth = "build/sce_top/1_synth.v"
odb = "build/sce_top/6_final.odb"
gds = "build/eco/sce_top/6_final.gds"

# Release 1.1 changes the slice only. The top's 1.0 layout is kept whole,
# and its GDS is streamed again with the changed slice.
[frozen]
start = "build/sce_top/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# MODES

[[mode]]
name = "func"
sdc = ["constraints/sce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_top_shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "sce_slice"
lef = "$slice_views/sce_slice.lef"
gds = "$slice_views/sce_slice.gds"
lib = { slow = "$slice_views/sce_slice_SS.lib", typical = "$slice_views/sce_slice_TT.lib", fast = "$slice_views/sce_slice_FF.lib" }
report = "build/signoff/sce_slice_eco/report.json"

# SCAN

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched by location after the floorplan"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_penable", "apb_paddr[1]", "apb_paddr[0]"]
reason = "the specification ignores the APB protection bits and the byte offset, and an access starts on apb_psel alone"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "four-phase request from the APB slave to the core-side responder"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_responder.acknowledge"]
reason = "four-phase acknowledge from the core-side responder back to the APB slave"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.held_read", "u_apb_slave.held_write", "u_apb_slave.held_window", "u_apb_slave.held_offset", "u_apb_slave.held_wdata"]
reason = "the access is held while the request is high and is used only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_responder.response_error", "u_cfg_responder.response_data"]
reason = "the response is held while the acknowledge is high and is taken only after the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer and then used as a synchronous reset"

# POWER

[power]
workload = "test=workload"
