name,figure,value
sb_bank,bench_commit_per_cycle,2
sb_bank,bench_drain_per_cycle,4
sb_bank,cell_area_um2,3549.46
sb_bank,core_area_um2,6858.43
sb_bank,die_area_um2,6858.43
sb_bank,excepted_endpoints,0
sb_bank,exceptions,2
sb_bank,hold_slack_ns,0.014166
sb_bank,period_ns,1.25
sb_bank,power_mw,14.9797
sb_bank,setup_slack_ns,0.161972
sb_bank,synth_cells,15432
sb_bank,timed_endpoints,19800
sb_bank,wire_length_um,109324
sb_credit,bench_commit_per_cycle,2
sb_credit,bench_drain_per_cycle,4
sb_credit,cell_area_um2,3915.87
sb_credit,core_area_um2,6699.8
sb_credit,die_area_um2,6699.8
sb_credit,excepted_endpoints,0
sb_credit,exceptions,2
sb_credit,hold_slack_ns,0.009401
sb_credit,period_ns,1.25
sb_credit,power_mw,3.21907
sb_credit,setup_slack_ns,0.094207
sb_credit,synth_cells,19881
sb_credit,timed_endpoints,13812
sb_credit,wire_length_um,127034
