name,figure,value
menkib_srt,bench_event_span_cycles,64
menkib_srt,bench_latency_cycles,70
menkib_srt,bench_stubs_per_cycle,4
menkib_srt,cell_area_um2,16807.4
menkib_srt,core_area_um2,37327.7
menkib_srt,die_area_um2,39121.6
menkib_srt,excepted_endpoints,2848
menkib_srt,exceptions,7
menkib_srt,hold_slack_ns,0.004375
menkib_srt,max_delays_ns,1
menkib_srt,period_ns,1
menkib_srt,power_mw,157.495
menkib_srt,setup_slack_ns,0.017041
menkib_srt,synth_cells,92518
menkib_srt,timed_endpoints,94136
menkib_srt,wire_length_um,850929
menkib_srt_1_2,bench_event_span_cycles,64
menkib_srt_1_2,bench_latency_cycles,70
menkib_srt_1_2,bench_stubs_per_cycle,4
menkib_srt_1_2,cell_area_um2,16839
menkib_srt_1_2,core_area_um2,37327.7
menkib_srt_1_2,die_area_um2,39121.6
menkib_srt_1_2,excepted_endpoints,2884
menkib_srt_1_2,exceptions,7
menkib_srt_1_2,hold_slack_ns,0.004936
menkib_srt_1_2,max_delays_ns,1
menkib_srt_1_2,period_ns,1
menkib_srt_1_2,power_mw,157.67
menkib_srt_1_2,setup_slack_ns,0.003424
menkib_srt_1_2,synth_cells,92918
menkib_srt_1_2,timed_endpoints,94212
menkib_srt_1_2,wire_length_um,859154
menkib_srt_link_enable,bench_event_span_cycles,64
menkib_srt_link_enable,bench_latency_cycles,70
menkib_srt_link_enable,bench_stubs_per_cycle,4
menkib_srt_link_enable,cell_area_um2,16820.7
menkib_srt_link_enable,core_area_um2,37327.7
menkib_srt_link_enable,die_area_um2,39121.6
menkib_srt_link_enable,excepted_endpoints,2880
menkib_srt_link_enable,exceptions,7
menkib_srt_link_enable,hold_slack_ns,0.005001
menkib_srt_link_enable,max_delays_ns,1
menkib_srt_link_enable,period_ns,1
menkib_srt_link_enable,power_mw,157.534
menkib_srt_link_enable,setup_slack_ns,0.008292
menkib_srt_link_enable,synth_cells,92522
menkib_srt_link_enable,timed_endpoints,94200
menkib_srt_link_enable,wire_length_um,854134
