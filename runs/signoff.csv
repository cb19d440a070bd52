name,figure,value
aktau_rcd,bench_cycles,7806
aktau_rcd,bench_gbps_ddr4800,192.08
aktau_rcd,bench_gbps_ddr7200,288.03
aktau_rcd,cell_area_um2,7743.12
aktau_rcd,core_area_um2,28385.5
aktau_rcd,die_area_um2,29118
aktau_rcd,excepted_endpoints,816
aktau_rcd,exceptions,33
aktau_rcd,hold_slack_ns,0.005277
aktau_rcd,max_delays_ns,16.778
aktau_rcd,period_ns,1.111
aktau_rcd,power_mw,52.4858
aktau_rcd,setup_slack_ns,0.001639
aktau_rcd,synth_cells,41856
aktau_rcd,timed_endpoints,64303
aktau_rcd,wire_length_um,419443
