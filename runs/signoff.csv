name,figure,value
hdr_recon,bench_cycles,5287
hdr_recon,bench_cycles_tall,6599
hdr_recon,bench_frame_end_ns,6121.6
hdr_recon,bench_frame_start_ns,189.6
hdr_recon,bench_tile_cycles,23.97
hdr_recon,bench_tile_cycles_incoherent,23.88
hdr_recon,cell_area_um2,12801.2
hdr_recon,core_area_um2,47976.7
hdr_recon,die_area_um2,49900.1
hdr_recon,excepted_endpoints,8
hdr_recon,exceptions,6
hdr_recon,hold_slack_ns,0.007782
hdr_recon,max_delays_ns,1.122
hdr_recon,period_ns,1.122
hdr_recon,power_mw,142.069
hdr_recon,setup_slack_ns,0.070265
hdr_recon,synth_cells,63109
hdr_recon,timed_endpoints,77010
hdr_recon,wire_length_um,684839
