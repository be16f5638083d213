name,figure,value
hdr_recon,bench_cycles,4454
hdr_recon,bench_cycles_tall,5513
hdr_recon,bench_frame_end_ns,5187
hdr_recon,bench_frame_start_ns,189.6
hdr_recon,bench_tile_cycles,19.78
hdr_recon,bench_tile_cycles_incoherent,21.47
hdr_recon,cell_area_um2,14915.9
hdr_recon,core_area_um2,47976.7
hdr_recon,die_area_um2,49900.1
hdr_recon,excepted_endpoints,8
hdr_recon,exceptions,5
hdr_recon,hold_slack_ns,0.007843
hdr_recon,max_delays_ns,1.122
hdr_recon,period_ns,1.122
hdr_recon,power_mw,97.8396
hdr_recon,setup_slack_ns,0.155076
hdr_recon,standard_cell_power_mw,18.1984
hdr_recon,synth_cells,71365
hdr_recon,timed_endpoints,112858
hdr_recon,wire_length_um,756073
hdr_recon_1g,bench_cycles,4454
hdr_recon_1g,bench_cycles_tall,5513
hdr_recon_1g,bench_frame_end_ns,4623
hdr_recon_1g,bench_frame_start_ns,169
hdr_recon_1g,bench_tile_cycles,19.78
hdr_recon_1g,bench_tile_cycles_incoherent,21.47
hdr_recon_1g,cell_area_um2,14915.9
hdr_recon_1g,core_area_um2,47976.7
hdr_recon_1g,die_area_um2,49900.1
hdr_recon_1g,excepted_endpoints,8
hdr_recon_1g,exceptions,5
hdr_recon_1g,hold_slack_ns,0.007843
hdr_recon_1g,max_delays_ns,1
hdr_recon_1g,period_ns,1
hdr_recon_1g,power_mw,103.08
hdr_recon_1g,setup_slack_ns,0.033076
hdr_recon_1g,standard_cell_power_mw,20.3963
hdr_recon_1g,synth_cells,71365
hdr_recon_1g,timed_endpoints,112858
hdr_recon_1g,wire_length_um,756073
hdr_recon_c,bench_cycles,4454
hdr_recon_c,bench_cycles_tall,5513
hdr_recon_c,bench_frame_end_ns,5187
hdr_recon_c,bench_frame_start_ns,189.6
hdr_recon_c,bench_tile_cycles,19.78
hdr_recon_c,bench_tile_cycles_incoherent,21.47
hdr_recon_c,cell_area_um2,14468.7
hdr_recon_c,core_area_um2,42832.8
hdr_recon_c,die_area_um2,44651.2
hdr_recon_c,excepted_endpoints,8
hdr_recon_c,exceptions,5
hdr_recon_c,hold_slack_ns,0.003184
hdr_recon_c,max_delays_ns,1.122
hdr_recon_c,period_ns,1.122
hdr_recon_c,power_mw,97.809
hdr_recon_c,setup_slack_ns,0.14769
hdr_recon_c,standard_cell_power_mw,18.1673
hdr_recon_c,synth_cells,71422
hdr_recon_c,timed_endpoints,112861
hdr_recon_c,wire_length_um,763932
hdr_recon_c1g,bench_cycles,4454
hdr_recon_c1g,bench_cycles_tall,5513
hdr_recon_c1g,bench_frame_end_ns,4623
hdr_recon_c1g,bench_frame_start_ns,169
hdr_recon_c1g,bench_tile_cycles,19.78
hdr_recon_c1g,bench_tile_cycles_incoherent,21.47
hdr_recon_c1g,cell_area_um2,14468.7
hdr_recon_c1g,core_area_um2,42832.8
hdr_recon_c1g,die_area_um2,44651.2
hdr_recon_c1g,excepted_endpoints,8
hdr_recon_c1g,exceptions,5
hdr_recon_c1g,hold_slack_ns,0.003184
hdr_recon_c1g,max_delays_ns,1
hdr_recon_c1g,period_ns,1
hdr_recon_c1g,power_mw,103.046
hdr_recon_c1g,setup_slack_ns,0.02569
hdr_recon_c1g,standard_cell_power_mw,20.3618
hdr_recon_c1g,synth_cells,71422
hdr_recon_c1g,timed_endpoints,112861
hdr_recon_c1g,wire_length_um,763932
hdr_recon_r13,bench_cycles,4454
hdr_recon_r13,bench_cycles_tall,5513
hdr_recon_r13,bench_frame_end_ns,5187
hdr_recon_r13,bench_frame_start_ns,189.6
hdr_recon_r13,bench_tile_cycles,19.78
hdr_recon_r13,bench_tile_cycles_incoherent,21.47
hdr_recon_r13,cell_area_um2,14754.7
hdr_recon_r13,core_area_um2,47976.7
hdr_recon_r13,die_area_um2,49900.1
hdr_recon_r13,excepted_endpoints,8
hdr_recon_r13,exceptions,5
hdr_recon_r13,hold_slack_ns,0.009552
hdr_recon_r13,max_delays_ns,1.122
hdr_recon_r13,period_ns,1.122
hdr_recon_r13,power_mw,144.183
hdr_recon_r13,setup_slack_ns,0.071047
hdr_recon_r13,synth_cells,71225
hdr_recon_r13,timed_endpoints,112744
hdr_recon_r13,wire_length_um,770059
