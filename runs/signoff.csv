name,figure,value
acq_tile,bench_cycles,5108
acq_tile,bench_pass_cycles,528
acq_tile,bench_pass_hypotheses,176
acq_tile,bench_workload_end_ns,5732
acq_tile,bench_workload_start_ns,624
acq_tile,cell_area_um2,5073.07
acq_tile,core_area_um2,9303.67
acq_tile,die_area_um2,9745.9
acq_tile,excepted_endpoints,0
acq_tile,exceptions,1
acq_tile,hold_slack_ns,0.010003
acq_tile,period_ns,1
acq_tile,power_mw,7.24073
acq_tile,setup_slack_ns,0.037173
acq_tile,synth_cells,33375
acq_tile,timed_endpoints,27555
acq_tile,wire_length_um,195830
kidwelly_acq,bench_cycles,5108
kidwelly_acq,bench_pass_cycles,528
kidwelly_acq,bench_pass_hypotheses,176
kidwelly_acq,bench_workload_end_ns,5732
kidwelly_acq,bench_workload_start_ns,624
kidwelly_acq,cell_area_um2,5686.39
kidwelly_acq,core_area_um2,123405
kidwelly_acq,die_area_um2,125020
kidwelly_acq,excepted_endpoints,608
kidwelly_acq,exceptions,7
kidwelly_acq,hold_slack_ns,0.005031
kidwelly_acq,max_delays_ns,1
kidwelly_acq,period_ns,1
kidwelly_acq,power_mw,106.606
kidwelly_acq,setup_slack_ns,0.002087
kidwelly_acq,synth_cells,24476
kidwelly_acq,timed_endpoints,36162
kidwelly_acq,wire_length_um,478543
