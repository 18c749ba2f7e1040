corner,clock,parasitics,sinks,registers,macros,clock_gates,tree_cells,mux_ps,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps,gate_offset_min_ps,gate_offset_max_ps,earliest_sink,latest_sink,result
TT,core_clk,spef 6_final.spef,10800,10782,18,54,1011,27.8,218.6,230.1,283.1,64.5,-37.5,12.6,u_config.u_config_request.buffer[1][35]$_DFFE_PP_/CLK,u_decode.g_component[1].g_word[0].g_entry[2].g_used.stored[6]$_DFF_P_/CLK,PASS
TT,vid_clk,spef 6_final.spef,1156,1154,2,0,86,28.6,118.8,123.3,130.6,11.8,NA,NA,u_ingress_fifo.u_read_pointer_sync.stage[0][4]$_DFF_P_/CLK,u_ingress_fifo.g_storage.u_storage.u_high/wclk,PASS
TT,mem_clk,spef 6_final.spef,1827,1823,4,0,150,29.1,132.9,140.2,155.9,23.0,NA,NA,u_read_descriptors.u_write_pointer_sync.stage[2][3]$_DFF_P_/CLK,u_write_staging.g_storage.u_storage.u_high/rclk,PASS
TT,sink_clk,spef 6_final.spef,1620,1618,2,0,131,23.6,112.1,116.5,123.7,11.7,NA,NA,u_raster.v_active_end[12]$_SDFFE_PP0P_/CLK,u_sink_fifo.buffer[1][62]$_DFFE_PP_/CLK,PASS
