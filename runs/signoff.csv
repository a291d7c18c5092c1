name,figure,value
chondrite_osi,bench_cycles,46709
chondrite_osi,bench_latency_cycles,10
chondrite_osi,bench_throughput_permille,1000
chondrite_osi,bench_virus_end_ns,42623
chondrite_osi,bench_virus_start_ns,40741
chondrite_osi,cell_area_um2,7031.98
chondrite_osi,core_area_um2,223569
chondrite_osi,die_area_um2,224665
chondrite_osi,excepted_endpoints,1348
chondrite_osi,exceptions,15
chondrite_osi,hold_slack_ns,0.004781
chondrite_osi,max_delays_ns,18.941
chondrite_osi,multicycles,3
chondrite_osi,period_ns,0.941
chondrite_osi,power_mw,437.556
chondrite_osi,setup_slack_ns,0.045121
chondrite_osi,synth_cells,24817
chondrite_osi,timed_endpoints,46103
chondrite_osi,wire_length_um,771357
osi_slice,bench_cycles,46709
osi_slice,bench_latency_cycles,10
osi_slice,bench_throughput_permille,1000
osi_slice,bench_virus_end_ns,42623
osi_slice,bench_virus_start_ns,40741
osi_slice,cell_area_um2,6875.59
osi_slice,core_area_um2,16931.5
osi_slice,die_area_um2,17199.3
osi_slice,excepted_endpoints,0
osi_slice,exceptions,3
osi_slice,hold_slack_ns,0.005078
osi_slice,period_ns,0.941
osi_slice,power_mw,51.5984
osi_slice,setup_slack_ns,0.014292
osi_slice,synth_cells,39779
osi_slice,timed_endpoints,27522
osi_slice,wire_length_um,417681
