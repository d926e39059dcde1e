name,figure,value
bowerbird,bench_bist_cycles,2565
bowerbird,bench_fragments_per_kcycle,1000
bowerbird,cell_area_um2,8850.23
bowerbird,core_area_um2,81101.6
bowerbird,die_area_um2,82360.9
bowerbird,excepted_endpoints,852
bowerbird,exceptions,24
bowerbird,hold_slack_ns,-0.005861
bowerbird,max_delays_ns,11
bowerbird,period_ns,1
bowerbird,power_mw,93.9121
bowerbird,setup_slack_ns,0.021957
bowerbird,synth_cells,39091
bowerbird,timed_endpoints,79843
bowerbird,wire_length_um,836906
snoop_slice,bench_bist_cycles,2565
snoop_slice,bench_fragments_per_kcycle,1000
snoop_slice,cell_area_um2,4620.36
snoop_slice,core_area_um2,13998.2
snoop_slice,die_area_um2,14113.4
snoop_slice,excepted_endpoints,0
snoop_slice,exceptions,5
snoop_slice,hold_slack_ns,0.016266
snoop_slice,period_ns,1
snoop_slice,power_mw,46.6585
snoop_slice,setup_slack_ns,0.011732
snoop_slice,synth_cells,29770
snoop_slice,timed_endpoints,32700
snoop_slice,wire_length_um,179747
