corner,clock,parasitics,sinks,registers,macros,clock_gates,tree_cells,mux_ps,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps,gate_offset_min_ps,gate_offset_max_ps,earliest_sink,latest_sink,result
SS,core_clk,spef 6_final.spef,10800,10782,18,54,1011,39.6,283.2,296.9,354.8,71.6,-50.8,7.1,u_config.u_core.u_vid_count_sync.stage[2][14]$_DFF_P_/CLK,u_decode.g_component[1].g_word[0].g_entry[2].g_used.stored[6]$_DFF_P_/CLK,FAIL
SS,vid_clk,spef 6_final.spef,1156,1154,2,0,86,41.0,158.3,162.9,171.6,13.3,NA,NA,u_ingress_fifo.u_read_pointer_sync.stage[0][4]$_DFF_P_/CLK,u_ingress_fifo.g_storage.u_storage.u_high/wclk,PASS
SS,mem_clk,spef 6_final.spef,1827,1823,4,0,150,41.7,176.2,183.3,200.2,24.0,NA,NA,u_write_staging.buffer[0][43]$_DFFE_PP_/CLK,u_write_staging.g_storage.u_storage.u_high/rclk,PASS
SS,sink_clk,spef 6_final.spef,1620,1618,2,0,131,32.8,148.6,153.7,162.1,13.5,NA,NA,u_raster.v_active_end[12]$_SDFFE_PP0P_/CLK,u_sink_fifo.buffer[1][62]$_DFFE_PP_/CLK,PASS
