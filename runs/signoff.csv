name,figure,value
sphene_sch,bench_issues_per_cycle,2
sphene_sch,bench_steady_end_ns,2891.9
sphene_sch,bench_steady_start_ns,391.9
sphene_sch,cell_area_um2,7461.21
sphene_sch,core_area_um2,16411.4
sphene_sch,die_area_um2,16977.3
sphene_sch,excepted_endpoints,258
sphene_sch,exceptions,15
sphene_sch,hold_slack_ns,0.00685
sphene_sch,max_delays_ns,1.25
sphene_sch,period_ns,1.25
sphene_sch,power_mw,78.8146
sphene_sch,setup_slack_ns,0.073615
sphene_sch,synth_cells,41992
sphene_sch,timed_endpoints,49857
sphene_sch,wire_length_um,588875
sphene_sch_900,bench_issues_per_cycle,2
sphene_sch_900,bench_single_issues_per_cycle,1
sphene_sch_900,bench_steady_end_ns,2570.3
sphene_sch_900,bench_steady_start_ns,348.3
sphene_sch_900,cell_area_um2,8131.44
sphene_sch_900,core_area_um2,16411.4
sphene_sch_900,die_area_um2,16977.3
sphene_sch_900,excepted_endpoints,264
sphene_sch_900,exceptions,15
sphene_sch_900,hold_slack_ns,0.003302
sphene_sch_900,max_delays_ns,1.111
sphene_sch_900,period_ns,1.111
sphene_sch_900,power_mw,89.3947
sphene_sch_900,setup_slack_ns,0.020537
sphene_sch_900,synth_cells,42287
sphene_sch_900,timed_endpoints,49875
sphene_sch_900,wire_length_um,611426
sphene_sch_eco,bench_issues_per_cycle,2
sphene_sch_eco,bench_steady_end_ns,2891.9
sphene_sch_eco,bench_steady_start_ns,391.9
sphene_sch_eco,cell_area_um2,7462.31
sphene_sch_eco,cells_touched,85
sphene_sch_eco,core_area_um2,16411.4
sphene_sch_eco,die_area_um2,16977.3
sphene_sch_eco,excepted_endpoints,258
sphene_sch_eco,exceptions,15
sphene_sch_eco,hold_slack_ns,0.003873
sphene_sch_eco,max_delays_ns,1.25
sphene_sch_eco,period_ns,1.25
sphene_sch_eco,power_mw,78.8197
sphene_sch_eco,setup_slack_ns,0.066203
sphene_sch_eco,synth_cells,53985
sphene_sch_eco,timed_endpoints,49857
sphene_sch_eco,wire_length_um,588931
sphene_sch_eco2,bench_issues_per_cycle,2
sphene_sch_eco2,bench_single_issues_per_cycle,1
sphene_sch_eco2,bench_steady_end_ns,2891.9
sphene_sch_eco2,bench_steady_start_ns,391.9
sphene_sch_eco2,cell_area_um2,7710.36
sphene_sch_eco2,core_area_um2,16411.4
sphene_sch_eco2,die_area_um2,16977.3
sphene_sch_eco2,excepted_endpoints,272
sphene_sch_eco2,exceptions,15
sphene_sch_eco2,hold_slack_ns,0.00811
sphene_sch_eco2,max_delays_ns,1.25
sphene_sch_eco2,period_ns,1.25
sphene_sch_eco2,power_mw,78.7841
sphene_sch_eco2,setup_slack_ns,0.059811
sphene_sch_eco2,synth_cells,42547
sphene_sch_eco2,timed_endpoints,49875
sphene_sch_eco2,wire_length_um,593290
sphene_sch_lp,bench_issues_per_cycle,2
sphene_sch_lp,bench_single_issues_per_cycle,1
sphene_sch_lp,bench_steady_end_ns,2891.9
sphene_sch_lp,bench_steady_start_ns,391.9
sphene_sch_lp,cell_area_um2,8031.96
sphene_sch_lp,core_area_um2,16411.4
sphene_sch_lp,die_area_um2,16977.3
sphene_sch_lp,excepted_endpoints,252
sphene_sch_lp,exceptions,15
sphene_sch_lp,hold_slack_ns,0.002747
sphene_sch_lp,max_delays_ns,1.25
sphene_sch_lp,period_ns,1.25
sphene_sch_lp,power_mw,66.8929
sphene_sch_lp,setup_slack_ns,0.061364
sphene_sch_lp,synth_cells,41621
sphene_sch_lp,timed_endpoints,50445
sphene_sch_lp,wire_length_um,617643
sphene_sch_metal,bench_issues_per_cycle,2
sphene_sch_metal,bench_single_issues_per_cycle,1
sphene_sch_metal,bench_steady_end_ns,2891.9
sphene_sch_metal,bench_steady_start_ns,391.9
sphene_sch_metal,cell_area_um2,7715.07
sphene_sch_metal,core_area_um2,16411.4
sphene_sch_metal,die_area_um2,16977.3
sphene_sch_metal,excepted_endpoints,266
sphene_sch_metal,exceptions,15
sphene_sch_metal,hold_slack_ns,0.002367
sphene_sch_metal,max_delays_ns,1.25
sphene_sch_metal,period_ns,1.25
sphene_sch_metal,power_mw,78.8026
sphene_sch_metal,setup_slack_ns,0.051528
sphene_sch_metal,synth_cells,42419
sphene_sch_metal,timed_endpoints,50088
sphene_sch_metal,wire_length_um,610000
sphene_sch_spare,bench_issues_per_cycle,2
sphene_sch_spare,bench_single_issues_per_cycle,1
sphene_sch_spare,bench_steady_end_ns,2891.9
sphene_sch_spare,bench_steady_start_ns,391.9
sphene_sch_spare,cell_area_um2,7782.53
sphene_sch_spare,core_area_um2,16411.4
sphene_sch_spare,die_area_um2,16977.3
sphene_sch_spare,excepted_endpoints,276
sphene_sch_spare,exceptions,15
sphene_sch_spare,hold_slack_ns,0.002574
sphene_sch_spare,max_delays_ns,1.25
sphene_sch_spare,period_ns,1.25
sphene_sch_spare,power_mw,78.885
sphene_sch_spare,setup_slack_ns,0.058355
sphene_sch_spare,synth_cells,42547
sphene_sch_spare,timed_endpoints,50070
sphene_sch_spare,wire_length_um,594564
