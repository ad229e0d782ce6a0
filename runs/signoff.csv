name,figure,value
canceller,bench_cycles,97903
canceller,bench_cycles_per_sample,8
canceller,cell_area_um2,495403
canceller,core_area_um2,2.75675e+06
canceller,die_area_um2,2.82789e+06
canceller,excepted_endpoints,3808
canceller,exceptions,12
canceller,hold_slack_ns,0.072572
canceller,max_delays_ns,76.218
canceller,period_ns,12.218
canceller,power_mw,140.424
canceller,setup_slack_ns,0.236805
canceller,synth_cells,35646
canceller,timed_endpoints,31563
canceller,wire_length_um,2.35554e+06
canceller_eco1,bench_cycles,97903
canceller_eco1,bench_cycles_per_sample,8
canceller_eco1,cell_area_um2,495582
canceller_eco1,core_area_um2,2.75675e+06
canceller_eco1,die_area_um2,2.82789e+06
canceller_eco1,excepted_endpoints,3810
canceller_eco1,exceptions,12
canceller_eco1,hold_slack_ns,0.07257
canceller_eco1,max_delays_ns,76.218
canceller_eco1,period_ns,12.218
canceller_eco1,power_mw,140.434
canceller_eco1,setup_slack_ns,0.236805
canceller_eco1,synth_cells,35298
canceller_eco1,timed_endpoints,31569
canceller_eco1,wire_length_um,2.35942e+06
canceller_eco2,bench_cycles,97903
canceller_eco2,bench_cycles_per_sample,8
canceller_eco2,cell_area_um2,495582
canceller_eco2,core_area_um2,2.75675e+06
canceller_eco2,die_area_um2,2.82789e+06
canceller_eco2,excepted_endpoints,3810
canceller_eco2,exceptions,12
canceller_eco2,hold_slack_ns,0.07257
canceller_eco2,max_delays_ns,76.218
canceller_eco2,period_ns,12.218
canceller_eco2,power_mw,140.435
canceller_eco2,setup_slack_ns,0.236148
canceller_eco2,synth_cells,35298
canceller_eco2,timed_endpoints,31569
canceller_eco2,wire_length_um,2.35946e+06
canceller_eco3,bench_cycles,97903
canceller_eco3,bench_cycles_per_sample,8
canceller_eco3,cell_area_um2,490634
canceller_eco3,core_area_um2,2.75675e+06
canceller_eco3,die_area_um2,2.82789e+06
canceller_eco3,excepted_endpoints,3810
canceller_eco3,exceptions,12
canceller_eco3,hold_slack_ns,0.072614
canceller_eco3,max_delays_ns,76.218
canceller_eco3,period_ns,12.218
canceller_eco3,power_mw,138.292
canceller_eco3,setup_slack_ns,0.232305
canceller_eco3,synth_cells,35298
canceller_eco3,timed_endpoints,31443
canceller_eco3,wire_length_um,2.36101e+06
canceller_eco4,bench_cycles,97903
canceller_eco4,bench_cycles_per_sample,8
canceller_eco4,cell_area_um2,490908
canceller_eco4,core_area_um2,2.75675e+06
canceller_eco4,die_area_um2,2.82789e+06
canceller_eco4,excepted_endpoints,3822
canceller_eco4,exceptions,12
canceller_eco4,hold_slack_ns,0.072614
canceller_eco4,max_delays_ns,76.218
canceller_eco4,period_ns,12.218
canceller_eco4,power_mw,138.329
canceller_eco4,setup_slack_ns,0.232305
canceller_eco4,synth_cells,35527
canceller_eco4,timed_endpoints,31479
canceller_eco4,wire_length_um,2.36213e+06
