corner,clock,parasitics,sinks,registers,macros,clock_gates,tree_cells,mux_ps,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps,gate_offset_min_ps,gate_offset_max_ps,earliest_sink,latest_sink,result
TT,core_clk,spef 6_final.spef,10800,10782,18,36,1007,24.2,213.4,229.2,285.9,72.6,-66.5,-9.5,u_decode.g_component[1].g_word[0].g_entry[3].g_used.stored[6]$_DFF_P_/CLK,u_decode.g_component[0].g_word[1].g_entry[0].g_used.stored[10]$_DFF_P_/CLK,PASS
TT,vid_clk,spef 6_final.spef,1156,1154,2,0,86,28.6,118.8,123.3,130.0,11.2,NA,NA,u_ingress_fifo.u_read_pointer_sync.stage[0][4]$_DFF_P_/CLK,u_ingress_fifo.g_storage.u_storage.u_high/wclk,PASS
TT,mem_clk,spef 6_final.spef,1827,1823,4,0,150,29.3,133.2,140.5,154.6,21.4,NA,NA,u_read_descriptors.u_write_pointer_sync.stage[2][3]$_DFF_P_/CLK,u_write_staging.g_storage.u_storage.u_high/rclk,PASS
TT,sink_clk,spef 6_final.spef,1620,1618,2,0,131,23.5,112.3,116.6,123.3,11.0,NA,NA,u_raster.v_active_end[12]$_SDFFE_PP0P_/CLK,u_sink_fifo.buffer[1][62]$_DFFE_PP_/CLK,PASS
