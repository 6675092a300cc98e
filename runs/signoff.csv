name,figure,value
flexen_dba,bench_flood_map_cycles,3993
flexen_dba,bench_map_cycles,3028
flexen_dba,bench_report_stall_cycles,0
flexen_dba,cell_area_um2,9463.73
flexen_dba,core_area_um2,41637.2
flexen_dba,die_area_um2,42515.3
flexen_dba,excepted_endpoints,70
flexen_dba,exceptions,14
flexen_dba,hold_slack_ns,0.006714
flexen_dba,max_delays_ns,22.727
flexen_dba,period_ns,0.909
flexen_dba,power_mw,229.412
flexen_dba,setup_slack_ns,0.020527
flexen_dba,synth_cells,53228
flexen_dba,timed_endpoints,58514
flexen_dba,wire_length_um,574233
flexen_dba_1g1,bench_flood_map_cycles,4984
flexen_dba_1g1,bench_half_banks_map_cycles,5856
flexen_dba_1g1,bench_map_cycles,3044
flexen_dba_1g1,bench_report_stall_cycles,0
flexen_dba_1g1,cell_area_um2,9771.57
flexen_dba_1g1,core_area_um2,41637.2
flexen_dba_1g1,die_area_um2,42515.3
flexen_dba_1g1,excepted_endpoints,74
flexen_dba_1g1,exceptions,16
flexen_dba_1g1,hold_slack_ns,0.009465
flexen_dba_1g1,max_delays_ns,32.727
flexen_dba_1g1,period_ns,0.909
flexen_dba_1g1,power_mw,229.329
flexen_dba_1g1,setup_slack_ns,0.022691
flexen_dba_1g1,synth_cells,54674
flexen_dba_1g1,timed_endpoints,57484
flexen_dba_1g1,wire_length_um,584916
flexen_dba_1g2,bench_flood_map_cycles,4984
flexen_dba_1g2,bench_half_banks_map_cycles,5856
flexen_dba_1g2,bench_map_cycles,3044
flexen_dba_1g2,bench_report_stall_cycles,0
flexen_dba_1g2,cell_area_um2,9927.16
flexen_dba_1g2,core_area_um2,41637.2
flexen_dba_1g2,die_area_um2,42515.3
flexen_dba_1g2,excepted_endpoints,74
flexen_dba_1g2,exceptions,16
flexen_dba_1g2,hold_slack_ns,0.009775
flexen_dba_1g2,max_delays_ns,32.499
flexen_dba_1g2,period_ns,0.833
flexen_dba_1g2,power_mw,251.274
flexen_dba_1g2,setup_slack_ns,0.020598
flexen_dba_1g2,synth_cells,55593
flexen_dba_1g2,timed_endpoints,57484
flexen_dba_1g2,wire_length_um,583290
flexen_dba_b4,bench_flood_map_cycles,4835
flexen_dba_b4,bench_half_banks_map_cycles,6803
flexen_dba_b4,bench_map_cycles,3397
flexen_dba_b4,bench_report_stall_cycles,0
flexen_dba_b4,cell_area_um2,7213.64
flexen_dba_b4,core_area_um2,37093.5
flexen_dba_b4,die_area_um2,37922.6
flexen_dba_b4,excepted_endpoints,74
flexen_dba_b4,exceptions,16
flexen_dba_b4,hold_slack_ns,0.00993
flexen_dba_b4,max_delays_ns,32.727
flexen_dba_b4,period_ns,0.909
flexen_dba_b4,power_mw,227.33
flexen_dba_b4,setup_slack_ns,0.029332
flexen_dba_b4,synth_cells,39430
flexen_dba_b4,timed_endpoints,44118
flexen_dba_b4,wire_length_um,461908
flexen_dba_nsr,bench_flood_map_cycles,3993
flexen_dba_nsr,bench_map_cycles,3028
flexen_dba_nsr,bench_report_stall_cycles,0
flexen_dba_nsr,cell_area_um2,9464.11
flexen_dba_nsr,core_area_um2,41637.2
flexen_dba_nsr,die_area_um2,42515.3
flexen_dba_nsr,excepted_endpoints,70
flexen_dba_nsr,exceptions,14
flexen_dba_nsr,hold_slack_ns,0.006714
flexen_dba_nsr,max_delays_ns,22.727
flexen_dba_nsr,period_ns,0.909
flexen_dba_nsr,power_mw,229.412
flexen_dba_nsr,setup_slack_ns,0.020527
flexen_dba_nsr,synth_cells,53898
flexen_dba_nsr,timed_endpoints,58520
flexen_dba_nsr,wire_length_um,574284
flexen_dba_sensor_ready,bench_flood_map_cycles,3993
flexen_dba_sensor_ready,bench_map_cycles,3028
flexen_dba_sensor_ready,bench_report_stall_cycles,0
flexen_dba_sensor_ready,cell_area_um2,9539.17
flexen_dba_sensor_ready,core_area_um2,41637.2
flexen_dba_sensor_ready,die_area_um2,42515.3
flexen_dba_sensor_ready,excepted_endpoints,74
flexen_dba_sensor_ready,exceptions,16
flexen_dba_sensor_ready,hold_slack_ns,0.006714
flexen_dba_sensor_ready,max_delays_ns,32.727
flexen_dba_sensor_ready,period_ns,0.909
flexen_dba_sensor_ready,power_mw,229.534
flexen_dba_sensor_ready,setup_slack_ns,0.020531
flexen_dba_sensor_ready,synth_cells,53255
flexen_dba_sensor_ready,timed_endpoints,58526
flexen_dba_sensor_ready,wire_length_um,575067
flexen_dba_spare,bench_flood_map_cycles,3993
flexen_dba_spare,bench_map_cycles,3028
flexen_dba_spare,bench_report_stall_cycles,0
flexen_dba_spare,cell_area_um2,9539.17
flexen_dba_spare,core_area_um2,41637.2
flexen_dba_spare,die_area_um2,42515.3
flexen_dba_spare,excepted_endpoints,70
flexen_dba_spare,exceptions,14
flexen_dba_spare,hold_slack_ns,0.006714
flexen_dba_spare,max_delays_ns,22.727
flexen_dba_spare,period_ns,0.909
flexen_dba_spare,power_mw,229.533
flexen_dba_spare,setup_slack_ns,0.020528
flexen_dba_spare,synth_cells,53898
flexen_dba_spare,timed_endpoints,58520
flexen_dba_spare,wire_length_um,574980
