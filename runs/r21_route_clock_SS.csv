corner,clock,parasitics,sinks,registers,macros,clock_gates,tree_cells,mux_ps,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps,gate_offset_min_ps,gate_offset_max_ps,earliest_sink,latest_sink,result
SS,core_clk,spef 6_final.spef,10800,10782,18,36,1007,33.6,274.2,293.9,363.6,89.4,-86.7,-13.7,u_decode.g_component[1].g_word[0].g_entry[3].g_used.stored[6]$_DFF_P_/CLK,u_decode.g_component[0].g_word[1].g_entry[0].g_used.stored[10]$_DFF_P_/CLK,FAIL
SS,vid_clk,spef 6_final.spef,1156,1154,2,0,86,41.0,158.4,162.9,170.9,12.5,NA,NA,u_ingress_fifo.u_read_pointer_sync.stage[0][4]$_DFF_P_/CLK,u_ingress_fifo.g_storage.u_storage.u_high/wclk,PASS
SS,mem_clk,spef 6_final.spef,1827,1823,4,0,150,42.0,176.7,183.8,199.1,22.4,NA,NA,u_write_staging.buffer[0][43]$_DFFE_PP_/CLK,u_write_staging.g_storage.u_storage.u_high/rclk,PASS
SS,sink_clk,spef 6_final.spef,1620,1618,2,0,131,32.7,148.8,153.8,161.7,12.9,NA,NA,u_raster.v_active_end[12]$_SDFFE_PP0P_/CLK,u_sink_fifo.buffer[1][62]$_DFFE_PP_/CLK,PASS
