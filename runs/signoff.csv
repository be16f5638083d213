name,figure,value
hdr_recon,bench_cycles,5287
hdr_recon,bench_cycles_tall,6461
hdr_recon,bench_frame_end_ns,6121.6
hdr_recon,bench_frame_start_ns,189.6
hdr_recon,bench_tile_cycles,23.97
hdr_recon,bench_tile_cycles_incoherent,27.95
hdr_recon,cell_area_um2,13428.5
hdr_recon,core_area_um2,47976.7
hdr_recon,die_area_um2,49900.1
hdr_recon,excepted_endpoints,8
hdr_recon,exceptions,6
hdr_recon,hold_slack_ns,0.010676
hdr_recon,max_delays_ns,1.122
hdr_recon,period_ns,1.122
hdr_recon,power_mw,141.87
hdr_recon,setup_slack_ns,0.08528
hdr_recon,synth_cells,66173
hdr_recon,timed_endpoints,82478
hdr_recon,wire_length_um,707043
