corner,clock,parasitics,sinks,registers,macros,clock_gates,tree_cells,mux_ps,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps,gate_offset_min_ps,gate_offset_max_ps,earliest_sink,latest_sink,result
SS,core_clk,spef 6_final.spef,10812,10794,18,36,988,33.3,263.1,291.6,369.3,106.1,-90.1,-14.3,u_decode.g_component[1].g_word[0].g_entry[2].g_used.stored[24]$_DFF_P_/CLK,u_decode.g_component[2].g_word[1].g_entry[1].g_used.stored[3]$_DFF_P_/CLK,FAIL
SS,vid_clk,spef 6_final.spef,1159,1157,2,0,89,40.9,158.0,163.2,170.4,12.3,NA,NA,u_ingress.group_data[0][75]$_DFFE_PP_/CLK,u_ingress_fifo.g_storage.u_storage.u_low/wclk,PASS
SS,mem_clk,spef 6_final.spef,1802,1798,4,0,146,44.2,166.9,209.0,222.2,55.3,NA,NA,u_axi_master.u_completion_count.gray[6]$_SDFF_PP0_/CLK,u_write_staging.g_storage.u_storage.u_high/rclk,PASS
SS,sink_clk,spef 6_final.spef,1629,1627,2,0,133,32.0,144.8,151.0,157.6,12.8,NA,NA,u_raster.v_last[3]$_SDFFE_PP0P_/CLK,u_sink_fifo.g_storage.u_storage.u_low/rclk,PASS
