# Static drop of a top database with each slice as one load and the M9 pins
# as ideal sources. The top's own cells carry no power here. Layer and via
# resistances are those of the kit's extraction rules, since the platform
# gives M8 and M9 none.
read_db $::env(GRID_DB)
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
        M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
read_liberty $::env(SLICE_LIBERTY)

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sce_slice"} {
        psm::set_inst_power $inst [sta::cmd_scene] $::env(SLICE_POWER_W)
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $net.voltage.csv
}
