name,figure,value
sphene_sch,bench_issues_per_cycle,2
sphene_sch,bench_steady_end_ns,2891.9
sphene_sch,bench_steady_start_ns,391.9
sphene_sch,cell_area_um2,7570.69
sphene_sch,core_area_um2,16411.4
sphene_sch,die_area_um2,16977.3
sphene_sch,excepted_endpoints,250
sphene_sch,exceptions,15
sphene_sch,hold_slack_ns,0.001919
sphene_sch,max_delays_ns,1.25
sphene_sch,period_ns,1.25
sphene_sch,power_mw,78.7233
sphene_sch,setup_slack_ns,0.047932
sphene_sch,synth_cells,42401
sphene_sch,timed_endpoints,49833
sphene_sch,wire_length_um,608562
sphene_sch_900,bench_issues_per_cycle,2
sphene_sch_900,bench_single_issues_per_cycle,1
sphene_sch_900,bench_steady_end_ns,2570.3
sphene_sch_900,bench_steady_start_ns,348.3
sphene_sch_900,cell_area_um2,8060.13
sphene_sch_900,core_area_um2,16411.4
sphene_sch_900,die_area_um2,16977.3
sphene_sch_900,excepted_endpoints,234
sphene_sch_900,exceptions,15
sphene_sch_900,hold_slack_ns,0.003638
sphene_sch_900,max_delays_ns,1.111
sphene_sch_900,period_ns,1.111
sphene_sch_900,power_mw,89.2841
sphene_sch_900,setup_slack_ns,0.006121
sphene_sch_900,synth_cells,41555
sphene_sch_900,timed_endpoints,49851
sphene_sch_900,wire_length_um,618305
sphene_sch_eco,bench_issues_per_cycle,2
sphene_sch_eco,bench_steady_end_ns,2891.9
sphene_sch_eco,bench_steady_start_ns,391.9
sphene_sch_eco,cell_area_um2,7571.79
sphene_sch_eco,cells_touched,57
sphene_sch_eco,core_area_um2,16411.4
sphene_sch_eco,die_area_um2,16977.3
sphene_sch_eco,excepted_endpoints,250
sphene_sch_eco,exceptions,15
sphene_sch_eco,hold_slack_ns,0.003899
sphene_sch_eco,max_delays_ns,1.25
sphene_sch_eco,period_ns,1.25
sphene_sch_eco,power_mw,78.7236
sphene_sch_eco,setup_slack_ns,0.048448
sphene_sch_eco,synth_cells,55351
sphene_sch_eco,timed_endpoints,49833
sphene_sch_eco,wire_length_um,608367
sphene_sch_eco2,bench_issues_per_cycle,2
sphene_sch_eco2,bench_single_issues_per_cycle,1
sphene_sch_eco2,bench_steady_end_ns,2891.9
sphene_sch_eco2,bench_steady_start_ns,391.9
sphene_sch_eco2,cell_area_um2,7795.5
sphene_sch_eco2,core_area_um2,16411.4
sphene_sch_eco2,die_area_um2,16977.3
sphene_sch_eco2,excepted_endpoints,248
sphene_sch_eco2,exceptions,15
sphene_sch_eco2,hold_slack_ns,0.006133
sphene_sch_eco2,max_delays_ns,1.25
sphene_sch_eco2,period_ns,1.25
sphene_sch_eco2,power_mw,79.0181
sphene_sch_eco2,setup_slack_ns,0.054847
sphene_sch_eco2,synth_cells,42950
sphene_sch_eco2,timed_endpoints,49851
sphene_sch_eco2,wire_length_um,615501
sphene_sch_lp,bench_issues_per_cycle,2
sphene_sch_lp,bench_single_issues_per_cycle,1
sphene_sch_lp,bench_steady_end_ns,2891.9
sphene_sch_lp,bench_steady_start_ns,391.9
sphene_sch_lp,cell_area_um2,7912.55
sphene_sch_lp,core_area_um2,16411.4
sphene_sch_lp,die_area_um2,16977.3
sphene_sch_lp,excepted_endpoints,288
sphene_sch_lp,exceptions,15
sphene_sch_lp,hold_slack_ns,0.00134
sphene_sch_lp,max_delays_ns,1.25
sphene_sch_lp,period_ns,1.25
sphene_sch_lp,power_mw,66.5297
sphene_sch_lp,setup_slack_ns,0.064845
sphene_sch_lp,synth_cells,41192
sphene_sch_lp,timed_endpoints,50421
sphene_sch_lp,wire_length_um,591511
sphene_sch_metal,bench_issues_per_cycle,2
sphene_sch_metal,bench_single_issues_per_cycle,1
sphene_sch_metal,bench_steady_end_ns,2891.9
sphene_sch_metal,bench_steady_start_ns,391.9
sphene_sch_metal,cell_area_um2,7812.69
sphene_sch_metal,core_area_um2,16411.4
sphene_sch_metal,die_area_um2,16977.3
sphene_sch_metal,excepted_endpoints,266
sphene_sch_metal,exceptions,15
sphene_sch_metal,hold_slack_ns,0.00219
sphene_sch_metal,max_delays_ns,1.25
sphene_sch_metal,period_ns,1.25
sphene_sch_metal,power_mw,79.0629
sphene_sch_metal,setup_slack_ns,0.071138
sphene_sch_metal,synth_cells,42143
sphene_sch_metal,timed_endpoints,50064
sphene_sch_metal,wire_length_um,599618
sphene_sch_spare,bench_issues_per_cycle,2
sphene_sch_spare,bench_single_issues_per_cycle,1
sphene_sch_spare,bench_steady_end_ns,2891.9
sphene_sch_spare,bench_steady_start_ns,391.9
sphene_sch_spare,cell_area_um2,7867.67
sphene_sch_spare,core_area_um2,16411.4
sphene_sch_spare,die_area_um2,16977.3
sphene_sch_spare,excepted_endpoints,252
sphene_sch_spare,exceptions,15
sphene_sch_spare,hold_slack_ns,0.003159
sphene_sch_spare,max_delays_ns,1.25
sphene_sch_spare,period_ns,1.25
sphene_sch_spare,power_mw,79.1181
sphene_sch_spare,setup_slack_ns,0.057617
sphene_sch_spare,synth_cells,42950
sphene_sch_spare,timed_endpoints,50046
sphene_sch_spare,wire_length_um,616710
