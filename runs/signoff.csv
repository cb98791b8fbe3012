name,figure,value
sb_bank,bench_commit_per_cycle,2
sb_bank,bench_drain_per_cycle,4
sb_bank,cell_area_um2,3480.96
sb_bank,core_area_um2,7498.55
sb_bank,die_area_um2,7498.55
sb_bank,excepted_endpoints,0
sb_bank,exceptions,2
sb_bank,hold_slack_ns,0.011028
sb_bank,period_ns,1.25
sb_bank,power_mw,14.9074
sb_bank,setup_slack_ns,0.185077
sb_bank,synth_cells,15432
sb_bank,timed_endpoints,19800
sb_bank,wire_length_um,107871
sb_bank_900,bench_commit_per_cycle,2
sb_bank_900,bench_drain_per_cycle,4
sb_bank_900,cell_area_um2,3675.73
sb_bank_900,core_area_um2,7498.55
sb_bank_900,die_area_um2,7498.55
sb_bank_900,excepted_endpoints,0
sb_bank_900,exceptions,2
sb_bank_900,hold_slack_ns,0.014331
sb_bank_900,period_ns,1.11
sb_bank_900,power_mw,16.7419
sb_bank_900,setup_slack_ns,0.074976
sb_bank_900,synth_cells,15398
sb_bank_900,timed_endpoints,19800
sb_bank_900,wire_length_um,127703
sb_bank_eco,bench_commit_per_cycle,2
sb_bank_eco,bench_drain_per_cycle,4
sb_bank_eco,cell_area_um2,3560.32
sb_bank_eco,cells_moved_pct,0.0949996
sb_bank_eco,core_area_um2,7498.55
sb_bank_eco,die_area_um2,7498.55
sb_bank_eco,excepted_endpoints,0
sb_bank_eco,exceptions,2
sb_bank_eco,hold_slack_ns,0.012821
sb_bank_eco,period_ns,1.25
sb_bank_eco,power_mw,14.9316
sb_bank_eco,setup_slack_ns,0.183261
sb_bank_eco,synth_cells,22083
sb_bank_eco,timed_endpoints,19800
sb_bank_eco,wire_length_um,109662
sb_credit,bench_commit_per_cycle,2
sb_credit,bench_drain_per_cycle,4
sb_credit,cell_area_um2,3883.32
sb_credit,core_area_um2,6699.8
sb_credit,die_area_um2,6699.8
sb_credit,excepted_endpoints,0
sb_credit,exceptions,2
sb_credit,hold_slack_ns,0.009316
sb_credit,period_ns,1.25
sb_credit,power_mw,3.21742
sb_credit,setup_slack_ns,0.092606
sb_credit,synth_cells,19881
sb_credit,timed_endpoints,13812
sb_credit,wire_length_um,115577
sb_credit_900,bench_commit_per_cycle,2
sb_credit_900,bench_drain_per_cycle,4
sb_credit_900,cell_area_um2,4018.39
sb_credit_900,core_area_um2,6699.8
sb_credit_900,die_area_um2,6699.8
sb_credit_900,excepted_endpoints,0
sb_credit_900,exceptions,2
sb_credit_900,hold_slack_ns,0.009638
sb_credit_900,period_ns,1.11
sb_credit_900,power_mw,3.77875
sb_credit_900,setup_slack_ns,0.04483
sb_credit_900,synth_cells,19759
sb_credit_900,timed_endpoints,13812
sb_credit_900,wire_length_um,117676
sb_credit_eco,bench_commit_per_cycle,2
sb_credit_eco,bench_drain_per_cycle,4
sb_credit_eco,cell_area_um2,3889.33
sb_credit_eco,cells_moved_pct,0.129371
sb_credit_eco,core_area_um2,6699.8
sb_credit_eco,die_area_um2,6699.8
sb_credit_eco,excepted_endpoints,0
sb_credit_eco,exceptions,2
sb_credit_eco,hold_slack_ns,0.010235
sb_credit_eco,period_ns,1.25
sb_credit_eco,power_mw,3.21897
sb_credit_eco,setup_slack_ns,0.067914
sb_credit_eco,synth_cells,27765
sb_credit_eco,timed_endpoints,13812
sb_credit_eco,wire_length_um,115687
sb_top,bench_commit_per_cycle,2
sb_top,bench_drain_per_cycle,4
sb_top,cell_area_um2,1417.34
sb_top,core_area_um2,53897
sb_top,die_area_um2,53897
sb_top,excepted_endpoints,100
sb_top,exceptions,6
sb_top,hold_slack_ns,0.009035
sb_top,max_delays_ns,1.25
sb_top,period_ns,1.25
sb_top,power_mw,66.85
sb_top,setup_slack_ns,0.05505
sb_top,synth_cells,3588
sb_top,timed_endpoints,8940
sb_top,wire_length_um,155430
sb_top_900,bench_commit_per_cycle,2
sb_top_900,bench_drain_per_cycle,4
sb_top_900,cell_area_um2,1745.62
sb_top_900,core_area_um2,53897
sb_top_900,die_area_um2,53897
sb_top_900,excepted_endpoints,100
sb_top_900,exceptions,6
sb_top_900,hold_slack_ns,0.010807
sb_top_900,max_delays_ns,1.11
sb_top_900,period_ns,1.11
sb_top_900,power_mw,75.6422
sb_top_900,setup_slack_ns,0.022146
sb_top_900,synth_cells,3716
sb_top_900,timed_endpoints,8988
sb_top_900,wire_length_um,166336
sb_top_counter,bench_commit_per_cycle,2
sb_top_counter,bench_drain_per_cycle,4
sb_top_counter,cell_area_um2,1446.8
sb_top_counter,cells_moved_pct,0.00837802
sb_top_counter,core_area_um2,53897
sb_top_counter,die_area_um2,53897
sb_top_counter,excepted_endpoints,100
sb_top_counter,exceptions,6
sb_top_counter,hold_slack_ns,0.010186
sb_top_counter,max_delays_ns,1.25
sb_top_counter,period_ns,1.25
sb_top_counter,power_mw,66.9747
sb_top_counter,setup_slack_ns,0.032216
sb_top_counter,synth_cells,3685
sb_top_counter,timed_endpoints,8988
sb_top_counter,wire_length_um,156864
sb_top_eco,bench_commit_per_cycle,2
sb_top_eco,bench_drain_per_cycle,4
sb_top_eco,cell_area_um2,1428.4
sb_top_eco,cells_moved_pct,0
sb_top_eco,core_area_um2,53897
sb_top_eco,die_area_um2,53897
sb_top_eco,excepted_endpoints,100
sb_top_eco,exceptions,6
sb_top_eco,hold_slack_ns,0.010202
sb_top_eco,max_delays_ns,1.25
sb_top_eco,period_ns,1.25
sb_top_eco,power_mw,66.9591
sb_top_eco,setup_slack_ns,0.032217
sb_top_eco,synth_cells,11549
sb_top_eco,timed_endpoints,8940
sb_top_eco,wire_length_um,155587
