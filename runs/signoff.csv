name,figure,value
hdr_recon,bench_cycles,4458
hdr_recon,bench_cycles_tall,5549
hdr_recon,bench_frame_end_ns,5191.5
hdr_recon,bench_frame_start_ns,189.6
hdr_recon,bench_tile_cycles,19.78
hdr_recon,bench_tile_cycles_incoherent,23.67
hdr_recon,cell_area_um2,14347.5
hdr_recon,core_area_um2,47976.7
hdr_recon,die_area_um2,49900.1
hdr_recon,excepted_endpoints,8
hdr_recon,exceptions,5
hdr_recon,hold_slack_ns,0.009547
hdr_recon,max_delays_ns,1.122
hdr_recon,period_ns,1.122
hdr_recon,power_mw,143.762
hdr_recon,setup_slack_ns,0.060186
hdr_recon,synth_cells,70604
hdr_recon,timed_endpoints,109818
hdr_recon,wire_length_um,742266
