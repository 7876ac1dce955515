name,figure,value
lbist_ctrl,bench_cycles,8660
lbist_ctrl,bench_run_end_ns,10668.1
lbist_ctrl,bench_run_start_ns,1047.2
lbist_ctrl,bench_shift_gbps,921.7
lbist_ctrl,cell_area_um2,6782.09
lbist_ctrl,core_area_um2,47350.7
lbist_ctrl,die_area_um2,49424.8
lbist_ctrl,excepted_endpoints,1592
lbist_ctrl,exceptions,12
lbist_ctrl,hold_slack_ns,0.007037
lbist_ctrl,max_delays_ns,1.111
lbist_ctrl,period_ns,1.111
lbist_ctrl,power_mw,104.672
lbist_ctrl,setup_slack_ns,0.034717
lbist_ctrl,synth_cells,30850
lbist_ctrl,timed_endpoints,38972
lbist_ctrl,wire_length_um,706779
lbist_ctrl_hold,bench_cycles,8660
lbist_ctrl_hold,bench_run_end_ns,10668.1
lbist_ctrl_hold,bench_run_start_ns,1047.2
lbist_ctrl_hold,bench_shift_gbps,921.7
lbist_ctrl_hold,cell_area_um2,6823.47
lbist_ctrl_hold,core_area_um2,47350.7
lbist_ctrl_hold,die_area_um2,49424.8
lbist_ctrl_hold,excepted_endpoints,1592
lbist_ctrl_hold,exceptions,12
lbist_ctrl_hold,hold_slack_ns,0.005193
lbist_ctrl_hold,max_delays_ns,1.111
lbist_ctrl_hold,period_ns,1.111
lbist_ctrl_hold,power_mw,104.906
lbist_ctrl_hold,setup_slack_ns,0.039405
lbist_ctrl_hold,synth_cells,30795
lbist_ctrl_hold,timed_endpoints,38972
lbist_ctrl_hold,wire_length_um,719833
lbist_ctrl_port_close,bench_cycles,8660
lbist_ctrl_port_close,bench_run_end_ns,10668.1
lbist_ctrl_port_close,bench_run_start_ns,1047.2
lbist_ctrl_port_close,bench_shift_gbps,921.7
lbist_ctrl_port_close,cell_area_um2,6782
lbist_ctrl_port_close,core_area_um2,47350.7
lbist_ctrl_port_close,die_area_um2,49424.8
lbist_ctrl_port_close,excepted_endpoints,1592
lbist_ctrl_port_close,exceptions,12
lbist_ctrl_port_close,hold_slack_ns,0.007035
lbist_ctrl_port_close,max_delays_ns,1.111
lbist_ctrl_port_close,period_ns,1.111
lbist_ctrl_port_close,power_mw,104.672
lbist_ctrl_port_close,setup_slack_ns,0.034717
lbist_ctrl_port_close,synth_cells,30896
lbist_ctrl_port_close,timed_endpoints,38972
lbist_ctrl_port_close,wire_length_um,706779
lbist_ctrl_seed_flush,bench_cycles,8660
lbist_ctrl_seed_flush,bench_run_end_ns,10668.1
lbist_ctrl_seed_flush,bench_run_start_ns,1047.2
lbist_ctrl_seed_flush,bench_shift_gbps,921.7
lbist_ctrl_seed_flush,cell_area_um2,6782.09
lbist_ctrl_seed_flush,core_area_um2,47350.7
lbist_ctrl_seed_flush,die_area_um2,49424.8
lbist_ctrl_seed_flush,excepted_endpoints,1592
lbist_ctrl_seed_flush,exceptions,12
lbist_ctrl_seed_flush,hold_slack_ns,0.007035
lbist_ctrl_seed_flush,max_delays_ns,1.111
lbist_ctrl_seed_flush,period_ns,1.111
lbist_ctrl_seed_flush,power_mw,104.672
lbist_ctrl_seed_flush,setup_slack_ns,0.034702
lbist_ctrl_seed_flush,synth_cells,30829
lbist_ctrl_seed_flush,timed_endpoints,38972
lbist_ctrl_seed_flush,wire_length_um,706787
