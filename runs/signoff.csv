name,figure,value
charr_llr,bench_emit_latency,8
charr_llr,bench_emit_latency_bank0,8
charr_llr,bench_emit_latency_bank1,8
charr_llr,bench_emit_latency_bank2,8
charr_llr,bench_emit_latency_bank3,8
charr_llr,bench_emit_latency_bank4,8
charr_llr,bench_emit_latency_bank5,8
charr_llr,bench_emit_latency_bank6,8
charr_llr,bench_emit_latency_bank7,8
charr_llr,bench_slot_cycles,288
charr_llr,cell_area_um2,6481.87
charr_llr,core_area_um2,129778
charr_llr,die_area_um2,132923
charr_llr,excepted_endpoints,48
charr_llr,exceptions,6
charr_llr,hold_slack_ns,0.003159
charr_llr,max_delays_ns,0.941
charr_llr,period_ns,0.941
charr_llr,power_mw,207.578
charr_llr,setup_slack_ns,0.02192
charr_llr,synth_cells,26937
charr_llr,timed_endpoints,46378
charr_llr,wire_length_um,717151
llr_bank,bench_emit_latency,8
llr_bank,bench_emit_latency_bank0,8
llr_bank,bench_emit_latency_bank1,8
llr_bank,bench_emit_latency_bank2,8
llr_bank,bench_emit_latency_bank3,8
llr_bank,bench_emit_latency_bank4,8
llr_bank,bench_emit_latency_bank5,8
llr_bank,bench_emit_latency_bank6,8
llr_bank,bench_emit_latency_bank7,8
llr_bank,bench_slot_cycles,288
llr_bank,cell_area_um2,2052.31
llr_bank,core_area_um2,10614.2
llr_bank,die_area_um2,11085.5
llr_bank,excepted_endpoints,0
llr_bank,exceptions,2
llr_bank,hold_slack_ns,0.005692
llr_bank,period_ns,0.941
llr_bank,power_mw,23.7648
llr_bank,setup_slack_ns,0.027891
llr_bank,synth_cells,10643
llr_bank,timed_endpoints,11327
llr_bank,wire_length_um,106111
