corner,clock,parasitics,sinks,registers,macros,clock_gates,tree_cells,mux_ps,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps,gate_offset_min_ps,gate_offset_max_ps,earliest_sink,latest_sink,result
SS,core_clk,spef 6_final.spef,10800,10782,18,36,1007,33.6,231.9,292.5,364.5,132.5,-89.9,-14.8,u_reconstruct.u_line_buffer.u_bank0/clk,u_decode.g_component[0].g_word[1].g_entry[0].g_used.stored[8]$_DFF_P_/CLK,FAIL
SS,vid_clk,spef 6_final.spef,1156,1154,2,0,86,41.0,158.2,163.1,171.8,13.6,NA,NA,u_ingress_fifo.u_read_pointer_sync.stage[0][4]$_DFF_P_/CLK,u_ingress_fifo.g_storage.u_storage.u_high/wclk,PASS
SS,mem_clk,spef 6_final.spef,1827,1823,4,0,150,41.6,175.8,183.1,198.8,23.0,NA,NA,u_write_staging.buffer[0][43]$_DFFE_PP_/CLK,u_write_staging.g_storage.u_storage.u_high/rclk,PASS
SS,sink_clk,spef 6_final.spef,1620,1618,2,0,131,32.7,148.4,153.9,161.7,13.3,NA,NA,u_raster.v_active_end[12]$_SDFFE_PP0P_/CLK,u_sink_fifo.buffer[1][62]$_DFFE_PP_/CLK,PASS
