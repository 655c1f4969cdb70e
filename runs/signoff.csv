name,figure,value
mdp_slice,bench_cycles,4353
mdp_slice,bench_groups_per_kcycle,1000
mdp_slice,cell_area_um2,5630.02
mdp_slice,core_area_um2,13178.9
mdp_slice,die_area_um2,13478.7
mdp_slice,excepted_endpoints,0
mdp_slice,exceptions,2
mdp_slice,hold_slack_ns,0.012458
mdp_slice,period_ns,0.941
mdp_slice,power_mw,87.545
mdp_slice,setup_slack_ns,0.031549
mdp_slice,synth_cells,30192
mdp_slice,timed_endpoints,29826
mdp_slice,wire_length_um,280484
mdp_slice-eco,bench_cycles,4353
mdp_slice-eco,bench_groups_per_kcycle,1000
mdp_slice-eco,cell_area_um2,5631.13
mdp_slice-eco,core_area_um2,13178.9
mdp_slice-eco,die_area_um2,13478.7
mdp_slice-eco,excepted_endpoints,0
mdp_slice-eco,exceptions,2
mdp_slice-eco,hold_slack_ns,0.011935
mdp_slice-eco,period_ns,0.941
mdp_slice-eco,power_mw,87.5474
mdp_slice-eco,setup_slack_ns,0.031549
mdp_slice-eco,synth_cells,30302
mdp_slice-eco,timed_endpoints,29830
mdp_slice-eco,wire_length_um,280517
mdp_slice-metal,bench_cycles,4353
mdp_slice-metal,bench_groups_per_kcycle,1000
mdp_slice-metal,cell_area_um2,5706.36
mdp_slice-metal,core_area_um2,13178.9
mdp_slice-metal,die_area_um2,13478.7
mdp_slice-metal,excepted_endpoints,0
mdp_slice-metal,exceptions,2
mdp_slice-metal,hold_slack_ns,0.011764
mdp_slice-metal,period_ns,0.941
mdp_slice-metal,power_mw,87.5534
mdp_slice-metal,setup_slack_ns,0.03155
mdp_slice-metal,synth_cells,30324
mdp_slice-metal,timed_endpoints,29834
mdp_slice-metal,wire_length_um,281203
mdp_slice-spare,bench_cycles,4353
mdp_slice-spare,bench_groups_per_kcycle,1000
mdp_slice-spare,cell_area_um2,5706.36
mdp_slice-spare,core_area_um2,13178.9
mdp_slice-spare,die_area_um2,13478.7
mdp_slice-spare,excepted_endpoints,0
mdp_slice-spare,exceptions,2
mdp_slice-spare,hold_slack_ns,0.011681
mdp_slice-spare,period_ns,0.941
mdp_slice-spare,power_mw,87.5498
mdp_slice-spare,setup_slack_ns,0.03155
mdp_slice-spare,synth_cells,30302
mdp_slice-spare,timed_endpoints,29830
mdp_slice-spare,wire_length_um,281061
mdp_slice_compact,bench_cycles,4353
mdp_slice_compact,bench_groups_per_kcycle,1000
mdp_slice_compact,cell_area_um2,5631.04
mdp_slice_compact,core_area_um2,11809.4
mdp_slice_compact,die_area_um2,12093.2
mdp_slice_compact,excepted_endpoints,0
mdp_slice_compact,exceptions,2
mdp_slice_compact,hold_slack_ns,0.012486
mdp_slice_compact,period_ns,0.941
mdp_slice_compact,power_mw,87.4054
mdp_slice_compact,setup_slack_ns,0.037007
mdp_slice_compact,synth_cells,30302
mdp_slice_compact,timed_endpoints,29830
mdp_slice_compact,wire_length_um,280855
mdp_slice_fast,bench_cycles,4353
mdp_slice_fast,bench_groups_per_kcycle,1000
mdp_slice_fast,cell_area_um2,5719.68
mdp_slice_fast,core_area_um2,13178.9
mdp_slice_fast,die_area_um2,13478.7
mdp_slice_fast,excepted_endpoints,0
mdp_slice_fast,exceptions,2
mdp_slice_fast,hold_slack_ns,0.011621
mdp_slice_fast,period_ns,0.842
mdp_slice_fast,power_mw,96.8816
mdp_slice_fast,setup_slack_ns,0.032895
mdp_slice_fast,synth_cells,31245
mdp_slice_fast,timed_endpoints,29830
mdp_slice_fast,wire_length_um,278919
