name,figure,value
snoop_slice,bench_bist_cycles,2565
snoop_slice,bench_fragments_per_kcycle,999
snoop_slice,cell_area_um2,4350.61
snoop_slice,core_area_um2,13998.2
snoop_slice,die_area_um2,14113.4
snoop_slice,excepted_endpoints,0
snoop_slice,exceptions,5
snoop_slice,hold_slack_ns,0.015005
snoop_slice,period_ns,1
snoop_slice,power_mw,45.6789
snoop_slice,setup_slack_ns,-0.04675
snoop_slice,synth_cells,28381
snoop_slice,timed_endpoints,30540
snoop_slice,wire_length_um,177737
