name,figure,value
osi_slice,bench_cycles,23304
osi_slice,bench_latency_cycles,10
osi_slice,bench_throughput_permille,1000
osi_slice,bench_virus_end_ns,20698
osi_slice,bench_virus_start_ns,18816
osi_slice,cell_area_um2,6456.21
osi_slice,core_area_um2,16931.5
osi_slice,die_area_um2,17199.3
osi_slice,excepted_endpoints,0
osi_slice,exceptions,2
osi_slice,hold_slack_ns,-0.019151
osi_slice,period_ns,0.941
osi_slice,power_mw,60.6539
osi_slice,setup_slack_ns,-0.054036
osi_slice,synth_cells,38114
osi_slice,timed_endpoints,33532
osi_slice,wire_length_um,386993
