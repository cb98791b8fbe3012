name,figure,value
sb_bank,bench_commit_per_cycle,2
sb_bank,bench_drain_per_cycle,4
sb_bank,cell_area_um2,3495.55
sb_bank,core_area_um2,7498.55
sb_bank,die_area_um2,7498.55
sb_bank,excepted_endpoints,0
sb_bank,exceptions,1
sb_bank,hold_slack_ns,0.014382
sb_bank,period_ns,1.25
sb_bank,power_mw,14.959
sb_bank,setup_slack_ns,0.182488
sb_bank,synth_cells,15432
sb_bank,timed_endpoints,24528
sb_bank,wire_length_um,114558
sb_bank_900,bench_commit_per_cycle,2
sb_bank_900,bench_drain_per_cycle,4
sb_bank_900,cell_area_um2,3690.68
sb_bank_900,core_area_um2,7498.55
sb_bank_900,die_area_um2,7498.55
sb_bank_900,excepted_endpoints,0
sb_bank_900,exceptions,1
sb_bank_900,hold_slack_ns,0.013081
sb_bank_900,period_ns,1.11
sb_bank_900,power_mw,16.872
sb_bank_900,setup_slack_ns,0.083789
sb_bank_900,synth_cells,15398
sb_bank_900,timed_endpoints,24528
sb_bank_900,wire_length_um,128893
sb_bank_eco,bench_commit_per_cycle,2
sb_bank_eco,bench_drain_per_cycle,4
sb_bank_eco,cell_area_um2,3580.35
sb_bank_eco,cells_moved_pct,0.208371
sb_bank_eco,core_area_um2,7498.55
sb_bank_eco,die_area_um2,7498.55
sb_bank_eco,excepted_endpoints,0
sb_bank_eco,exceptions,1
sb_bank_eco,hold_slack_ns,0.014652
sb_bank_eco,period_ns,1.25
sb_bank_eco,power_mw,14.9865
sb_bank_eco,setup_slack_ns,0.184834
sb_bank_eco,synth_cells,20933
sb_bank_eco,timed_endpoints,24528
sb_bank_eco,wire_length_um,116494
sb_credit,bench_commit_per_cycle,2
sb_credit,bench_drain_per_cycle,4
sb_credit,cell_area_um2,3883.32
sb_credit,core_area_um2,6699.8
sb_credit,die_area_um2,6699.8
sb_credit,excepted_endpoints,0
sb_credit,exceptions,1
sb_credit,hold_slack_ns,0.009316
sb_credit,period_ns,1.25
sb_credit,power_mw,3.21742
sb_credit,setup_slack_ns,0.092606
sb_credit,synth_cells,19881
sb_credit,timed_endpoints,17291
sb_credit,wire_length_um,115577
sb_credit_900,bench_commit_per_cycle,2
sb_credit_900,bench_drain_per_cycle,4
sb_credit_900,cell_area_um2,4018.39
sb_credit_900,core_area_um2,6699.8
sb_credit_900,die_area_um2,6699.8
sb_credit_900,excepted_endpoints,0
sb_credit_900,exceptions,1
sb_credit_900,hold_slack_ns,0.009638
sb_credit_900,period_ns,1.11
sb_credit_900,power_mw,3.77875
sb_credit_900,setup_slack_ns,0.04483
sb_credit_900,synth_cells,19759
sb_credit_900,timed_endpoints,17291
sb_credit_900,wire_length_um,117676
sb_credit_eco,bench_commit_per_cycle,2
sb_credit_eco,bench_drain_per_cycle,4
sb_credit_eco,cell_area_um2,3889.33
sb_credit_eco,cells_moved_pct,0.129371
sb_credit_eco,core_area_um2,6699.8
sb_credit_eco,die_area_um2,6699.8
sb_credit_eco,excepted_endpoints,0
sb_credit_eco,exceptions,1
sb_credit_eco,hold_slack_ns,0.010235
sb_credit_eco,period_ns,1.25
sb_credit_eco,power_mw,3.21897
sb_credit_eco,setup_slack_ns,0.067914
sb_credit_eco,synth_cells,27765
sb_credit_eco,timed_endpoints,17291
sb_credit_eco,wire_length_um,115687
sb_top,bench_commit_per_cycle,2
sb_top,bench_drain_per_cycle,4
sb_top,cell_area_um2,1414.93
sb_top,core_area_um2,53897
sb_top,die_area_um2,53897
sb_top,excepted_endpoints,223
sb_top,exceptions,6
sb_top,hold_slack_ns,0.00914
sb_top,max_delays_ns,11.25
sb_top,period_ns,1.25
sb_top,power_mw,67.0389
sb_top,setup_slack_ns,0.060432
sb_top,synth_cells,3638
sb_top,timed_endpoints,10262
sb_top,wire_length_um,156189
sb_top_900,bench_commit_per_cycle,2
sb_top_900,bench_drain_per_cycle,4
sb_top_900,cell_area_um2,1813.01
sb_top_900,core_area_um2,53897
sb_top_900,die_area_um2,53897
sb_top_900,excepted_endpoints,223
sb_top_900,exceptions,6
sb_top_900,hold_slack_ns,0.003328
sb_top_900,max_delays_ns,11.11
sb_top_900,period_ns,1.11
sb_top_900,power_mw,76.6388
sb_top_900,setup_slack_ns,0.003738
sb_top_900,synth_cells,3673
sb_top_900,timed_endpoints,10322
sb_top_900,wire_length_um,183483
sb_top_counter,bench_commit_per_cycle,2
sb_top_counter,bench_drain_per_cycle,4
sb_top_counter,cell_area_um2,1441.5
sb_top_counter,cells_moved_pct,0.0416632
sb_top_counter,core_area_um2,53897
sb_top_counter,die_area_um2,53897
sb_top_counter,excepted_endpoints,223
sb_top_counter,exceptions,6
sb_top_counter,hold_slack_ns,0.010188
sb_top_counter,max_delays_ns,11.25
sb_top_counter,period_ns,1.25
sb_top_counter,power_mw,67.1733
sb_top_counter,setup_slack_ns,0.032658
sb_top_counter,synth_cells,3678
sb_top_counter,timed_endpoints,10322
sb_top_counter,wire_length_um,157840
sb_top_eco,bench_commit_per_cycle,2
sb_top_eco,bench_drain_per_cycle,4
sb_top_eco,cell_area_um2,1418.62
sb_top_eco,cells_moved_pct,0
sb_top_eco,core_area_um2,53897
sb_top_eco,die_area_um2,53897
sb_top_eco,excepted_endpoints,223
sb_top_eco,exceptions,6
sb_top_eco,hold_slack_ns,0.009866
sb_top_eco,max_delays_ns,11.25
sb_top_eco,period_ns,1.25
sb_top_eco,power_mw,67.1543
sb_top_eco,setup_slack_ns,0.035909
sb_top_eco,synth_cells,11684
sb_top_eco,timed_endpoints,10262
sb_top_eco,wire_length_um,156235
