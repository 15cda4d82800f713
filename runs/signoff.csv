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
charr_llr,cell_area_um2,6463.4
charr_llr,core_area_um2,129778
charr_llr,die_area_um2,132923
charr_llr,excepted_endpoints,48
charr_llr,exceptions,6
charr_llr,hold_slack_ns,0.000616
charr_llr,max_delays_ns,0.941
charr_llr,period_ns,0.941
charr_llr,power_mw,209.151
charr_llr,setup_slack_ns,0.006238
charr_llr,synth_cells,26939
charr_llr,timed_endpoints,46358
charr_llr,wire_length_um,722328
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
llr_bank,cell_area_um2,2091.28
llr_bank,core_area_um2,10614.2
llr_bank,die_area_um2,11085.5
llr_bank,excepted_endpoints,0
llr_bank,exceptions,2
llr_bank,hold_slack_ns,0.006069
llr_bank,period_ns,0.941
llr_bank,power_mw,23.9675
llr_bank,setup_slack_ns,0.009441
llr_bank,synth_cells,10728
llr_bank,timed_endpoints,11399
llr_bank,wire_length_um,105189
