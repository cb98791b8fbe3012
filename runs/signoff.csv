name,figure,value
sb_bank,bench_commit_per_cycle,2
sb_bank,bench_drain_per_cycle,4
sb_bank,cell_area_um2,3507.13
sb_bank,core_area_um2,7498.55
sb_bank,die_area_um2,7498.55
sb_bank,excepted_endpoints,0
sb_bank,exceptions,2
sb_bank,hold_slack_ns,0.013566
sb_bank,period_ns,1.25
sb_bank,power_mw,14.8871
sb_bank,setup_slack_ns,0.181084
sb_bank,synth_cells,15432
sb_bank,timed_endpoints,19800
sb_bank,wire_length_um,106146
sb_bank_eco,bench_commit_per_cycle,2
sb_bank_eco,bench_drain_per_cycle,4
sb_bank_eco,cell_area_um2,3580.88
sb_bank_eco,cells_moved_pct,0.225096
sb_bank_eco,core_area_um2,7498.55
sb_bank_eco,die_area_um2,7498.55
sb_bank_eco,excepted_endpoints,0
sb_bank_eco,exceptions,2
sb_bank_eco,hold_slack_ns,0.013246
sb_bank_eco,period_ns,1.25
sb_bank_eco,power_mw,14.9049
sb_bank_eco,setup_slack_ns,0.155198
sb_bank_eco,synth_cells,23461
sb_bank_eco,timed_endpoints,19800
sb_bank_eco,wire_length_um,106835
sb_credit,bench_commit_per_cycle,2
sb_credit,bench_drain_per_cycle,4
sb_credit,cell_area_um2,3909.39
sb_credit,core_area_um2,6699.8
sb_credit,die_area_um2,6699.8
sb_credit,excepted_endpoints,0
sb_credit,exceptions,2
sb_credit,hold_slack_ns,0.009481
sb_credit,period_ns,1.25
sb_credit,power_mw,3.21722
sb_credit,setup_slack_ns,0.093362
sb_credit,synth_cells,19881
sb_credit,timed_endpoints,13812
sb_credit,wire_length_um,127034
sb_credit_eco,bench_commit_per_cycle,2
sb_credit_eco,bench_drain_per_cycle,4
sb_credit_eco,cell_area_um2,3916.83
sb_credit_eco,cells_moved_pct,0.116392
sb_credit_eco,core_area_um2,6699.8
sb_credit_eco,die_area_um2,6699.8
sb_credit_eco,excepted_endpoints,0
sb_credit_eco,exceptions,2
sb_credit_eco,hold_slack_ns,0.01018
sb_credit_eco,period_ns,1.25
sb_credit_eco,power_mw,3.21938
sb_credit_eco,setup_slack_ns,0.093395
sb_credit_eco,synth_cells,30848
sb_credit_eco,timed_endpoints,13812
sb_credit_eco,wire_length_um,127159
sb_top,bench_commit_per_cycle,2
sb_top,bench_drain_per_cycle,4
sb_top,cell_area_um2,1444.97
sb_top,core_area_um2,53897
sb_top,die_area_um2,53897
sb_top,excepted_endpoints,100
sb_top,exceptions,6
sb_top,hold_slack_ns,0.009939
sb_top,max_delays_ns,1.25
sb_top,period_ns,1.25
sb_top,power_mw,66.9626
sb_top,setup_slack_ns,0.064031
sb_top,synth_cells,3635
sb_top,timed_endpoints,8940
sb_top,wire_length_um,155353
