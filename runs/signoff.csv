name,figure,value
corregidor_mhe,bench_cycles_per_compression,605
corregidor_mhe,bench_cycles_per_compression_2,537
corregidor_mhe,bench_cycles_per_compression_32,620
corregidor_mhe,bench_lanes,4
corregidor_mhe,cell_area_um2,9352.44
corregidor_mhe,core_area_um2,30389.9
corregidor_mhe,die_area_um2,31174.4
corregidor_mhe,die_aspect,1.59989
corregidor_mhe,excepted_endpoints,1024
corregidor_mhe,exceptions,32
corregidor_mhe,hold_slack_ns,0.011907
corregidor_mhe,lane_cycles_per_compression,2420
corregidor_mhe,max_delays_ns,0.889
corregidor_mhe,period_ns,0.889
corregidor_mhe,power_mw,62.4639
corregidor_mhe,setup_slack_ns,0.009595
corregidor_mhe,synth_cells,49537
corregidor_mhe,timed_endpoints,48775
corregidor_mhe,wire_length_um,384396
corregidor_mhe-broadcast,bench_cycles_per_compression,605
corregidor_mhe-broadcast,bench_cycles_per_compression_2,537
corregidor_mhe-broadcast,bench_cycles_per_compression_32,620
corregidor_mhe-broadcast,bench_lanes,4
corregidor_mhe-broadcast,cell_area_um2,9353.24
corregidor_mhe-broadcast,core_area_um2,30389.9
corregidor_mhe-broadcast,die_area_um2,31174.4
corregidor_mhe-broadcast,die_aspect,1.59989
corregidor_mhe-broadcast,excepted_endpoints,1024
corregidor_mhe-broadcast,exceptions,32
corregidor_mhe-broadcast,hold_slack_ns,0.011882
corregidor_mhe-broadcast,lane_cycles_per_compression,2420
corregidor_mhe-broadcast,max_delays_ns,0.889
corregidor_mhe-broadcast,period_ns,0.889
corregidor_mhe-broadcast,power_mw,62.4646
corregidor_mhe-broadcast,setup_slack_ns,0.009595
corregidor_mhe-broadcast,synth_cells,49963
corregidor_mhe-broadcast,timed_endpoints,48775
corregidor_mhe-broadcast,wire_length_um,384507
corregidor_mhe_1250,bench_cycles_per_compression,605
corregidor_mhe_1250,bench_cycles_per_compression_2,537
corregidor_mhe_1250,bench_cycles_per_compression_32,620
corregidor_mhe_1250,bench_lanes,4
corregidor_mhe_1250,cell_area_um2,9441.29
corregidor_mhe_1250,core_area_um2,30389.9
corregidor_mhe_1250,die_area_um2,31174.4
corregidor_mhe_1250,die_aspect,1.59989
corregidor_mhe_1250,excepted_endpoints,1024
corregidor_mhe_1250,exceptions,32
corregidor_mhe_1250,hold_slack_ns,0.012221
corregidor_mhe_1250,lane_cycles_per_compression,2420
corregidor_mhe_1250,max_delays_ns,0.8
corregidor_mhe_1250,period_ns,0.8
corregidor_mhe_1250,power_mw,69.4254
corregidor_mhe_1250,setup_slack_ns,0.013081
corregidor_mhe_1250,synth_cells,50111
corregidor_mhe_1250,timed_endpoints,48775
corregidor_mhe_1250,wire_length_um,378886
corregidor_mhe_1250-jobstart,bench_cycles_per_compression,605
corregidor_mhe_1250-jobstart,bench_cycles_per_compression_2,537
corregidor_mhe_1250-jobstart,bench_cycles_per_compression_32,620
corregidor_mhe_1250-jobstart,bench_lanes,4
corregidor_mhe_1250-jobstart,cell_area_um2,9515.01
corregidor_mhe_1250-jobstart,core_area_um2,30389.9
corregidor_mhe_1250-jobstart,die_area_um2,31174.4
corregidor_mhe_1250-jobstart,die_aspect,1.59989
corregidor_mhe_1250-jobstart,excepted_endpoints,1028
corregidor_mhe_1250-jobstart,exceptions,32
corregidor_mhe_1250-jobstart,hold_slack_ns,0.012496
corregidor_mhe_1250-jobstart,lane_cycles_per_compression,2420
corregidor_mhe_1250-jobstart,max_delays_ns,0.8
corregidor_mhe_1250-jobstart,period_ns,0.8
corregidor_mhe_1250-jobstart,power_mw,69.2101
corregidor_mhe_1250-jobstart,setup_slack_ns,0.01026
corregidor_mhe_1250-jobstart,synth_cells,50080
corregidor_mhe_1250-jobstart,timed_endpoints,48777
corregidor_mhe_1250-jobstart,wire_length_um,379456
corregidor_mhe_1250-power,bench_cycles_per_compression,605
corregidor_mhe_1250-power,bench_cycles_per_compression_2,537
corregidor_mhe_1250-power,bench_cycles_per_compression_32,620
corregidor_mhe_1250-power,bench_lanes,4
corregidor_mhe_1250-power,cell_area_um2,9668.87
corregidor_mhe_1250-power,core_area_um2,30389.9
corregidor_mhe_1250-power,die_area_um2,31174.4
corregidor_mhe_1250-power,die_aspect,1.59989
corregidor_mhe_1250-power,excepted_endpoints,1026
corregidor_mhe_1250-power,exceptions,32
corregidor_mhe_1250-power,hold_slack_ns,0.013484
corregidor_mhe_1250-power,lane_cycles_per_compression,2420
corregidor_mhe_1250-power,logic_power_mw,25.4296
corregidor_mhe_1250-power,max_delays_ns,0.8
corregidor_mhe_1250-power,period_ns,0.8
corregidor_mhe_1250-power,power_mw,64.239
corregidor_mhe_1250-power,release_lane_cycles_per_compression,2420
corregidor_mhe_1250-power,setup_slack_ns,0.010989
corregidor_mhe_1250-power,synth_cells,50486
corregidor_mhe_1250-power,timed_endpoints,48907
corregidor_mhe_1250-power,wire_length_um,404125
corregidor_mhe_1250-ready,bench_cycles_per_compression,605
corregidor_mhe_1250-ready,bench_cycles_per_compression_2,537
corregidor_mhe_1250-ready,bench_cycles_per_compression_32,620
corregidor_mhe_1250-ready,bench_lanes,4
corregidor_mhe_1250-ready,cell_area_um2,9691.69
corregidor_mhe_1250-ready,core_area_um2,30389.9
corregidor_mhe_1250-ready,die_area_um2,31174.4
corregidor_mhe_1250-ready,die_aspect,1.59989
corregidor_mhe_1250-ready,excepted_endpoints,1026
corregidor_mhe_1250-ready,exceptions,32
corregidor_mhe_1250-ready,hold_slack_ns,0.013537
corregidor_mhe_1250-ready,lane_cycles_per_compression,2420
corregidor_mhe_1250-ready,logic_power_mw,25.1891
corregidor_mhe_1250-ready,max_delays_ns,0.8
corregidor_mhe_1250-ready,period_ns,0.8
corregidor_mhe_1250-ready,power_mw,63.9975
corregidor_mhe_1250-ready,release_lane_cycles_per_compression,2420
corregidor_mhe_1250-ready,setup_slack_ns,0.011735
corregidor_mhe_1250-ready,synth_cells,50711
corregidor_mhe_1250-ready,timed_endpoints,48907
corregidor_mhe_1250-ready,wire_length_um,402546
corregidor_mhe_1250-spares,bench_cycles_per_compression,605
corregidor_mhe_1250-spares,bench_cycles_per_compression_2,537
corregidor_mhe_1250-spares,bench_cycles_per_compression_32,620
corregidor_mhe_1250-spares,bench_lanes,4
corregidor_mhe_1250-spares,cell_area_um2,9515.01
corregidor_mhe_1250-spares,core_area_um2,30389.9
corregidor_mhe_1250-spares,die_area_um2,31174.4
corregidor_mhe_1250-spares,die_aspect,1.59989
corregidor_mhe_1250-spares,excepted_endpoints,1024
corregidor_mhe_1250-spares,exceptions,32
corregidor_mhe_1250-spares,hold_slack_ns,0.012481
corregidor_mhe_1250-spares,lane_cycles_per_compression,2420
corregidor_mhe_1250-spares,max_delays_ns,0.8
corregidor_mhe_1250-spares,period_ns,0.8
corregidor_mhe_1250-spares,power_mw,69.2084
corregidor_mhe_1250-spares,setup_slack_ns,0.010651
corregidor_mhe_1250-spares,synth_cells,50111
corregidor_mhe_1250-spares,timed_endpoints,48775
corregidor_mhe_1250-spares,wire_length_um,378858
corregidor_mhe_compact,bench_cycles_per_compression,605
corregidor_mhe_compact,bench_cycles_per_compression_2,537
corregidor_mhe_compact,bench_cycles_per_compression_32,620
corregidor_mhe_compact,bench_lanes,4
corregidor_mhe_compact,cell_area_um2,9572.78
corregidor_mhe_compact,core_area_um2,20355.1
corregidor_mhe_compact,die_area_um2,20994.7
corregidor_mhe_compact,die_aspect,1.60196
corregidor_mhe_compact,excepted_endpoints,1026
corregidor_mhe_compact,exceptions,32
corregidor_mhe_compact,hold_slack_ns,0.01306
corregidor_mhe_compact,logic_power_mw,25.265
corregidor_mhe_compact,max_delays_ns,0.8
corregidor_mhe_compact,period_ns,0.8
corregidor_mhe_compact,power_mw,64.079
corregidor_mhe_compact,setup_slack_ns,0.012607
corregidor_mhe_compact,synth_cells,50486
corregidor_mhe_compact,timed_endpoints,48907
corregidor_mhe_compact,wire_length_um,352129
corregidor_mhe_compact_1333,bench_cycles_per_compression,605
corregidor_mhe_compact_1333,bench_cycles_per_compression_2,537
corregidor_mhe_compact_1333,bench_cycles_per_compression_32,620
corregidor_mhe_compact_1333,bench_lanes,4
corregidor_mhe_compact_1333,cell_area_um2,9704.39
corregidor_mhe_compact_1333,core_area_um2,20355.1
corregidor_mhe_compact_1333,die_area_um2,20994.7
corregidor_mhe_compact_1333,die_aspect,1.60196
corregidor_mhe_compact_1333,excepted_endpoints,1026
corregidor_mhe_compact_1333,exceptions,32
corregidor_mhe_compact_1333,hold_slack_ns,0.013276
corregidor_mhe_compact_1333,logic_power_mw,27.2626
corregidor_mhe_compact_1333,max_delays_ns,0.75
corregidor_mhe_compact_1333,period_ns,0.75
corregidor_mhe_compact_1333,power_mw,68.6347
corregidor_mhe_compact_1333,setup_slack_ns,0.009634
corregidor_mhe_compact_1333,synth_cells,50828
corregidor_mhe_compact_1333,timed_endpoints,48907
corregidor_mhe_compact_1333,wire_length_um,380638
