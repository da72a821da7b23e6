set lef_dir [file join $::env(PLATFORM_DIR) lef]

# LIBRARIES
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
    read_lef [lindex [glob -directory $lef_dir asap7sc7p5t_28_${flavor}_1x_*.lef] 0]
}
read_lef $::env(SLICE_LEF)

# NETLIST
# Liberty is read by every later stage, so the links here are to the LEF
# masters alone and their warnings are expected.
suppress_message ORD 2011
read_verilog $::env(STAGE_INPUT)
link_design sce_top

write_db $::env(STAGE_OUTPUT)
