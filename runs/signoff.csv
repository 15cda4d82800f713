name,figure,value
charr_llr,bench_emit_latency,8
charr_llr,bench_slot_cycles,288
charr_llr,cell_area_um2,8170.15
charr_llr,core_area_um2,129778
charr_llr,die_area_um2,132923
charr_llr,excepted_endpoints,48
charr_llr,exceptions,6
charr_llr,hold_slack_ns,0.006657
charr_llr,max_delays_ns,0.941
charr_llr,period_ns,0.941
charr_llr,power_mw,207.877
charr_llr,setup_slack_ns,0.03167
charr_llr,synth_cells,27049
charr_llr,timed_endpoints,46764
charr_llr,wire_length_um,775812
llr_bank,bench_emit_latency,8
llr_bank,bench_slot_cycles,288
llr_bank,cell_area_um2,2118.56
llr_bank,core_area_um2,10614.2
llr_bank,die_area_um2,11085.5
llr_bank,excepted_endpoints,0
llr_bank,exceptions,2
llr_bank,hold_slack_ns,0.012307
llr_bank,period_ns,0.941
llr_bank,power_mw,23.4789
llr_bank,setup_slack_ns,0.053271
llr_bank,synth_cells,10701
llr_bank,timed_endpoints,11097
llr_bank,wire_length_um,98532.1
