name,figure,value
snoop_slice,bench_bist_cycles,2565
snoop_slice,bench_fragments_per_kcycle,999
snoop_slice,cell_area_um2,4372.66
snoop_slice,core_area_um2,13998.2
snoop_slice,die_area_um2,14113.4
snoop_slice,excepted_endpoints,0
snoop_slice,exceptions,4
snoop_slice,hold_slack_ns,0.016056
snoop_slice,period_ns,1
snoop_slice,power_mw,45.2686
snoop_slice,setup_slack_ns,-0.017777
snoop_slice,synth_cells,28380
snoop_slice,timed_endpoints,35441
snoop_slice,wire_length_um,184145
