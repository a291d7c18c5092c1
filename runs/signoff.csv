name,figure,value
chondrite_osi,bench_cycles,23304
chondrite_osi,bench_latency_cycles,10
chondrite_osi,bench_throughput_permille,1000
chondrite_osi,bench_virus_end_ns,20698
chondrite_osi,bench_virus_start_ns,18816
chondrite_osi,cell_area_um2,6994.29
chondrite_osi,core_area_um2,223569
chondrite_osi,die_area_um2,224665
chondrite_osi,excepted_endpoints,628
chondrite_osi,exceptions,12
chondrite_osi,hold_slack_ns,-0.125491
chondrite_osi,max_delays_ns,18.941
chondrite_osi,period_ns,0.941
chondrite_osi,setup_slack_ns,-0.115919
chondrite_osi,synth_cells,24781
chondrite_osi,timed_endpoints,56344
chondrite_osi,wire_length_um,747302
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
