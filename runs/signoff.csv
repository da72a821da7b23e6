name,figure,value
sce_slice,bench_halt_clocks,6
sce_slice,bench_literal_permille,332
sce_slice,bench_shift_permille,1000
sce_slice,cell_area_um2,5975.47
sce_slice,core_area_um2,12040
sce_slice,die_area_um2,12475.8
sce_slice,excepted_endpoints,0
sce_slice,exceptions,2
sce_slice,hold_slack_ns,0.00626
sce_slice,period_ns,1
sce_slice,power_mw,51.9683
sce_slice,setup_slack_ns,0.025653
sce_slice,synth_cells,35407
sce_slice,timed_endpoints,32000
sce_slice,wire_length_um,257885
sce_slice_eco,bench_halt_clocks,6
sce_slice_eco,bench_literal_permille,332
sce_slice_eco,bench_shift_permille,1000
sce_slice_eco,cell_area_um2,5982.68
sce_slice_eco,core_area_um2,12040
sce_slice_eco,die_area_um2,12475.8
sce_slice_eco,excepted_endpoints,0
sce_slice_eco,exceptions,2
sce_slice_eco,hold_slack_ns,0.010416
sce_slice_eco,period_ns,1
sce_slice_eco,power_mw,52.0642
sce_slice_eco,setup_slack_ns,0.010067
sce_slice_eco,synth_cells,35348
sce_slice_eco,timed_endpoints,31996
sce_slice_eco,wire_length_um,264555
sce_top,bench_halt_clocks,6
sce_top,bench_literal_permille,332
sce_top,bench_shift_permille,1000
sce_top,cell_area_um2,2754.98
sce_top,core_area_um2,123277
sce_top,die_area_um2,123960
sce_top,excepted_endpoints,360
sce_top,exceptions,14
sce_top,hold_slack_ns,0.007994
sce_top,max_delays_ns,1
sce_top,period_ns,1
sce_top,power_mw,425.095
sce_top,setup_slack_ns,0.013264
sce_top,synth_cells,14418
sce_top,timed_endpoints,16348
sce_top,wire_length_um,273828
sce_top_eco,bench_halt_clocks,6
sce_top_eco,bench_literal_permille,332
sce_top_eco,bench_shift_permille,1000
sce_top_eco,cell_area_um2,2597.41
sce_top_eco,core_area_um2,123277
sce_top_eco,die_area_um2,123960
sce_top_eco,excepted_endpoints,360
sce_top_eco,exceptions,14
sce_top_eco,hold_slack_ns,0.010446
sce_top_eco,max_delays_ns,1
sce_top_eco,period_ns,1
sce_top_eco,power_mw,425.693
sce_top_eco,setup_slack_ns,0.00377
sce_top_eco,synth_cells,14413
sce_top_eco,timed_endpoints,16296
sce_top_eco,wire_length_um,271682
