corner,clock,parasitics,sinks,registers,macros,clock_gates,tree_cells,mux_ps,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps,gate_offset_min_ps,gate_offset_max_ps,earliest_sink,latest_sink,result
FF,core_clk,spef 6_final.spef,10800,10782,18,54,1011,21.3,182.9,193.6,244.4,61.5,-31.2,15.9,u_config.u_config_request.buffer[1][35]$_DFFE_PP_/CLK,u_decode.g_component[1].g_word[0].g_entry[2].g_used.stored[6]$_DFF_P_/CLK,PASS
FF,vid_clk,spef 6_final.spef,1156,1154,2,0,86,21.7,96.7,101.3,107.8,11.1,NA,NA,u_ingress.lost_backlog[15]$_SDFF_PP0_/CLK,u_ingress_fifo.g_storage.u_storage.u_high/wclk,PASS
FF,mem_clk,spef 6_final.spef,1827,1823,4,0,150,22.0,108.9,116.7,132.0,23.1,NA,NA,u_read_descriptors.u_write_pointer_sync.stage[2][3]$_DFF_P_/CLK,u_write_staging.g_storage.u_storage.u_high/rclk,PASS
FF,sink_clk,spef 6_final.spef,1620,1618,2,0,131,18.4,92.0,96.1,102.9,11.0,NA,NA,u_raster.v_active_end[12]$_SDFFE_PP0P_/CLK,u_sink_fifo.buffer[1][62]$_DFFE_PP_/CLK,PASS
